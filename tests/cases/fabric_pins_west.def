VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN path_stepper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_through_bus.bus_stage1_data[0] SDFHx1_ASAP7_75t_R + PLACED ( 40000 30240 ) N ;
    - u_through_bus.bus_stage2_data[0] SDFHx1_ASAP7_75t_R + PLACED ( 80000 30240 ) N ;
END COMPONENTS
PINS 7 ;
    - bus_in_data[0] + NET bus_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 30012 ) N ;
    - bus_out_data[0] + NET bus_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 119800 30012 ) N ;
    - prices_data[0] + NET prices_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 60012 200 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 60060 59800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 60108 59800 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 40020 ) N ;
    - fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 40884 ) N ;
END PINS
NETS 4 ;
    - bus_in_data[0] ( PIN bus_in_data[0] ) ( u_through_bus.bus_stage1_data[0] D ) + USE SIGNAL ;
    - bus_stage1 ( u_through_bus.bus_stage1_data[0] QN ) ( u_through_bus.bus_stage2_data[0] D ) + USE SIGNAL ;
    - bus_out_data[0] ( PIN bus_out_data[0] ) ( u_through_bus.bus_stage2_data[0] QN ) + USE SIGNAL ;
    - fabric_clk ( PIN fabric_clk ) ( u_through_bus.bus_stage1_data[0] CLK ) ( u_through_bus.bus_stage2_data[0] CLK ) + USE CLOCK ;
END NETS
END DESIGN
