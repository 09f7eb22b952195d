set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
# Technology and cell views come from the kit's flow platform, which sign-off reads as well (its via rules
# differ from the kit's own technology LEF). The memories come from the kit's SRAM library.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM)

source flow/$level.tcl
if {![info exists design]} {
  set design $level
}
if {![info exists block_levels]} {
  set block_levels $blocks
}

# LIBRARIES
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_view memory_view

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set lib_files [list $platform/lib/$cell_view.lib]
foreach memory $memories {
  lappend lef_files $sram_views/lef/$memory.lef
  lappend lib_files $sram_views/lib/${memory}_$memory_view.lib
}
foreach block_level $block_levels {
  lappend lef_files build/$block_level/$block_views/$block_level.lef
  lappend lib_files build/$block_level/$block_views/${block_level}_$corner.lib
}

proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

# The platform's wire values
proc set_wire_values {} {
  source $::platform/setRC.tcl
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
}

proc instances_of {master {pattern *}} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

# PARASITICS AT SIGN-OFF'S CORNERS
# The kit's extraction rules hold one nominal model, and sign-off times its slow corner with the capacitance
# raised 12% and its fast corner with it lowered 12%. Own checks read copies scaled the same way, one per corner,
# written into the given folder. With a list of paths the copy is read under each of them.
proc read_scaled_spef {spef work {paths {""}}} {
  file mkdir $work
  foreach {corner_name factor} $::extracted_cap_factors {
    set copy $work/[file rootname [file tail $spef]]_$corner_name.spef
    exec python3 scripts/scale_spef.py $spef $factor $copy
    foreach path $paths {
      if {$path eq ""} {
        read_spef -corner $corner_name $copy
      } else {
        read_spef -corner $corner_name -path $path $copy
      }
    }
  }
}
