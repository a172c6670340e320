# A change list whose first moved pin names the inverse of the net it is on
/^move    eco_37 /s/eco_net_50/eco_net_51/
