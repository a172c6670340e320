# A routed top DEF whose first hold buffer carries a name that no stage of
# the flow gives, so that the count cannot tell where the buffer came from
0,/^    - hold[0-9]* /s//    - mystery_1 /
