// Behavioural single-port RAM shared by the three macro models.
module pfu_ram_model #(
  parameter int WORDS = 64,
  parameter int ADDR_W = 6,
  parameter int BITS = 21
) (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [ADDR_W-1:0] addr_in,
  input  logic [BITS-1:0]   wd_in,
  output logic [BITS-1:0]   rd_out
);

  logic [BITS-1:0] mem [WORDS];

  // Read data is valid only in the cycle after a read, as in the kit's views
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
