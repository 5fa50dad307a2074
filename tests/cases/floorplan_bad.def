# Floorplan that breaks the targets: banks in one column and turned R180, a west pin on
# the north edge, a flop without scan, no channel blockages and the core far too empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sncp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220320 306720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_bank0.u_ram.u_macro fakeram7_256x256 + FIXED ( 2160 69120 ) S ;
- u_bank1.u_ram.u_macro fakeram7_256x256 + FIXED ( 2160 153120 ) N ;
- u_ingress_w.u_ctx.u_ram.u_macro ram_1r1w_128x64 + FIXED ( 40000 260000 ) E ;
- u_regs.state_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
END COMPONENTS
PINS 3 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 110000 306672 ) S ;
- w_valid + NET w_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 306672 ) S ;
- eg_rsp_valid + NET eg_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 150000 ) E ;
END PINS
NETS 3 ;
- scan_en ( PIN scan_en ) ;
- w_valid ( PIN w_valid ) ( u_regs.state_q_reg D ) ;
- eg_rsp_valid ( PIN eg_rsp_valid ) ( u_regs.state_q_reg QN ) ;
END NETS
END DESIGN
