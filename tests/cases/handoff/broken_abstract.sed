# --------------------------------------------------------------------------
# broken_abstract.sed
# Tracker abstract whose macro ends under another name
# --------------------------------------------------------------------------

s/^END ctt_top$/END ctt_top_broken/
