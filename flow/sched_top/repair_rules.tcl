# ----------------------------------------------------------------------------
# repair_rules.tcl
# Repair aims of the top level
# ----------------------------------------------------------------------------

# The router's repairs also buffer nets into and over the tiles against
# crosstalk, which no limit of the top asks for. At global route that took
# 41,000 buffers and overflowed the spine, so those cures are turned off.
set_signoff_parts -noise_cures 0
