include = "signoff/pcr_slice.limits.toml"
design = "designs/pcr_slice.json"

[files]
synth = "build/pcr_slice/synth/synth.v"
def = "build/pcr_slice/final/final.def"
gds = "build/pcr_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr_slice.shift.sdc"]

# PORT BUDGETS
# The split of the core period between the top's spine and the slice, derived in the slice constraints.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/pcr_sram_1p_512x64_model.sv"

# The statistics memories stand in the top around the slice, which the bench runs in place.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice takes its reset already synchronized from the top, so it has no reset bypass for scan_mode to select"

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
committed = "views/pcr_slice.lef"
built = "build/pcr_slice/views/pcr_slice.lef"

# One entry per corner: a wildcard after the level name would also take the derivative's views.
[[rebuilt]]
committed = "views/pcr_slice_slow.lib"
built = "build/pcr_slice/views/pcr_slice_slow.lib"

[[rebuilt]]
committed = "views/pcr_slice_typ.lib"
built = "build/pcr_slice/views/pcr_slice_typ.lib"

[[rebuilt]]
committed = "views/pcr_slice_fast.lib"
built = "build/pcr_slice/views/pcr_slice_fast.lib"

# POWER GOAL
# The speed plan scales release 1.2's figure (5.074 mW at 8.333 ns) to 7.5 ns and adds its estimate of the
# repairs, at most 3.6% of the scaled power: 5.074 x 8.333 / 7.5 x 1.036 = 5.84 mW, so 5.9 mW.
[[goal]]
figure = "power_mw"
max = 5.9
