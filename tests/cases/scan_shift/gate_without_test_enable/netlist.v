// Two short scan chains, one clock gate without its test enable

module scan_case (clk, scan_en, test_mode, data, scan_in, scan_out, result);
  input clk;
  input scan_en;
  input test_mode;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output result;
  wire gated_clock;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire inverted;
  wire mix;
  wire low;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(data), .SE(low), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(mix), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_L out0 (.A(q2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L f3 (.CLK(gated_clock), .D(q2), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_L f4 (.CLK(gated_clock), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  INVx1_ASAP7_75t_L flip (.A(q4), .Y(inverted));
  SDFHx1_ASAP7_75t_SL f5 (.CLK(gated_clock), .D(q1), .SE(scan_en), .SI(inverted), .QN(q5));
  BUFx2_ASAP7_75t_L out1 (.A(q5), .Y(scan_out[1]));
  XOR2x1_ASAP7_75t_L mixer (.A(q4), .B(q5), .Y(mix));
  AND2x2_ASAP7_75t_L output_gate (.A(q2), .B(q5), .Y(result));
endmodule
