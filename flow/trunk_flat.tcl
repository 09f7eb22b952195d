source flow/setup.tcl
source flow/top_clock.tcl
set scenes {slow fast}

# DESIGN
# The top and every slice copy as one design, each copy with its own routed parasitics.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
define_corners {*}$scenes
foreach corner_name $scenes {
  lassign [dict get $corner_names $corner_name] cell_view memory_view
  read_liberty -corner $corner_name $platform/lib/$cell_view.lib
  foreach memory $sram_masters {
    read_liberty -corner $corner_name $sram_views/lib/${memory}_$memory_view.lib
  }
}
foreach memory $sram_masters {
  read_lef $sram_views/lef/$memory.lef
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier pcr_top

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set spef_dir [file dirname $::env(CHECK_REPORT)]/spef
read_scaled_spef $::env(CHECK_TOP_SPEF) $spef_dir
read_scaled_spef $::env(CHECK_SLICE_SPEF) $spef_dir {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

# SRAM CLOCK PINS
# Early and late arrival of the core clock's rising edge at every SRAM clock pin, and the mean of the top's
# own core registers, which is the register target of the trunk.
set sram_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] in $sram_masters} {
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {$pin ne ""} {
        lappend sram_pins $pin
      }
    }
  }
}
set registers {}
foreach pin [all_registers -clock core -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_slice_* $name] && [get_property [$pin instance] ref_name] ni $sram_masters} {
    lappend registers $pin
  }
}
if {[llength $sram_pins] != 22 || [llength $registers] == 0} {
  error "[llength $sram_pins] SRAM clock pins and [llength $registers] top registers found, 22 pins expected"
}

set out [open $::env(CHECK_REPORT) w]
foreach corner_name $scenes {
  set total 0.0
  foreach pin $registers {
    lassign [edge_arrival $pin core $corner_name] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  puts $out [format "%s target %d %.6f" $corner_name [llength $registers] [expr {$total / [llength $registers]}]]
  foreach pin $sram_pins {
    lassign [edge_arrival $pin core $corner_name] early late
    puts $out [format "%s sram %s %.6f %.6f" $corner_name [get_full_name $pin] $early $late]
  }
}
close $out
puts "trunk report: flat SRAM clock arrivals written to $::env(CHECK_REPORT)"
