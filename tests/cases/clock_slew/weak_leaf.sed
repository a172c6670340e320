# --------------------------------------------------------------------------
# weak_leaf.sed
# One core clock leaf buffer swapped for BUFx2
# --------------------------------------------------------------------------

s/^\( *- clkbuf_leaf_45_clk_core \)BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* /\1BUFx2_ASAP7_75t_L /
