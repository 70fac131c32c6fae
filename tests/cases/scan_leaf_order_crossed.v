// Scan chains that cross clock leaves

module scan_leaf_order_crossed (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire leaf_a;
 wire leaf_b;
 wire leaf_gated;
 wire gate_enable;
 wire [1:0] scan_in_buffered;
 wire [1:0] scan_out_buffered;
 wire [9:0] flop_out;
 wire hold_out;

 // Clock tree: two buffer leaves and one clock gate
 BUFx16f_ASAP7_75t_R root (.A(clk), .Y(clk_root));
 BUFx12_ASAP7_75t_R leaf_buffer_a (.A(clk_root), .Y(leaf_a));
 BUFx12_ASAP7_75t_R leaf_buffer_b (.A(clk_root), .Y(leaf_b));
 ICGx1_ASAP7_75t_R leaf_gate (.CLK(clk_root), .ENA(gate_enable), .SE(scan_en), .GCLK(leaf_gated));
 TIEHIx1_ASAP7_75t_R enable_tie (.H(gate_enable));

 // Port buffers
 BUFx4_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(scan_in_buffered[0]));
 BUFx4_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]), .Y(scan_in_buffered[1]));
 BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(flop_out[4]), .Y(scan_out_buffered[0]));
 BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(flop_out[9]), .Y(scan_out_buffered[1]));
 assign scan_out[0] = scan_out_buffered[0];
 assign scan_out[1] = scan_out_buffered[1];

 // Chain 0: leaves a, b, gated, a, b
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(leaf_a), .D(1'b0), .SE(scan_en), .SI(scan_in_buffered[0]), .QN(flop_out[0]));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(leaf_b), .D(1'b0), .SE(scan_en), .SI(flop_out[0]), .QN(flop_out[1]));
 HB1xp67_ASAP7_75t_R hold_0 (.A(flop_out[1]), .Y(hold_out));
 SDFHx1_ASAP7_75t_R flop_2 (.CLK(leaf_gated), .D(1'b0), .SE(scan_en), .SI(hold_out), .QN(flop_out[2]));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(leaf_a), .D(1'b0), .SE(scan_en), .SI(flop_out[2]), .QN(flop_out[3]));
 SDFHx1_ASAP7_75t_R flop_4 (.CLK(leaf_b), .D(1'b0), .SE(scan_en), .SI(flop_out[3]), .QN(flop_out[4]));

 // Chain 1: leaves gated, a, b, gated, a
 SDFHx1_ASAP7_75t_R flop_5 (.CLK(leaf_gated), .D(1'b0), .SE(scan_en), .SI(scan_in_buffered[1]), .QN(flop_out[5]));
 SDFHx1_ASAP7_75t_R flop_6 (.CLK(leaf_a), .D(1'b0), .SE(scan_en), .SI(flop_out[5]), .QN(flop_out[6]));
 SDFHx1_ASAP7_75t_R flop_7 (.CLK(leaf_b), .D(1'b0), .SE(scan_en), .SI(flop_out[6]), .QN(flop_out[7]));
 SDFHx1_ASAP7_75t_R flop_8 (.CLK(leaf_gated), .D(1'b0), .SE(scan_en), .SI(flop_out[7]), .QN(flop_out[8]));
 SDFHx1_ASAP7_75t_R flop_9 (.CLK(leaf_a), .D(1'b0), .SE(scan_en), .SI(flop_out[8]), .QN(flop_out[9]));
endmodule
