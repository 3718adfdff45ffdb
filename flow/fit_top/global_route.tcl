# EDGE MARGINS
# The partition chains and the ring climb the 2.4 um margins between the partition row and the die's west and east
# edges, 105 wires on each side, and no other way reaches the row's outer pins. With the platform's reserve of 25%
# on the vertical layers the east margin holds about 90, so the reserve on M3, M5 and M7 is cut to 5%. The strip
# uses under a fifth of those layers.
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.05
}
