// Sixteen chains that trace, where chain 6 has its scan enable tied low and chain 9 a clock that stops in shift
module scan_case (clk_core,
    scan_clk,
    test_mode,
    scan_en,
    din,
    dout,
    scan_in,
    scan_out);
 input clk_core;
 input scan_clk;
 input test_mode;
 input scan_en;
 input din;
 output dout;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire test_mode_n;
 wire clk_root;
 wire clk_a;
 wire clk_b0;
 wire clk_b;
 wire \c0.q0 ;
 wire \c1.si ;
 wire \c2.q0 ;
 wire \c2.lockup ;
 wire \c3.q0 ;
 wire \c3.q0_n ;
 wire \c3.q1 ;
 wire \c15.q0 ;
 wire \c15.q1 ;

 // root mux and two clock branches
 INVx1_ASAP7_75t_R root_inv (.A(test_mode), .Y(test_mode_n));
 AO22x1_ASAP7_75t_R root_mux (.A1(scan_clk), .A2(test_mode), .B1(clk_core), .B2(test_mode_n), .Y(clk_root));
 BUFx4_ASAP7_75t_R clkbuf_a (.A(clk_root), .Y(clk_a));
 BUFx2_ASAP7_75t_R clkbuf_b0 (.A(clk_root), .Y(clk_b0));
 BUFx2_ASAP7_75t_R clkbuf_b1 (.A(clk_b0), .Y(clk_b));

 // chain 0 also feeds the functional output
 SDFHx1_ASAP7_75t_R \c0.f0  (.CLK(clk_a), .D(din), .QN(\c0.q0 ), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \c0.f1  (.CLK(clk_b), .D(\c0.q0 ), .QN(scan_out[0]), .SE(scan_en), .SI(\c0.q0 ));
 BUFx2_ASAP7_75t_R out_buf (.A(scan_out[0]), .Y(dout));

 // chain 1 behind a hold buffer
 HB1xp67_ASAP7_75t_R \c1.hold  (.A(scan_in[1]), .Y(\c1.si ));
 SDFHx1_ASAP7_75t_SL \c1.f0  (.CLK(clk_a), .D(din), .QN(scan_out[1]), .SE(scan_en), .SI(\c1.si ));

 // chain 2 crosses from branch a to branch b through a lockup latch
 SDFHx2_ASAP7_75t_R \c2.f0  (.CLK(clk_a), .D(din), .QN(\c2.q0 ), .SE(scan_en), .SI(scan_in[2]));
 DLLx1_ASAP7_75t_R \c2.lockup_latch  (.CLK(clk_a), .D(\c2.q0 ), .Q(\c2.lockup ));
 SDFHx1_ASAP7_75t_R \c2.f1  (.CLK(clk_b), .D(din), .QN(scan_out[2]), .SE(scan_en), .SI(\c2.lockup ));

 // chain 3 with an inverter between its first two flops
 SDFHx1_ASAP7_75t_L \c3.f0  (.CLK(clk_a), .D(din), .QN(\c3.q0 ), .SE(scan_en), .SI(scan_in[3]));
 INVx1_ASAP7_75t_R \c3.inv  (.A(\c3.q0 ), .Y(\c3.q0_n ));
 SDFHx1_ASAP7_75t_L \c3.f1  (.CLK(clk_a), .D(din), .QN(\c3.q1 ), .SE(scan_en), .SI(\c3.q0_n ));
 SDFHx1_ASAP7_75t_L \c3.f2  (.CLK(clk_b), .D(din), .QN(scan_out[3]), .SE(scan_en), .SI(\c3.q1 ));

 // chains 4 to 14, one flop each
 SDFHx1_ASAP7_75t_R \c4.f0  (.CLK(clk_a), .D(din), .QN(scan_out[4]), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \c5.f0  (.CLK(clk_b), .D(din), .QN(scan_out[5]), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \c6.f0  (.CLK(clk_a), .D(din), .QN(scan_out[6]), .SE(1'b0), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \c7.f0  (.CLK(clk_b), .D(din), .QN(scan_out[7]), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \c8.f0  (.CLK(clk_a), .D(din), .QN(scan_out[8]), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \c9.f0  (.CLK(clk_core), .D(din), .QN(scan_out[9]), .SE(scan_en), .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \c10.f0  (.CLK(clk_a), .D(din), .QN(scan_out[10]), .SE(scan_en), .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \c11.f0  (.CLK(clk_b), .D(din), .QN(scan_out[11]), .SE(scan_en), .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \c12.f0  (.CLK(clk_a), .D(din), .QN(scan_out[12]), .SE(scan_en), .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \c13.f0  (.CLK(clk_b), .D(din), .QN(scan_out[13]), .SE(scan_en), .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \c14.f0  (.CLK(clk_a), .D(din), .QN(scan_out[14]), .SE(scan_en), .SI(scan_in[14]));

 // chain 15 ends on an output buffer
 SDFHx1_ASAP7_75t_R \c15.f0  (.CLK(clk_a), .D(din), .QN(\c15.q0 ), .SE(scan_en), .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \c15.f1  (.CLK(clk_b), .D(din), .QN(\c15.q1 ), .SE(scan_en), .SI(\c15.q0 ));
 BUFx2_ASAP7_75t_R output15 (.A(\c15.q1 ), .Y(scan_out[15]));
endmodule
