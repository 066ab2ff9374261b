# Mutants of the error count hold of release 1.3, one a line: file, `text`, `replacement`, label.
# Only lines that differ from the 1.2 RTL can be drawn. The format and the "| listed: reason" rule
# for survivors are those of eco/eco1_mutants.txt. The runs include the saturation run, which
# preloads the counters near 2^32.

# HOLD CONDITION
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr)` count wraps as in release 1.2
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr || error_count != 32'hFFFF_FFFF)` counts without an error beat
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && error_count == 32'hFFFF_FFFF)` counts only at all ones
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (!event_rerr && error_count != 32'hFFFF_FFFF)` counts the beats without an error
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `if (event_rerr && error_count != 32'hFFFF_FFFF)` beat at the clear edge counts on the old value
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && hit_count != 32'hFFFF_FFFF)` hold taken from the hit count

# HOLD VALUE
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && error_count != 32'hFFFF_FFFE)` holds one short of all ones
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && error_count != 32'hFFFE_FFFF)` bit 16 of the hold value inverted
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && error_count != 32'h7FFF_FFFF)` bit 31 of the hold value inverted
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && error_count[30:0] != 31'h7FFF_FFFF)` hold ignores bit 31
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && !error_count[31])` hold on bit 31 alone

# LISTED SURVIVORS
rtl/pfu_cdc.sv `else if (event_rerr && error_count != 32'hFFFF_FFFF)` `else if (event_rerr && error_count < 32'hFFFF_FFFF)` hold as a magnitude compare | listed: for a 32-bit count, below all ones and other than all ones are the same condition
