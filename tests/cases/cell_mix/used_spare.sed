# A slice DEF in which the output of an unused spare inverter joins its
# cluster's tie net, as a late change would use it without a record
/^    - spare_0_low /s/ ( spare_0_tie L )/ ( spare_0_tie L ) ( spare_0_1 Y )/
