# Misses: three scan ports of 17, chain 0 ends on a functional net instead of
# scan_out[0], chain 1 forks into two scan inputs, chain 16 holds a clk flop,
# u_trace.count_q has SI open, and the utilization is low.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 368064 298350 ) ;
COMPONENTS 10 ;
- u_phy link_phy + FIXED ( 42174 2160 ) N ;
- u_crossbar.relay_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 200000 160000 ) N ;
- u_crossbar.relay_q[1] SDFHx1_ASAP7_75t_R + PLACED ( 201000 160000 ) N ;
- u_crossbar.relay_q[2] SDFHx1_ASAP7_75t_R + PLACED ( 202000 160000 ) N ;
- u_crossbar.relay_q[3] SDFHx1_ASAP7_75t_R + PLACED ( 203000 160000 ) N ;
- u_crossbar.relay_q[4] SDFHx1_ASAP7_75t_R + PLACED ( 204000 160000 ) N ;
- u_crossbar.relay_q[5] SDFHx1_ASAP7_75t_R + PLACED ( 205000 160000 ) N ;
- u_register_port.addr_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 10000 160000 ) N ;
- u_trace.count_q SDFHx1_ASAP7_75t_R + PLACED ( 200000 290000 ) N ;
- chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 202000 161000 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 70 )
    + PLACED ( 184032 298350 ) S ;
- hclk + NET hclk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 0 170000 ) E ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 160000 ) W ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 161000 ) W ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 162000 ) W ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 163000 ) W ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 164000 ) W ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 165000 ) W ;
END PINS
NETS 13 ;
- clk ( PIN clk ) ( u_crossbar.relay_q[0] CLK ) ( u_crossbar.relay_q[1] CLK ) ( u_crossbar.relay_q[2] CLK )
  ( u_crossbar.relay_q[3] CLK ) ( u_crossbar.relay_q[4] CLK ) ( u_crossbar.relay_q[5] CLK ) ( u_trace.count_q CLK ) ;
- hclk ( PIN hclk ) ( u_register_port.addr_q[0] CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_crossbar.relay_q[0] SI ) ;
- chain_0_a ( u_crossbar.relay_q[0] QN ) ( u_crossbar.relay_q[1] SI ) ;
- chain_0_b ( u_crossbar.relay_q[1] QN ) ( u_crossbar.relay_q[2] D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_trace.count_q QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_crossbar.relay_q[3] SI ) ;
- chain_1_a ( u_crossbar.relay_q[3] QN ) ( chain_buffer A ) ;
- chain_1_b ( chain_buffer Y ) ( u_crossbar.relay_q[4] SI ) ( u_crossbar.relay_q[2] SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_crossbar.relay_q[4] QN ) ;
- scan_in[16] ( PIN scan_in[16] ) ( u_register_port.addr_q[0] SI ) ;
- chain_16_a ( u_register_port.addr_q[0] QN ) ( u_crossbar.relay_q[5] SI ) ;
- scan_out[16] ( PIN scan_out[16] ) ( u_crossbar.relay_q[5] QN ) ;
END NETS
END DESIGN
