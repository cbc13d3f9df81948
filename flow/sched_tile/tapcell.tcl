# ----------------------------------------------------------------------------
# tapcell.tcl
# Well taps and end caps of the tile
# ----------------------------------------------------------------------------

# Sign-off wants every cell within 30 um of a tap along its wells. Taps
# every 50 um in a row, offset by half that in the next, leave no cell more
# than 25 um from one.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L
