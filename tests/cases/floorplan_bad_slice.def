VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcx_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180036 108000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3334 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3334 BY 1 STEP 54 0 ;
TRACKS X 12 DO 3750 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1687 STEP 64 LAYER M6 ;
TRACKS X 12 DO 3750 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2250 STEP 48 LAYER M5 ;
TRACKS X 9 DO 5001 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 5001 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3000 STEP 36 LAYER M3 ;
TRACKS X 9 DO 5001 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 400 STEP 270 LAYER M2 ;
COMPONENTS 8 ;
    - u_queue.u_west0.u_ram fakeram7_64x256 + FIXED ( 0 14400 ) FN ;
    - u_queue.u_west1.u_ram fakeram7_64x256 + FIXED ( 0 61200 ) FN ;
    - u_queue.u_east0.u_ram fakeram7_64x256 + FIXED ( 146786 14400 ) N ;
    - u_queue.u_east1.u_ram fakeram7_64x256 + FIXED ( 146786 61200 ) FN ;
    - u_ingress.beat\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 50000 ) N ;
    - u_ring_node.ring_out\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 150000 5000 ) N ;
    - u_queue.head_tag\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 90000 1000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 90009 19 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -19 -12 ) ( 19 12 )
        + FIXED ( 180017 5004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 90405 19 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 44001 19 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 44109 19 ) N ;
    - hull_valid + NET hull_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 60009 19 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_ingress.beat\[0\]$_DFF_P_ CLK ) ( u_queue.head_tag\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring_node.ring_out\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( enable_buffer Y ) ( u_ingress.beat\[0\]$_DFF_P_ SE ) ( u_ring_node.ring_out\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.beat\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_link ( u_ingress.beat\[0\]$_DFF_P_ QN ) ( u_ring_node.ring_out\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_ring_node.ring_out\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
