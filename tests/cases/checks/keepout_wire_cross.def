VERSION 5.8 ;
DESIGN keepout_wire_cross ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_sensor droop_temp_sensor + FIXED ( 30000 20000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
NETS 2 ;
    - sensor_clk ( u_sensor clk ) ( u_buffer Y ) + USE SIGNAL
      + ROUTED M4 ( 5000 5000 ) ( 40000 * )
      NEW M5 ( 40000 5000 ) ( * 65000 ) ;
    - passing ( u_buffer A ) + USE SIGNAL
      + ROUTED M3 ( 45000 0 ) ( * 90000 ) ;
END NETS
END DESIGN
