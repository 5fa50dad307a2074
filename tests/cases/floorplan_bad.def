# Floorplan that breaks the targets: banks in one column and turned R180, a west pin on
# the north edge, a flop without scan, no channel blockages and the core far too empty.
# Two pin registers behind logic stand far from their pins: the dst_valid register behind
# its reset gate, 150 um away, and the cfg_ack register behind its reset mask, 100 um away.
# dst_w_sf reaches only a buffer and no register.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sncp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220320 306720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_bank0.u_ram.u_macro fakeram7_256x256 + FIXED ( 2160 69120 ) S ;
- u_bank1.u_ram.u_macro fakeram7_256x256 + FIXED ( 2160 153120 ) N ;
- u_ingress_w.u_ctx.u_ram.u_macro ram_1r1w_128x64 + FIXED ( 40000 260000 ) E ;
- u_regs.state_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
- u_arb.dst_reset_gate AND2x2_ASAP7_75t_R + PLACED ( 146000 280000 ) N ;
- u_arb.dst_port_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 150000 280000 ) N ;
- u_cfg_port.ack_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
- u_cfg_port.ack_mask AND2x2_ASAP7_75t_R + PLACED ( 100000 95000 ) N ;
- u_arb.dst_w_sf_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 285000 ) N ;
END COMPONENTS
PINS 6 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 110000 306672 ) S ;
- w_valid + NET w_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 306672 ) S ;
- eg_rsp_valid + NET eg_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 150000 ) E ;
- dst_valid + NET dst_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 280000 ) E ;
- dst_w_sf + NET dst_w_sf + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 285000 ) E ;
- cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 0 ) N ;
END PINS
NETS 8 ;
- scan_en ( PIN scan_en ) ( u_arb.dst_port_valid_reg SE ) ( u_cfg_port.ack_q_reg SE ) ;
- w_valid ( PIN w_valid ) ( u_regs.state_q_reg D ) ;
- eg_rsp_valid ( PIN eg_rsp_valid ) ( u_regs.state_q_reg QN ) ;
- dst_valid ( PIN dst_valid ) ( u_arb.dst_reset_gate A ) ;
- u_arb.dst_valid_next ( u_arb.dst_reset_gate Y ) ( u_arb.dst_port_valid_reg D ) ;
- u_cfg_port.ack_q ( u_cfg_port.ack_q_reg QN ) ( u_cfg_port.ack_mask A ) ;
- cfg_ack ( PIN cfg_ack ) ( u_cfg_port.ack_mask Y ) ;
- dst_w_sf ( PIN dst_w_sf ) ( u_arb.dst_w_sf_buffer A ) ;
END NETS
END DESIGN
