# decaps fill the rows before the router sees them, single sites take plain fill
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
