# ============================================================================
# route_layers.tcl  Routing layers and global-route capacity of the top
# ============================================================================

# Sourced by groute.tcl and groute_repair.tcl, so that the repair's
# incremental route sees the same capacity as the global route.

# M8 and M9 carry only the supply mesh. Over the slices M6 and M7 are the
# only routing layers, and their supply straps are already blockages, so
# they keep their full capacity. The lower layers keep the platform's 25%.
#
# Taking 50% of M2 and 35% of M3 instead, so that through-wires would
# leave the layers that reach the cells' pins, cut the first detailed-route
# pass's violations by 16% (111,997 against 132,840) but left 1,455 of
# overflow on M6 and setup at -1,143.0 ps after the global route against
# -443.1 ps (run T21), so it was not kept.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
