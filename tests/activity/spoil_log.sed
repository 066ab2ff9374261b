/^ACTIVITY SRAM pfu_tb\.dut\.u_fill_buffer\.u_fill1\./d
/^ACTIVITY GATE pfu_tb\.dut\.u_rebase\.u_stage1_gate\./s/ open \([0-9]\)/ open O\1/
