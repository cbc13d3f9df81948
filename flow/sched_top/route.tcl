# ----------------------------------------------------------------------------
# route.tcl
# Global routing capacity of the top level
# ----------------------------------------------------------------------------

# The spine's horizontal wires pass the SRAM on M6 alone, since the macro
# blocks M1 to M4. No pin of the top lies on M6, so the router keeps only a
# tenth of that layer in reserve, and a fifth of M4, against the stock
# quarter.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.10
