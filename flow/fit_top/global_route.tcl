# EDGE MARGINS
# The ring climbs the margins between the partition row and the die's west and east edges, and no other way reaches
# the row's outer pins. In runs up to top-10 the margins were 2.4 um wide and carried the partition chains too, 105
# wires on each side, which with the platform's reserve of 25% on the vertical layers the east margin could not
# hold, so the reserve on M3, M5 and M7 is cut to 5%. The margins are now about 7 um wide, with edge rows for the
# chain port buffers, and the chains cross them level with their pins. The strip uses under a fifth of those layers.
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.05
}
