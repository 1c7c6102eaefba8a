# Misses: FS macro, cell in the PHY halo, reg_req on the right edge, scan_en
# on M8, plain flop, scan synchronizer first stage, a chain link from clk to
# hclk, open SI, low utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 368064 298350 ) ;
COMPONENTS 7 ;
- u_phy link_phy + FIXED ( 42174 2160 ) N ;
- g_lane\[0\].u_lane.u_select_sram.u_macro fakeram_256x128 + FIXED ( 2160 201690 ) FS ;
- u_link_adapter.tx_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 80000 50000 ) N ;
- u_register_port.u_ack_sync.stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 200000 170000 ) N ;
- u_trace.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 200000 290000 ) N ;
- u_crossbar.relay_q SDFHx1_ASAP7_75t_R + PLACED ( 200000 160000 ) N ;
- u_register_port.addr_q SDFHx1_ASAP7_75t_R + PLACED ( 10000 160000 ) N ;
END COMPONENTS
PINS 3 ;
- ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 70 )
    + PLACED ( 60012 298350 ) S ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 170000 ) W ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( 0 -12 ) ( 70 12 )
    + PLACED ( 368064 160000 ) W ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_crossbar.relay_q CLK ) ;
- hclk ( PIN hclk ) ( u_register_port.addr_q CLK ) ;
- chain_link ( u_crossbar.relay_q QN ) ( u_register_port.addr_q SI ) ;
END NETS
END DESIGN
