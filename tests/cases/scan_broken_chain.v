module scan_pair (clk,
    rst_n,
    scan_en,
    data_in,
    scan_in,
    scan_out,
    data_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output data_out;

 wire gated_clk;
 wire enable;
 wire a_q;
 wire b_q;
 wire b_scan;
 wire c_q;
 wire d_q;
 wire e_q;
 wire f_q;

 AND2x2_ASAP7_75t_L u_enable (.A(rst_n),
    .B(data_in),
    .Y(enable));
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));

 // chain 0: a, b, c, with an inverter after b and SE of b tied low
 SDFHx1_ASAP7_75t_L u_a (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a_q));
 SDFHx1_ASAP7_75t_SL u_b (.CLK(gated_clk),
    .D(data_in),
    .SE(1'b0),
    .SI(a_q),
    .QN(b_q));
 INVx1_ASAP7_75t_L u_b_inv (.A(b_q),
    .Y(b_scan));
 SDFHx1_ASAP7_75t_L u_c (.CLK(clk),
    .D(b_q),
    .SE(scan_en),
    .SI(b_scan),
    .QN(c_q));
 BUFx2_ASAP7_75t_L u_out0 (.A(c_q),
    .Y(scan_out[0]));

 // chain 1: d, e, f, where e takes its scan input from the data input
 SDFHx1_ASAP7_75t_L u_d (.CLK(clk),
    .D(c_q),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(d_q));
 SDFHx1_ASAP7_75t_L u_e (.CLK(gated_clk),
    .D(d_q),
    .SE(scan_en),
    .SI(data_in),
    .QN(e_q));
 SDFHx1_ASAP7_75t_L u_f (.CLK(clk),
    .D(e_q),
    .SE(scan_en),
    .SI(e_q),
    .QN(f_q));
 assign scan_out[1] = f_q;
 assign data_out = f_q;
endmodule
