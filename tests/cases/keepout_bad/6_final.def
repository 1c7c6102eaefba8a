# Misses: a filler in the PHY halo, an M6 wire across the PHY. The receive
# wire ends in its own pin pocket and must pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 368064 298350 ) ;
COMPONENTS 4 ;
    - u_phy link_phy + FIXED ( 36288 2160 ) N ;
    - FILLER_halo FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 130000 30240 ) N ;
    - u_link_adapter.rx_data_q1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 58320 ) N ;
    - u_link_adapter.tx_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 58320 ) N ;
END COMPONENTS
NETS 2 ;
    - _4045_ ( u_phy rx_data[0] ) ( u_link_adapter.rx_data_q1\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M5 ( 82620 47148 ) ( * 57372 )
      NEW M4 ( 82620 57372 ) VIA45 ;
    - _0790_ ( u_link_adapter.tx_valid_q$_DFF_P_ QN ) ( u_phy tx_valid ) + USE SIGNAL
      + ROUTED M6 ( 30000 20000 ) ( 140000 * ) ;
END NETS
END DESIGN
