# HORIZONTAL CAPACITY
# The read data of the two eastern banks turns horizontal just below their
# pin channel. With the platform's 25% cut on every layer, two gcell edges
# there stayed over the cut capacity although tracks were still free, and
# detailed routing used those tracks without a violation. M4 and M6 get a
# smaller cut. It is set for routing only, so that placement still sees
# the platform's cut.
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $::env(CIE_HORIZONTAL_ADJUSTMENT)
}
