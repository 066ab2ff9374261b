include = "signoff/pfu_m8.limits.toml"
design = "build/m8/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["build/m8/src/constraints/pfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/m8/src/constraints/pfu_shift.sdc"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

# FABRIC RESET
# hresetn is released on an hclk edge and read without a synchronizer, so it takes the AHB input
# budget in both modes.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.10]

# PORT BUDGETS IN SCAN SHIFT
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "tc_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rs_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]

# MACROS
# Four tag, two data and two fill SRAMs, each kind with its behavioural model
[[macro]]
name = "fakeram7_64x21"
model = ["sim/pfu_ram_model.sv", "sim/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/pfu_ram_model.sv", "build/m8/src/sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/pfu_ram_model.sv", "sim/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_arlen"]
reason = "every read is a two-beat burst, so the burst length is the constant 1"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read covers one 64-byte aligned block, so the low six address bits are 0"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB transfer completes with zero wait states and an OKAY response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]"]
reason = "registers are word aligned and every access is taken as a word, SEQ and NONSEQ alike, and no register field lies in write data bits 5:3"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches join the fabric part of a scan chain to the core part"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req", "u_cdc.count_req", "u_cdc.clear_req"]
to = ["u_cdc.u_cfg_req_sync.meta", "u_cdc.u_count_req_sync.meta", "u_cdc.u_clear_req_sync.meta"]
reason = "four-phase requests from the fabric clock into the core, each into a two-flop synchronizer; the error count clear of ECO 1 carries no payload"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack", "u_cdc.cfg_pull", "u_cdc.count_ack", "u_cdc.clear_ack"]
to = ["u_cdc.u_cfg_ack_sync.meta", "u_cdc.u_cfg_pull_sync.meta", "u_cdc.u_count_ack_sync.meta", "u_cdc.u_clear_ack_sync.meta"]
reason = "acknowledges and the pull level from the core into the fabric clock, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.payload_epoch", "u_cdc.payload_record_base"]
to = ["u_cdc.cfg_epoch", "u_cdc.cfg_record_base"]
reason = "the epoch and record_base payload is held while cfg_req is high and copied once by the core, enabled from u_cfg_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_epoch", "u_cdc.cfg_record_base"]
to = ["u_cdc.retry"]
reason = "the adopted values are held while cfg_ack is high and compared in the cycle that u_cfg_ack_sync first shows the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hit_snapshot", "u_cdc.miss_snapshot", "u_cdc.error_snapshot"]
to = ["u_ahb_regs.hit_count", "u_ahb_regs.miss_count", "u_ahb_regs.error_count"]
reason = "the counter snapshot is loaded as count_ack rises, held until the next request, and copied with an enable from u_count_ack_sync; the clear's hold only narrows that enable for the error count"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset reaches only the clear pins of its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode holds the reset synchronizer's output released during shift, so rst_n changes nothing there"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the fabric reset is released on a fabric clock edge by the reset controller and is a synchronous reset of the fabric flops, timed for setup and hold as an AHB input on hclk"

# FILES
[files]
synth = "build/m8/synth/pfu.v"
def = "build/m8/pd/8_final.def"
gds = "build/m8/pd/8_final.gds"

# POWER
# The locked limits name the workload, the whole run, and the macro power for the drop analysis.

# DROP-IN FOR RELEASES 1.0 AND 1.1
# A new layout in the place of release 1.1: the ports, pins, pin order and outline stand as in its
# routed design. The 1.0 DEF names the 256x128 macros, which this level does not read, so the
# start is its frame, the outline and pins with no cells (make m8-frame).
[frozen]
start = "build/m8/frame_1_0.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is a new layout at 1.0 GHz with the data store on two 256x256 macros, for the same place in the GPU floorplan as releases 1.0 and 1.1"
