# ----------------------------------------------------------------------
# top_spare_chained.def
# Placed top with a spare flop inside a scan chain
# ----------------------------------------------------------------------
# Fault: chain 0 runs through the spare flop of a merge region's group,
# which must stand outside every chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 420200 ) ;
COMPONENTS 11 ;
    - u_sensor droop_temp_sensor + FIXED ( 395004 188524 ) N ;
    - u_slice\[0\].u_slice frag_slice + FIXED ( 3888 318528 ) N ;
    - u_slice\[1\].u_slice frag_slice + FIXED ( 3888 8480 ) FS ;
    - u_slice\[2\].u_slice frag_slice + FIXED ( 209088 318528 ) N ;
    - u_slice\[3\].u_slice frag_slice + FIXED ( 209088 8480 ) FS ;
    - u_slice\[4\].u_slice frag_slice + FIXED ( 414288 318528 ) N ;
    - u_slice\[5\].u_slice frag_slice + FIXED ( 414288 8480 ) FS ;
    - u_slice\[6\].u_slice frag_slice + FIXED ( 619488 318528 ) N ;
    - u_slice\[7\].u_slice frag_slice + FIXED ( 619488 8480 ) FS ;
    - u_merge_west/state_q SDFHx1_ASAP7_75t_R + PLACED ( 230000 200000 ) N ;
    - spare_merge_west_0_SDFHx1_11 SDFHx1_ASAP7_75t_R + FIRM ( 231000 200000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 400 )
      + PLACED ( 230000 420200 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 400 )
      + PLACED ( 230000 0 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_merge_west/state_q SI ) ;
    - chain_0_1 ( u_merge_west/state_q QN ) ( spare_merge_west_0_SDFHx1_11 SI ) ;
    - scan_out[0] ( spare_merge_west_0_SDFHx1_11 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
