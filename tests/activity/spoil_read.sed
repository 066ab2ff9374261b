/^ACTIVITY READ pfu_tb\.dut\.u_fill_buffer\.u_fill1\./d
/^ACTIVITY READ pfu_tb\.dut\.u_fill_buffer\.u_fill0\./s/ unknown \([0-9]\)/ unknown O\1/
/^ACTIVITY READ pfu_tb\.dut\.u_tag_lookup\.u_tag0\./s/ unknown \([0-9]*\)/ unknown \11/
