// Activity probes: enable duty of every clock gate and chip-enable duty of every SRAM wrapper.
`timescale 1ns/1ps
package pfu_activity_pkg;

  // Probes bound, so that a lost line can be told from a missing instance
  int gates = 0;
  int srams = 0;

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

// PROBE COUNT
module pfu_activity_census;

  final
    $display("ACTIVITY PROBES gates %0d srams %0d", pfu_activity_pkg::gates, pfu_activity_pkg::srams);

endmodule

bind pfu_clock_gate pfu_gate_activity activity_probe (.clk(clk), .enable(enable), .scan_en(scan_en));
bind pfu_sram_64x21 pfu_sram_activity #(.KIND("64x21")) activity_probe (.clk(clk), .ce(ce), .we(we));
bind pfu_sram_256x128 pfu_sram_activity #(.KIND("256x128")) activity_probe (.clk(clk), .ce(ce), .we(we));
bind pfu_sram_64x256 pfu_sram_activity #(.KIND("64x256")) activity_probe (.clk(clk), .ce(ce), .we(we));
bind pfu_tb pfu_activity_census activity_census ();
