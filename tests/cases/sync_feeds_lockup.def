VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 155520 233280 ) ;
COMPONENTS 7 ;
    - west SDFHx1_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - sync_first SDFHx1_ASAP7_75t_L + PLACED ( 20000 100000 ) N ;
    - lockup DLLx1_ASAP7_75t_L + PLACED ( 25000 100000 ) N ;
    - east SDFHx1_ASAP7_75t_L + PLACED ( 30000 100000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 30000 110000 ) N ;
    - pclk_source SDFHx1_ASAP7_75t_L + PLACED ( 35000 100000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 40000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( west CLK ) ( sync_first CLK ) ( lockup CLK ) ( clock_buffer A ) + USE SIGNAL ;
    - clk_east ( clock_buffer Y ) ( east CLK ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) ( pclk_source CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( west SI ) + USE SIGNAL ;
    - west_q ( west QN ) ( sync_first SI ) + USE SIGNAL ;
    - crossing ( pclk_source QN ) ( sync_first D ) + USE SIGNAL ;
    - sync_q ( sync_first QN ) ( lockup D ) + USE SIGNAL ;
    - lockup_q ( lockup Q ) ( east SI ) + USE SIGNAL ;
    - east_q ( east QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
