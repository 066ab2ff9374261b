// Simulation model of the fakeram7_64x21 macro; a write replaces the word.
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [20:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  pfu_ram_model #(.WORDS(64), .ADDR_W(6), .BITS(21)) u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
