VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rubicon_rot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 368000 92000 ) ;
ROW ROW_0 asap7sc7p5t 0 84240 N DO 6814 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_buf_in_a.u_sram_lo.u_ram fakeram_256x128 + FIXED ( 8000 0 ) FN ;
    - u_buf_in_a.u_sram_hi.u_ram fakeram_256x128 + FIXED ( 34720 0 ) N ;
    - u_buf_in_b.u_sram_lo.u_ram fakeram_256x128 + FIXED ( 51440 0 ) FN ;
    - u_buf_in_b.u_sram_hi.u_ram fakeram_256x128 + FIXED ( 78160 0 ) S ;
    - u_buf_int_1.u_sram_lo.u_ram fakeram_256x128 + FIXED ( 273120 0 ) FN ;
    - u_buf_int_1.u_sram_hi.u_ram fakeram_256x128 + FIXED ( 301840 0 ) N ;
    - u_buf_int_2.u_sram_lo.u_ram fakeram_256x128 + FIXED ( 316560 2000 ) FN ;
    - u_buf_int_2.u_sram_hi.u_ram fakeram_256x128 + FIXED ( 343280 0 ) N ;
    - u_ring.word_valid SDFHx1_ASAP7_75t_R + PLACED ( 100000 88020 ) N ;
    - u_ring.ring_out_valid SDFHx1_ASAP7_75t_R + PLACED ( 120000 88020 ) N ;
    - u_ctrl.state SDFHx1_ASAP7_75t_R + PLACED ( 25000 40000 ) N ;
    - u_ctrl.plain DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 88020 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 153900 91958 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300000 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 89150 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 367958 89150 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_ctrl.state CLK ) ( u_ring.ring_out_valid CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring.word_valid CLK ) + USE CLOCK ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_ring.word_valid SI ) + USE SIGNAL ;
    - word_valid ( u_ring.word_valid QN ) ( u_ring.ring_out_valid SI ) ( u_ring.ring_out_valid D ) + USE SIGNAL ;
    - scan_out[15] ( u_ring.ring_out_valid QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_ctrl.state D ) + USE SIGNAL
      + ROUTED M8 ( 42 50000 ) ( 25000 * ) ;
    - m_axis_tvalid ( u_ctrl.state QN ) ( PIN m_axis_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
