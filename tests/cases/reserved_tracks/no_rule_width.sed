# The abstract as written before its M6 strips had a spacing width
s/^\(\s*LAYER M6\) DESIGNRULEWIDTH [0-9.]* ;/\1 ;/
