# A rewired slice DEF in which one input of a spare that the change list
# uses has left its listed net
s/ ( spare_1_9 A )//
