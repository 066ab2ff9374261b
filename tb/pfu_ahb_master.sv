// AHB-Lite master for the register interface, with checks of the slave's response.
`timescale 1ns/1ps
module pfu_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import pfu_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit started = 0;
  bit hold_low = 0;                      // another slave's wait state on the bus

  assign hready = hreadyout && !hold_low;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // A netlist from a random start may need a clock edge for its reset to act.
  initial begin
    @(negedge hresetn);
    repeat (2)
      @(posedge hclk);
    started = 1;
  end

  // PHASES
  task automatic address_phase(logic select, logic [7:0] address, logic [1:0] transfer, logic write,
                               logic [2:0] size);
    hsel <= select;
    haddr <= address;
    htrans <= transfer;
    hwrite <= write;
    hsize <= size;
  endtask

  task automatic idle_phase();
    hsel <= 0;
    htrans <= IDLE;
    hwrite <= 0;
    haddr <= '0;
  endtask

  task automatic wait_ready();
    do
      @(posedge hclk);
    while (!hready);
  endtask

  // WRITE
  // With now set the address phase starts at the current edge, which must be a rising edge of hclk.
  task automatic write(logic [7:0] address, logic [31:0] data, bit now = 0, logic [2:0] size = 3'd2,
                       logic [1:0] transfer = NONSEQ);
    if (!now)
      @(posedge hclk);
    address_phase(1, address, transfer, 1, size);
    wait_ready();
    idle_phase();
    hwdata <= data;
    wait_ready();
  endtask

  // READ
  task automatic read(logic [7:0] address, output logic [31:0] data, input bit now = 0);
    if (!now)
      @(posedge hclk);
    address_phase(1, address, NONSEQ, 0, 3'd2);
    wait_ready();
    idle_phase();
    wait_ready();
    data = hrdata;
    if ($isunknown(data))
      fail($sformatf("AHB read of %02h returned unknown data", address));
  endtask

  // WRITE FOLLOWED AT ONCE BY A READ
  task automatic write_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address,
                            output logic [31:0] result);
    @(posedge hclk);
    address_phase(1, write_address, NONSEQ, 1, 3'd2);
    wait_ready();
    address_phase(1, read_address, NONSEQ, 0, 3'd2);
    hwdata <= data;
    wait_ready();
    idle_phase();
    wait_ready();
    result = hrdata;
  endtask

  // TRANSFER THAT MUST BE IGNORED
  task automatic ignored(logic select, logic [7:0] address, logic [1:0] transfer, logic [31:0] data);
    @(posedge hclk);
    address_phase(select, address, transfer, 1, 3'd2);
    @(posedge hclk);
    idle_phase();
    hwdata <= data;
    @(posedge hclk);
  endtask

  // SLAVE RESPONSE CHECKS
  // Every transfer is zero-wait OKAY, and the slave stays ready while hresetn is low.
  always @(posedge hclk) begin
    if (started) begin
      if ($isunknown(hreadyout) || $isunknown(hresp))
        fail("ahb_hreadyout or ahb_hresp is unknown");
      else if (!hreadyout || hresp)
        fail($sformatf("AHB response not zero-wait OKAY: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

endmodule
