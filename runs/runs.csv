run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,notes
slice_01,frag_slice,placement,-30.7,-138.3,-8.3,,,9744,4ff766b,RTL b44db72; density 0.62; SS ideal clocks; area is cells with SRAMs and taps; 12 chains of 563 (20 needed)
slice_02,frag_slice,placement,-8.4,-8.4,-6.6,,,9785,4ff766b,RTL b44db72; density 0.50 seed 1; early sign-off PARTIAL with 5 of 5 groups passed
slice_03,frag_slice,placement,,,,,,9785,4ff766b,floorplan check on slice_02 with in_valid moved to the west edge: fails as it should
slice_04,frag_slice,placement,8.2,0.0,-8.4,,,9628,2703e1c,RTL 41939c4; synthesis late derate 10%; seed 2 gives +25.3 ps; before the change -19.0 / -44.9 ps
slice_05,frag_slice,placement,-12.3,-27.0,-9.5,,,9610,3815a49,RTL 41939c4; 20 scan chains of 332-333; floorplan check passes; seeds 2 and 3 give -19.9 and +9.6 ps; early sign-off PARTIAL 5 of 5
slice_06,frag_slice,placement,-12.3,-27.0,-9.5,,,9610,6e31834,M5 strap offsets 1.2 and 2.7 um tried over three seeds (WNS -21 to -54 ps); offset 0.3 um kept
