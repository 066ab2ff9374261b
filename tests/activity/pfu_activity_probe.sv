// Activity probes: clock gate enables, SRAM chip enables and macro read data toggles.
`timescale 1ns/1ps
package pfu_activity_pkg;

  // Probes bound, so that a lost line can be told from a missing instance
  int gates = 0;
  int srams = 0;
  int reads = 0;

endpackage

// CLOCK GATE
// The enable is sampled before each rising edge of the free-running clock. Scan shift opens
// the gate as the enable does.
module pfu_gate_activity (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint cycles = 0;
  longint open = 0;

  initial
    pfu_activity_pkg::gates++;

  always @(posedge clk) begin
    cycles++;
    if (enable || scan_en)
      open++;
  end

  final
    $display("ACTIVITY GATE %m cycles %0d open %0d", cycles, open);

endmodule

// SRAM WRAPPER
module pfu_sram_activity #(
  parameter string KIND = "sram"
) (
  input logic clk,
  input logic ce,
  input logic we
);

  longint cycles = 0;
  longint enabled = 0;
  longint writes = 0;

  initial
    pfu_activity_pkg::srams++;

  always @(posedge clk) begin
    cycles++;
    if (ce)
      enabled++;
    if (ce && we)
      writes++;
  end

  final
    $display("ACTIVITY SRAM %m kind %s cycles %0d enabled %0d writes %0d", KIND, cycles, enabled, writes);

endmodule

// SRAM READ DATA
// Bound into the macro model, on the macro's own clock pin. The two-state bench has no unknown
// value, so the probe follows the model's rule instead: after an edge the read data is known only
// if the chip enable was high and the word read had been written. A bit that changes between two
// known values is a toggle, and one whose value becomes or stops being unknown counts once in
// unknown. Two-state counts every change of the simulator's own stand-in for unknown as well.
module pfu_read_activity #(
  parameter string KIND = "sram",
  parameter int WORDS = 64,
  parameter int ADDR_W = 6,
  parameter int BITS = 21
) (
  input logic              clk,
  input logic              ce,
  input logic              we,
  input logic [ADDR_W-1:0] addr,
  input logic [BITS-1:0]   data
);

  longint edges = 0;
  longint toggles = 0;
  longint unknown = 0;
  longint two_state = 0;

  bit              written [WORDS];
  logic [BITS-1:0] held;            // read data since the previous edge
  bit              held_known = 0;
  bit              data_known = 0;  // read data after the latest edge
  bit              started = 0;

  initial
    pfu_activity_pkg::reads++;

  function automatic void settle();
    if (started) begin
      two_state += $countones(data ^ held);
      if (held_known && data_known)
        toggles += $countones(data ^ held);
      else if (held_known != data_known)
        unknown += BITS;
    end
    held = data;
    held_known = data_known;
    started = 1;
  endfunction

  // The data seen at an edge is still the value of the previous one
  always @(posedge clk) begin
    edges++;
    settle();
    data_known = ce && written[addr];
    if (ce && we)
      written[addr] = 1;
  end

  final begin
    settle();
    $display("ACTIVITY READ %m kind %s bits %0d edges %0d toggles %0d unknown %0d two_state %0d",
             KIND, BITS, edges, toggles, unknown, two_state);
  end

endmodule

// PROBE COUNT
module pfu_activity_census;

  final
    $display("ACTIVITY PROBES gates %0d srams %0d reads %0d", pfu_activity_pkg::gates, pfu_activity_pkg::srams,
             pfu_activity_pkg::reads);

endmodule

bind pfu_clock_gate pfu_gate_activity activity_probe (.clk(clk), .enable(enable), .scan_en(scan_en));
bind pfu_sram_64x21 pfu_sram_activity #(.KIND("64x21")) activity_probe (.clk(clk), .ce(ce), .we(we));
bind pfu_sram_256x128 pfu_sram_activity #(.KIND("256x128")) activity_probe (.clk(clk), .ce(ce), .we(we));
bind pfu_sram_64x256 pfu_sram_activity #(.KIND("64x256")) activity_probe (.clk(clk), .ce(ce), .we(we));
bind fakeram7_64x21 pfu_read_activity #(.KIND("64x21"), .WORDS(64), .ADDR_W(6), .BITS(21)) activity_probe (
  .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in), .data(rd_out));
bind fakeram_256x128 pfu_read_activity #(.KIND("256x128"), .WORDS(256), .ADDR_W(8), .BITS(128)) activity_probe (
  .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in), .data(rd_out));
bind fakeram7_64x256 pfu_read_activity #(.KIND("64x256"), .WORDS(64), .ADDR_W(6), .BITS(256)) activity_probe (
  .clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in), .data(rd_out));
bind pfu_tb pfu_activity_census activity_census ();
