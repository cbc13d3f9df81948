# ----------------------------------------------------------------------------
# estimate_spef.tcl
# Placement-based parasitics of a layout without routes
# ----------------------------------------------------------------------------

read_db $::env(ESTIMATE_DB)

foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}

# The platform's layer values, which the flow also estimates with
source $::env(ESTIMATE_RC)

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
