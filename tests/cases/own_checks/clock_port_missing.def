# Lane whose core_clk port was taken out of PINS and off its net, with small fh_clk and
# ring_clk trees that the clock buffer count can walk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prach_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clkbuf_0_core_clk BUFx24_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - u_control.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - clkbuf_0_fh_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 1350 ) FS ;
    - u_ingress_fifo.u_gate ICGx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_ingress_fifo.write_pointer_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - clkbuf_0_ring_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4320 1080 ) N ;
    - u_ring_node.frame_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_ingress_fifo.enable INVx2_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - fh_clk + NET fh_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 1620 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 4860 0 ) N ;
END PINS
NETS 8 ;
    - core_clk ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_control.state_reg CLK ) + USE CLOCK ;
    - fh_clk ( PIN fh_clk ) ( clkbuf_0_fh_clk A ) + USE CLOCK ;
    - clknet_0_fh_clk ( clkbuf_0_fh_clk Y ) ( u_ingress_fifo.u_gate CLK ) + USE CLOCK ;
    - gated_fh_clk ( u_ingress_fifo.u_gate GCLK ) ( u_ingress_fifo.write_pointer_reg CLK ) + USE CLOCK ;
    - write_enable ( u_ingress_fifo.enable Y ) ( u_ingress_fifo.u_gate ENA ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk Y ) ( u_ring_node.frame_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
