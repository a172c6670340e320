# The patch's list of removed cells with one more cell, which the frozen
# table of the sign-off configuration does not name
$a\
u_ring_node._999_ AO32x1_ASAP7_75t_L
