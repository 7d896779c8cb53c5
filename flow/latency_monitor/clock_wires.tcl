# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# NORTH
# Over the flow-state macros M6 is the only free horizontal layer, and the buses of the western
# macros cross the eastern ones there. At the stock adjustment of 0.25, three M6 cells over the
# third macro stayed over capacity.
if {$::env(REVISION) eq "north"} {
  set_global_routing_layer_adjustment M6 0.10
}
