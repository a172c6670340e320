# The datasheet with the latest arrival of one budget row changed, so that
# it no longer matches the flat timing it was written from
0,/^``u_slice0``  ``west_in``        clk_core  850       /s/^\(``u_slice0``  ``west_in``        clk_core  850       \)[0-9.]*/\1999.9/
