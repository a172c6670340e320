# The synthesized netlist of the patched RTL without one read-data register
# of the ring node, which the layout holds: a patch that only adds state
# must refuse it
/^  DFFHQNx1_ASAP7_75t_L \\u_ring_node\.read_hold\[5\]\$_DFFE_PP_  ($/,/^  );$/d
