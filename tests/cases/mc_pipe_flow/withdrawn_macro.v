// Pipe netlist with a bank of the withdrawn 256x128 shape

module mc_pipe (clk, address, write_data, read_data);
  input clk;
  input [7:0] address;
  input [127:0] write_data;
  output [127:0] read_data;

  fakeram_256x128 u_bank0 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
