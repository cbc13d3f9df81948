#!/bin/bash
# ----------------------------------------------------------------------------
# cell_kinds.sh
# laypnr sessions of the top's cell count by kind
# ----------------------------------------------------------------------------

# The stage databases and the tile LEF are given as in
# scripts/cell_kinds/cell_kinds.py (CELLS_STAGE_DIR or one variable a stage,
# CELLS_TILE_LEF, CELLS_OUT_DIR). Only laypnr reads its .odb files.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
laypnr=${LAYPNR:-$(command -v laypnr || true)}
if [ -z "$laypnr" ]; then
    echo "CELL KINDS FAIL: laypnr is not on PATH and LAYPNR is not set" >&2
    exit 1
fi

export CELLS_SESSION="$laypnr -threads ${CELLS_THREADS:-3} -exit"
exec python3 "$root/scripts/cell_kinds/cell_kinds.py"
