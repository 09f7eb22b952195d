# Release 1.1: the ECO on the routed top of release 1.0, from the patched copy of the sources.
design = "designs/pcr_top_eco.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final/final.def"
gds = "build/eco/final/final.gds"

[[allow]]
what = "constant_output"
names = ["rec_tdata[44]", "rec_tdata[45]", "rec_tdata[46]", "rec_tdata[47]"]
reason = "bits 47:44 of a delay record are reserved and always zero"

# CROSSINGS OF THE CHANGE
[[crossing]]
scheme = "qualified"
from = ["u_regs.alarm_rdata_q", "u_regs.alarm_read_q"]
reason = "alarm read data and its select, held while the acknowledge is high and taken by pclk only after the synchronized acknowledge"

# FROZEN LAYOUT
[frozen]
start = "build/pcr_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# HAND-OFF VIEWS
# Both change with the ECO: the record bit 43 now has timing arcs, and its pin's antenna figures follow its new wire.
[[rebuilt]]
committed = "views/release_1_1/pcr_top.lef"
built = "build/eco/views/pcr_top.lef"

[[rebuilt]]
committed = "views/release_1_1/pcr_top_*.lib"
built = "build/eco/views/pcr_top_*.lib"

# ECO GOALS
# The plan adds 626 cells (510 in the new cones, 101 registers, 14 clock leaf buffers and a port buffer) and
# touches about 1,000 nets (611 new, 243 of release 1.0, and the clock and scan nets of the new registers). The
# bounds allow the same again for the repairs on the routes and for the nets that the router moves beside them.
[[goal]]
figure = "cells_added"
max = 1250

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 121
