# DESIGN
# The top and every slice copy as one design, each copy with its own routed parasitics.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
define_corners {*}$scenes
foreach corner_name $scenes {
  lassign [dict get $corner_names $corner_name] cell_view memory_view
  read_liberty -corner $corner_name $platform/lib/$cell_view.lib
  foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner $corner_name $sram_views/lib/${memory}_$memory_view.lib
  }
}
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram_views/lef/$memory.lef
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier pcr_top

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef_dir [file dirname $report_file]/spef
if {$::env(CHECK_TOP_SPEF) ne ""} {
  read_scaled_spef $::env(CHECK_TOP_SPEF) $spef_dir
}
read_scaled_spef $::env(CHECK_SLICE_SPEF) $spef_dir $slices
report_parasitic_annotation > [file rootname $report_file].annotation
