# ----------------------------------------------------------------------
# top_floorplan_bad.def
# Placed top with floorplan faults for the check's own test
# ----------------------------------------------------------------------
# Faults: sensor turned a quarter (R90), a buffer in its keep-out, no
# blockages, a MAC pin on the north edge, slice 7 not mirrored, and a
# 15 um channel between slices 4 and 6.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 289980 ) ;
COMPONENTS 11 ;
    - u_sensor droop_temp_sensor + FIXED ( 387504 129976 ) E ;
    - u_slice\[0\].u_slice frag_slice + FIXED ( 3888 182464 ) N ;
    - u_slice\[1\].u_slice frag_slice + FIXED ( 3888 12448 ) FS ;
    - u_slice\[2\].u_slice frag_slice + FIXED ( 209088 182464 ) N ;
    - u_slice\[3\].u_slice frag_slice + FIXED ( 209088 12448 ) FS ;
    - u_slice\[4\].u_slice frag_slice + FIXED ( 414288 182464 ) N ;
    - u_slice\[5\].u_slice frag_slice + FIXED ( 414288 12448 ) FS ;
    - u_slice\[6\].u_slice frag_slice + FIXED ( 625848 182464 ) N ;
    - u_slice\[7\].u_slice frag_slice + FIXED ( 619488 12448 ) N ;
    - u_alert/stall_buffer BUFx4_ASAP7_75t_R + PLACED ( 380000 150000 ) N ;
    - u_regs/status_q DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 150000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 400 )
      + PLACED ( 410000 289980 ) S ;
    - mac_valid[0] + NET mac_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 400 )
      + PLACED ( 100000 289980 ) S ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 400 16 )
      + PLACED ( 0 150000 ) E ;
END PINS
END DESIGN
