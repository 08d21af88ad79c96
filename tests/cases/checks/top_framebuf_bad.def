# ----------------------------------------------------------------------
# top_framebuf_bad.def
# Placed top with frame-buffer SRAM faults for the check's own test
# ----------------------------------------------------------------------
# Faults: slice 0's west SRAM turned a quarter (R90), slice 2's west SRAM
# in R0 with its pins away from the gap, slice 3's pair 16 um from the
# keep-out, slice 4's pair in the middle of the spine over slice 5's,
# slice 5's pair 0.01 um off the M4 tracks, slice 6's pair 80 um west of
# its slice's out_ pins, slice 7 with one SRAM, and a buffer in the halo
# of slice 1's pair.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frag_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 340200 ) ;
COMPONENTS 26 ;
    - u_sensor droop_temp_sensor + FIXED ( 395004 147628 ) N ;
    - u_slice\[0\].u_slice frag_slice + FIXED ( 3888 232640 ) N ;
    - u_slice\[1\].u_slice frag_slice + FIXED ( 3888 12576 ) FS ;
    - u_slice\[2\].u_slice frag_slice + FIXED ( 209088 232640 ) N ;
    - u_slice\[3\].u_slice frag_slice + FIXED ( 209088 12576 ) FS ;
    - u_slice\[4\].u_slice frag_slice + FIXED ( 414288 232640 ) N ;
    - u_slice\[5\].u_slice frag_slice + FIXED ( 414288 12576 ) FS ;
    - u_slice\[6\].u_slice frag_slice + FIXED ( 619488 232640 ) N ;
    - u_slice\[7\].u_slice frag_slice + FIXED ( 619488 12576 ) FS ;
    - u_buffer\[0\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 96668 181440 ) E ;
    - u_buffer\[0\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 165882 181440 ) N ;
    - u_buffer\[1\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 96668 111240 ) S ;
    - u_buffer\[1\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 165882 111240 ) FS ;
    - u_buffer\[2\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 262412 181440 ) N ;
    - u_buffer\[2\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 331626 181440 ) N ;
    - u_buffer\[3\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 266504 111240 ) S ;
    - u_buffer\[3\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 335754 111240 ) FS ;
    - u_buffer\[4\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 507068 140400 ) FN ;
    - u_buffer\[4\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 576282 140400 ) N ;
    - u_buffer\[5\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 507068 111250 ) S ;
    - u_buffer\[5\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 576282 111250 ) FS ;
    - u_buffer\[6\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 632268 181440 ) FN ;
    - u_buffer\[6\].u_framebuf/u_sram_low.u_macro fakeram7_64x256 + FIRM ( 701482 181440 ) N ;
    - u_buffer\[7\].u_framebuf/u_sram_high.u_macro fakeram7_64x256 + FIRM ( 712268 111240 ) S ;
    - u_buffer\[1\].u_framebuf/assembly_data_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 130200 140130 ) N ;
    - u_regs/status_q SDFHx1_ASAP7_75t_R + PLACED ( 50000 170000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 400 )
      + PLACED ( 410000 340200 ) S ;
END PINS
END DESIGN
