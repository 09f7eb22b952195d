source flow/stage.tcl
source flow/top_clock.tcl
set dir $build/final

# SLICE VIEWS
foreach corner_name $repair_corners {
  foreach block_name $block_levels {
    read_liberty -corner $corner_name build/$block_name/$block_views/${block_name}_$corner_name.lib
  }
}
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
write_verilog -include_pwr_gnd -remove_cells $fill_cells $dir/final_power.v
step written

# EXTRACTED TIMING
# The kit's rules hold one nominal model, so the same parasitics serve both corners here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/final.spef
read_spef $dir/final.spef
report_stage $dir final
report_corners $dir final
set broken [write_trunk_report $dir/trunk.rpt]
step extracted_timing
if {[llength $broken]} {
  error "clock limits broken: [join $broken {, }]"
}
