include = "signoff/pcr_top.limits.toml"
design = "designs/$level.json"

# Each top level that includes this file names itself and its slice level under [vars].
[files]
synth = "build/$level/synth/synth.v"
def = "build/$level/final/final.def"
gds = "build/$level/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr_top.shift.sdc"]

# PORT BUDGETS
# Scan ports keep a quarter of their chain's clock period outside the block, in both modes.
[[timing.port]]
name = ["scan_in[10]", "scan_out[10]", "scan_in[11]", "scan_out[11]"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in[12]", "scan_out[12]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their functional budgets while the chains shift.
[[timing.port]]
name = ["tap_a_t*", "tap_b_t*"]
modes = ["shift"]
input_ns = [0.4, 2.9]

[[timing.port]]
name = ["rec_t*"]
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/pcr_sram_1p_512x64_model.sv"

[[macro]]
name = "pcr_slice"
lef = "$slice_views/$slice_level.lef"
gds = "build/$slice_level/final/final.gds"
lib = { slow = "$slice_views/${slice_level}_slow.lib", typical = "$slice_views/${slice_level}_typ.lib", fast = "$slice_views/${slice_level}_fast.lib" }

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "released by the core reset synchronizer and by those of both FIFO read sides and the APB bridge, all on the ungated core clock"

[[crossing]]
scheme = "reset"
from = ["tap_a_rst_n", "tap_b_rst_n"]
modes = ["func"]
reason = "each tap reset is released by its own synchronizer in the tap domain. Into the core it is caught by a reset synchronizer and then passes a two-flop synchronizer, so the read side of its FIFO, its signature unit and the core side of its drop count are cleared, and released, just after a core edge, and no register that only the core reset clears sees them change between edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "released by the pclk synchronizer and, into the core, by the synchronizer that returns the bridge to idle, behind a two-flop synchronizer of presetn"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkctl.core_running_q"]
to = ["u_tap_rx_a.u_sync_core_rst.stage1_q", "u_tap_rx_b.u_sync_core_rst.stage1_q", "u_apb.u_sync_core_ready.stage1_q"]
reason = "the core reset state, a level, into both tap domains (which hold their write pointers while it is low) and into pclk"

# TAP FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap_rx_a.wr_ptr_gray_q", "u_tap_rx_b.wr_ptr_gray_q"]
reason = "Gray write pointers into the always-on core synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_rx_a.rd_ptr_gray_q", "u_tap_rx_b.rd_ptr_gray_q"]
reason = "Gray read pointers back into each tap domain"

[[crossing]]
scheme = "qualified"
from = ["u_tap_rx_a.g_entry*_q", "u_tap_rx_b.g_entry*_q"]
reason = "FIFO words are read only after the synchronized write pointer shows them, two core cycles after they were written"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_rx_a.drop_gray_q", "u_tap_rx_b.drop_gray_q"]
reason = "Gray-coded drop counts into the register block"

# APB BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.pwrite_q", "u_apb.paddr_q", "u_apb.pwdata_q"]
reason = "access fields held while the request is high, taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "read data held while the acknowledge is high, taken by pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.alarm_rdata_q", "u_regs.alarm_read_q"]
reason = "alarm read data and its select, held while the acknowledge is high and taken by pclk only after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "tap_a_tuser[32]", "tap_a_tuser[33]", "tap_a_tuser[34]", "tap_a_tuser[35]", "tap_a_tuser[36]", "tap_a_tuser[37]", "tap_a_tuser[38]", "tap_a_tuser[39]",
  "tap_a_tuser[40]", "tap_a_tuser[41]", "tap_a_tuser[42]", "tap_a_tuser[43]", "tap_a_tuser[44]", "tap_a_tuser[45]", "tap_a_tuser[46]", "tap_a_tuser[47]",
  "tap_b_tuser[32]", "tap_b_tuser[33]", "tap_b_tuser[34]", "tap_b_tuser[35]", "tap_b_tuser[36]", "tap_b_tuser[37]", "tap_b_tuser[38]", "tap_b_tuser[39]",
  "tap_b_tuser[40]", "tap_b_tuser[41]", "tap_b_tuser[42]", "tap_b_tuser[43]", "tap_b_tuser[44]", "tap_b_tuser[45]", "tap_b_tuser[46]", "tap_b_tuser[47]",
]
reason = "tuser carries a 48-bit PTP time, of which only bits 31:0 are used for delays modulo 2^32"

[[allow]]
what = "constant_output"
names = ["rec_tdata[44]", "rec_tdata[45]", "rec_tdata[46]", "rec_tdata[47]"]
reason = "bits 47:44 of a delay record are reserved and always zero"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and the RTL ties the scan outputs low"

[power]
workload = "+test=133mhz/workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/$level.lef"
built = "build/$level/views/$level.lef"

# One entry per corner: a wildcard after the level name would also take the derivative's views.
[[rebuilt]]
committed = "views/${level}_slow.lib"
built = "build/$level/views/${level}_slow.lib"

[[rebuilt]]
committed = "views/${level}_typ.lib"
built = "build/$level/views/${level}_typ.lib"

[[rebuilt]]
committed = "views/${level}_fast.lib"
built = "build/$level/views/${level}_fast.lib"

# POWER GOAL
# The speed plan scales release 1.2's figure (65.921 mW at 8.333 ns) to 7.5 ns and adds its estimate of the
# repairs, at most 3.6% of the scaled power: 65.921 x 8.333 / 7.5 x 1.036 = 75.9 mW, so 76.0 mW.
[[goal]]
figure = "power_mw"
max = 76.0
