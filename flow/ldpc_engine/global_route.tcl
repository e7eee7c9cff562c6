# ============================================================================
# global_route.tcl
# Engine global-route capacity
# ============================================================================

# The denser M5 straps (3.6 um, and 1.08 um over the register files) are
# already blocked in M5's resources, so the platform's 25% adjustment
# counts them twice there. At 25% the route ended with 5 overflows on M5
# after 30 iterations (run R18), and the router proposed 16%.
set_global_routing_layer_adjustment M5 0.18
