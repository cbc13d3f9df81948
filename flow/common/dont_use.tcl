# ----------------------------------------------------------------------------
# dont_use.tcl
# Barred cells for the floorplan's early repair
# ----------------------------------------------------------------------------

# The floorplan step sizes gates before placement without reading the list
# that the later steps read, and would bring in the barred small cells
set_dont_use $::env(DONT_USE_CELLS)
