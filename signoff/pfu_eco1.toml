include = "signoff/pfu.limits.toml"
design = "build/eco1/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco1/src/constraints/pfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/constraints/pfu_shift.sdc"]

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
[[macro]]
name = "fakeram7_64x21"
model = ["sim/pfu_ram_model.sv", "sim/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/pfu_ram_model.sv", "sim/fakeram_256x128.sv"]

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
reason = "the fabric reset is released on a fabric clock edge by the reset controller and is a synchronous reset of the AHB registers, bounded like an AHB input"

# FILES
[files]
synth = "build/eco1/synth/pfu.v"
def = "build/eco1/pd/8_final.def"
gds = "build/eco1/pd/8_final.gds"

# POWER
[power]
workload = "test=workload"

# ECO 1 ON THE ROUTED 1.0 DATABASE
# Everything but the cells that the ECO removed and added must stand as in release 1.0.
[frozen]
start = "build/pd/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 replaces the next-state logic of the two error counts and of ahb_hrdata, adds the ten registers of the clear crossing and their hold and slew buffers (all named eco1_* but the registers), and removes the 1.0 logic that no longer drives anything"
# The cells below are written by eco/except_list.py from the ECO stage's report, and make
# eco-except fails when they differ from it.
# BEGIN GENERATED EXCEPTIONS
except = [
  "_55896_",
  "_55948_",
  "_55950_",
  "_55953_",
  "_55954_",
  "_55963_",
  "_55965_",
  "_55967_",
  "_55968_",
  "_55969_",
  "_55970_",
  "_55971_",
  "_55972_",
  "_55973_",
  "_55974_",
  "_55975_",
  "_55976_",
  "_55977_",
  "_55981_",
  "_55982_",
  "_55983_",
  "_55984_",
  "_55985_",
  "_55986_",
  "_55987_",
  "_55988_",
  "_55989_",
  "_55990_",
  "_55991_",
  "_55992_",
  "_55993_",
  "_55996_",
  "_55997_",
  "_56000_",
  "_56001_",
  "_56003_",
  "_56005_",
  "_56006_",
  "_56007_",
  "_56008_",
  "_56011_",
  "_56012_",
  "_56015_",
  "_56016_",
  "_56019_",
  "_56020_",
  "_56023_",
  "_56024_",
  "_56025_",
  "_56028_",
  "_56029_",
  "_56030_",
  "_56033_",
  "_56034_",
  "_56035_",
  "_56038_",
  "_56039_",
  "_56040_",
  "_56043_",
  "_56044_",
  "_56045_",
  "_56048_",
  "_56049_",
  "_56050_",
  "_56053_",
  "_56054_",
  "_56055_",
  "_56058_",
  "_56059_",
  "_56060_",
  "_56063_",
  "_56064_",
  "_56065_",
  "_56068_",
  "_56069_",
  "_56070_",
  "_56073_",
  "_56074_",
  "_56075_",
  "_56078_",
  "_56079_",
  "_56081_",
  "_56083_",
  "_56084_",
  "_56085_",
  "_56088_",
  "_56089_",
  "_56090_",
  "_56093_",
  "_56094_",
  "_56095_",
  "_56098_",
  "_56099_",
  "_56101_",
  "_56103_",
  "_56104_",
  "_56105_",
  "_56108_",
  "_56109_",
  "_56110_",
  "_56113_",
  "_56114_",
  "_56115_",
  "_56118_",
  "_56119_",
  "_56120_",
  "_56123_",
  "_56124_",
  "_56125_",
  "_56128_",
  "_56129_",
  "_56130_",
  "_56133_",
  "_56134_",
  "_56135_",
  "_56138_",
  "_56139_",
  "_56140_",
  "_56143_",
  "_56144_",
  "_56145_",
  "_56148_",
  "_56149_",
  "_56154_",
  "_56160_",
  "_56162_",
  "_56163_",
  "_56164_",
  "_56167_",
  "_56169_",
  "_56170_",
  "_56172_",
  "_56174_",
  "_56175_",
  "_56177_",
  "_56179_",
  "_56181_",
  "_56183_",
  "_56185_",
  "_56187_",
  "_56190_",
  "_56192_",
  "_56194_",
  "_56196_",
  "_56199_",
  "_56201_",
  "_56203_",
  "_56205_",
  "_56207_",
  "_56209_",
  "_56211_",
  "_56213_",
  "_56215_",
  "_56217_",
  "_56219_",
  "_56221_",
  "_56223_",
  "_56225_",
  "_56227_",
  "_56229_",
  "_56565_",
  "_56567_",
  "_56569_",
  "_56571_",
  "_56572_",
  "_56573_",
  "_56574_",
  "_56575_",
  "_56576_",
  "_56577_",
  "_56578_",
  "_56579_",
  "_56581_",
  "_56582_",
  "_56583_",
  "_56584_",
  "_56585_",
  "_56586_",
  "_56587_",
  "_56588_",
  "_56589_",
  "_56590_",
  "_56591_",
  "_56592_",
  "_56593_",
  "_56594_",
  "_56595_",
  "_56596_",
  "_56597_",
  "_56598_",
  "_56599_",
  "_56600_",
  "_56601_",
  "_56602_",
  "_56603_",
  "_56604_",
  "_56605_",
  "_56606_",
  "_56607_",
  "_56608_",
  "_56609_",
  "_56610_",
  "_56611_",
  "_56612_",
  "_56613_",
  "_56614_",
  "_56615_",
  "_56616_",
  "_56617_",
  "_56618_",
  "_56619_",
  "_56620_",
  "_56622_",
  "_56623_",
  "_56625_",
  "_56627_",
  "_56628_",
  "_56629_",
  "_56630_",
  "_56631_",
  "_56632_",
  "_56633_",
  "_56635_",
  "_56637_",
  "_56638_",
  "_56639_",
  "_56641_",
  "_56642_",
  "_56644_",
  "_56648_",
  "_56649_",
  "_56650_",
  "_56651_",
  "_56652_",
  "_56653_",
  "_56654_",
  "_56655_",
  "_56656_",
  "_56657_",
  "_56658_",
  "_56659_",
  "_56660_",
  "_56661_",
  "_56662_",
  "_56663_",
  "_56664_",
  "_56665_",
  "rebuffer1858",
  "rebuffer2168",
  "rebuffer3378",
  "rebuffer3379",
  "rebuffer3380",
  "rebuffer4451",
  "rebuffer4452",
  "rebuffer4539",
  "rebuffer4540",
  "rebuffer7475",
  "rebuffer9512",
  "remap10016",
  "remap10328",
  "remap10329",
  "remap10330",
  "remap10331",
  "remap12420",
  "remap12437",
  "remap12445",
  "remap9681",
  "remap9738",
  "remap9870",
  "remap9965",
  "remap9996",
  "u_ahb_regs.write_clear$_SDFFE_PP0P_",
  "u_cdc.clear_ack$_DFF_P_",
  "u_cdc.clear_armed$_SDFFE_PP0P_",
  "u_cdc.clear_hold$_SDFFE_PP0P_",
  "u_cdc.clear_pending$_SDFFE_PP0P_",
  "u_cdc.clear_req$_SDFFE_PP0P_",
  "u_cdc.u_clear_ack_sync.meta$_DFF_P_",
  "u_cdc.u_clear_ack_sync.sync_out$_DFF_P_",
  "u_cdc.u_clear_req_sync.meta$_DFF_P_",
  "u_cdc.u_clear_req_sync.sync_out$_DFF_P_",
]
# END GENERATED EXCEPTIONS

# Bounds stated in doc/eco1.rst before the ECO ran
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 2800
