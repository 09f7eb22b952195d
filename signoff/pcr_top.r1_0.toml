# Release 1.0: the routed top as its own flow built it.
design = "designs/pcr_top.json"

[files]
synth = "build/pcr_top/synth/synth.v"
def = "build/pcr_top/final/final.def"
gds = "build/pcr_top/final/final.gds"

[[allow]]
what = "constant_output"
names = ["rec_tdata[43]", "rec_tdata[44]", "rec_tdata[45]", "rec_tdata[46]", "rec_tdata[47]"]
reason = "bits 47:43 of a delay record are reserved and always zero in release 1.0"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/pcr_top.lef"
built = "build/pcr_top/views/pcr_top.lef"

[[rebuilt]]
committed = "views/pcr_top_*.lib"
built = "build/pcr_top/views/pcr_top_*.lib"
