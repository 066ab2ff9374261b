// Reset probe of the error count saturation gates in the routed 1.3 netlist.
`timescale 1ns/1ps
module pfu_xcheck_eco2;

  localparam int NETS = 10;
  localparam int COUNT_NETS = 7;
  localparam int ERROR_BEATS = 2;

  // Values of the first eight nets while bits 31:24 of the count are 0, as they are for the
  // whole run
  localparam logic [0:7] LOW_COUNT = 8'b1111_0001;

  // ECO NETS
  // A name missing from the netlist stops the build, so a netlist without the gates never passes.
  wire [0:NETS-1] eco_nets = {
    pfu_xcheck_tb.dut.eco2_count_25_24_n,
    pfu_xcheck_tb.dut.eco2_count_27_26_n,
    pfu_xcheck_tb.dut.eco2_count_29_28_n,
    pfu_xcheck_tb.dut.eco2_count_31_30_n,
    pfu_xcheck_tb.dut.eco2_count_27_24,
    pfu_xcheck_tb.dut.eco2_count_31_28,
    pfu_xcheck_tb.dut.eco2_count_31_24,
    pfu_xcheck_tb.dut.eco2_hold_n,
    pfu_xcheck_tb.dut.eco2_event_n,
    pfu_xcheck_tb.dut.eco2_event
  };

  string names [NETS] = '{
    "eco2_count_25_24_n",
    "eco2_count_27_26_n",
    "eco2_count_29_28_n",
    "eco2_count_31_30_n",
    "eco2_count_27_24",
    "eco2_count_31_28",
    "eco2_count_31_24",
    "eco2_hold_n",
    "eco2_event_n",
    "eco2_event"
  };

  // UNKNOWN START
  // The count gates must be unknown before the first clock edge, as the count registers are.
  int known_at_start = 0;

  initial begin
    #0.1;
    for (int i = 0; i < COUNT_NETS; i++) begin
      if (!$isunknown(eco_nets[i])) begin
        known_at_start++;
        pfu_xcheck_tb.fail($sformatf("%s is known before the first clock edge", names[i]));
      end
    end
  end

  // SAMPLES
  // The nets are sampled with the core outputs, and each unknown or wrong one counts as an error
  // of the testbench. Every error beat of the register read passes through eco2_event.
  int cycle = 0;
  int samples = 0;
  int unknown = 0;
  int wrong = 0;
  int events = 0;

  always @(negedge pfu_xcheck_tb.clk) begin
    cycle++;
    if (cycle > pfu_xcheck_tb.SETTLE_CYCLES) begin
      samples++;
      for (int i = 0; i < NETS; i++) begin
        if ($isunknown(eco_nets[i])) begin
          unknown++;
          pfu_xcheck_tb.fail($sformatf("%s unknown in cycle %0d", names[i], cycle));
        end else if (i < $size(LOW_COUNT) && eco_nets[i] !== LOW_COUNT[i]) begin
          wrong++;
          pfu_xcheck_tb.fail($sformatf("%s is %b in cycle %0d", names[i], eco_nets[i], cycle));
        end
      end
      if (!$isunknown(eco_nets[8:9]) && eco_nets[8] === eco_nets[9]) begin
        wrong++;
        pfu_xcheck_tb.fail($sformatf("eco2_event_n equals eco2_event in cycle %0d", cycle));
      end
      if (eco_nets[9] === 1'b1)
        events++;
    end
  end

  // RESULT
  final begin
    $display("eco2 nets: %0d samples, %0d unknown, %0d wrong, eco2_event high in %0d cycles", samples, unknown,
             wrong, events);
    if (known_at_start == 0 && samples > 0 && unknown == 0 && wrong == 0 && events == ERROR_BEATS)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL: expected known and right samples, and eco2_event high in %0d cycles", ERROR_BEATS);
  end

endmodule

bind pfu_xcheck_tb pfu_xcheck_eco2 eco2_probe ();
