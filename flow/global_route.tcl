# ============================================================================
# global_route.tcl
# Routing layers and capacity adjustments for global routing
# ============================================================================

set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

# Capacity held back per layer. M2 and M3 carry the pin access, and the
# upper layers stay lightly used (M7 at 4% on the placed design with the
# platform's 0.25), so more of their tracks are offered.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
