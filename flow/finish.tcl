source flow/stage.tcl
set dir $build/final
open_stage $build/route/route.odb

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
step fill

# CHECKS
check_antennas -report_file $dir/antennas.rpt
detailed_route -check_only -output_drc $dir/route_drc.rpt
step checks

# RESULTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v
step written

# EXTRACTED TIMING
# The kit's rules hold one nominal model, so the same parasitics serve both corners here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/final.spef
read_spef $dir/final.spef
report_stage $dir final
report_corners $dir final
set bank_skew [write_clock_record $dir/final.clock]
step extracted_timing

# BANK CLOCK PINS, ROUTED
# The tree stage aims the banks at the registers' mean less the drift that routing brings; this is the check
# of where they landed.
if {[info exists bank_skew_limit] && $bank_skew > $bank_skew_limit} {
  error [format "a bank clock pin lies %.3f ns from the routed registers' mean" $bank_skew]
}
