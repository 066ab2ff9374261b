# Mutants of the error count clear of release 1.1, one a line: file, `text`, `replacement`, label.
# The text must occur once in the file. \n joins a neighbouring line where the changed line alone
# is not unique, and only one line may change.
#
# A mutant that no legal input can show at the ports stays in the draw and is listed after its
# label as "| listed: reason". It must still survive, and a listed one that is caught fails.

# CLEAR REQUEST
rtl/pfu_cdc.sv `assign clear_start = settled & !clear_req` `assign clear_start = 1'b1 & !clear_req` request before the fabric side has settled
rtl/pfu_cdc.sv `& !clear_ack_fabric & clear_pending;` `& 1'b1 & clear_pending;` request while the acknowledge is high
rtl/pfu_cdc.sv `assign clear_start = settled & !clear_req` `assign clear_start = settled & clear_req` request condition inverted
rtl/pfu_cdc.sv `assign clear_finish = clear_req & clear_ack_fabric;` `assign clear_finish = clear_req & !clear_ack_fabric;` request ends without the acknowledge
rtl/pfu_cdc.sv `clear_req <= 1'b1;` `clear_req <= 1'b0;` request stuck at 0
rtl/pfu_cdc.sv `clear_pending <= 1'b1;` `clear_pending <= 1'b0;` pending bit never set
rtl/pfu_cdc.sv `else if (clear_start)` `else if (1'b0)` pending bit never cleared
rtl/pfu_cdc.sv `clear_req <= 1'b0;\n      clear_pending <= 1'b0;` `clear_req <= 1'b0;\n      ;` pending bit loses its reset

# HOLD AND ARM
rtl/pfu_cdc.sv `end else if (count_load & clear_armed) begin` `end else if (count_load) begin` hold released by any snapshot
rtl/pfu_cdc.sv `count_start & clear_hold & !clear_pending & !clear_req` `count_start & clear_hold & 1'b1 & !clear_req` armed while a clear is pending
rtl/pfu_cdc.sv `count_start & clear_hold & !clear_pending & !clear_req` `count_start & clear_hold & !clear_pending & 1'b1` armed while the request is high

# CORE SIDE
rtl/pfu_cdc.sv `assign clear_take = clear_req_core & !clear_ack;` `assign clear_take = clear_req_core & 1'b1;` take while the acknowledge is high
rtl/pfu_cdc.sv `clear_ack <= clear_req_core;` `clear_ack <= 1'b0;` acknowledge stuck at 0
rtl/pfu_cdc.sv `if (clear_take)` `if (1'b0)` core never clears
rtl/pfu_cdc.sv `error_count <= {31'd0, event_rerr};` `error_count <= {31'd0, 1'b0};` beat at the clear edge lost
rtl/pfu_cdc.sv `error_count <= {31'd0, event_rerr};` `error_count <= {31'd1, event_rerr};` clear loads a wrong constant

# FABRIC REGISTERS
rtl/pfu_ahb_regs.sv `write_clear <= 1'b0;` `` write decode loses its reset
rtl/pfu_ahb_regs.sv `write_clear <= 1'b0;` `write_clear <= access & ahb_hwrite & (word == REG_ERROR_COUNT[7:2]);` write decode follows the bus in reset
rtl/pfu_ahb_regs.sv `write_clear <= access & ahb_hwrite & (word` `write_clear <= access & 1'b1 & (word` reads clear too
rtl/pfu_ahb_regs.sv `(word == REG_ERROR_COUNT[7:2]);` `(word == 6'd7);` clear decoded at 0x1C
rtl/pfu_ahb_regs.sv `if (!hresetn)\n      error_count <= '0;` `if (!hresetn)\n      ;` error count copy loses its reset
rtl/pfu_ahb_regs.sv `else if (clear_write)` `else if (1'b0)` write leaves the copy
rtl/pfu_ahb_regs.sv `else if (count_load & (!clear_hold | clear_armed))` `else if (count_load & (1'b1 | clear_armed))` copy loads through the hold
rtl/pfu_ahb_regs.sv `else if (count_load & (!clear_hold | clear_armed))` `else if (count_load & (!clear_hold | 1'b0))` copy ignores the armed snapshot
rtl/pfu_ahb_regs.sv `assign error_next = clear_write ? '0 : error_count;` `assign error_next = 1'b0 ? '0 : error_count;` no zero in the data phase
rtl/pfu_ahb_regs.sv `read_data[1:0] = {error_next != '0, pending_next};` `read_data[1:0] = {error_count != '0, pending_next};` RERR from the copy alone

# TOP
rtl/pfu.sv `.clear_write     (clear_write),` `.clear_write     (1'b0),` clear never reaches the crossing

# LISTED SURVIVORS
rtl/pfu_cdc.sv `if (!hresetn) begin\n      clear_req <= 1'b0;` `if (!hresetn) begin\n      ;` request loses its reset | listed: a request that the reset should withdraw has been high for a whole hclk cycle, which the core takes at the allowed clock ratios, and whether a clear cut short by a fabric reset reaches the core is free
rtl/pfu_cdc.sv `if (!hresetn) begin\n      clear_hold <= 1'b0;` `if (!hresetn) begin\n      ;` hold loses its reset | listed: a hold kept through the reset ends at the first snapshot after release, which the copy loads anyway
rtl/pfu_cdc.sv `clear_hold <= 1'b0;\n      clear_armed <= 1'b0;\n    end else if (clear_write)` `clear_hold <= 1'b0;\n      ;\n    end else if (clear_write)` armed bit loses its reset | listed: an armed bit kept without the hold selects nothing
rtl/pfu_cdc.sv `end else if (count_load & clear_armed) begin` `end else if (count_load & 1'b0) begin` hold never released | listed: clear_armed then stays set and lets every snapshot load until the next write, as the released hold would
rtl/pfu_ahb_regs.sv `assign clear_write = write_clear & ahb_hready;` `assign clear_write = write_clear & 1'b1;` clear ignores a wait state | listed: in a data phase of this slave ahb_hready is its own ahb_hreadyout, which is always 1
