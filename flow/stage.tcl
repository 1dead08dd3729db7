# Stage set-up

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
# A derivative's level (name ending in _dual) shares its planned level's scripts and constraints
set design_name prach_$level
set base_level [regsub {_dual$} $level ""]
source flow/$level/settings.tcl

# Libraries of one corner in every threshold, the SRAMs' typical views and the hardened blocks'
proc corner_libraries {corner} {
  global platform macro_masters
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach view [block_views $corner] {
    lappend files $view
  }
  return $files
}

# The slow corner, unless a view asks for another
set libraries [corner_libraries $corner]

set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
lappend lefs {*}$block_lefs

# Read the functional constraints for the flow. Both modes hold scan_en constant, and the
# timer computes no slew on a constant net, so design repair would leave the enable's wide
# net unbuffered while sign-off reads its slew. The flow frees it: the shift paths are then
# timed in functional mode too, which only adds hold repair that shift mode needs anyway.
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

# Open the previous stage's database with its timing set-up. Given several corners, each gets
# its own libraries, and repairs see them all.
proc open_stage {name {corners {}}} {
  global build libraries sdc_file platform
  puts "stage: reading $build/$name.odb"
  read_db $build/$name.odb
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach library [corner_libraries $corner] {
        read_liberty -corner [string tolower $corner] $library
      }
    }
  } else {
    foreach library $libraries {
      read_liberty $library
    }
  }

  # Time the built tree from the clock tree stage on, with port budgets that follow it
  set built [expr {[regexp {^(\d+)_} $name -> number] && $number >= 8}]
  if {$built} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl

  # Bar the cells that synthesis bars: flops without a scan twin, latches and the weakest sizes
  set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
}

# Save a stage's database, and a DEF for sign-off and pictures
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "stage: wrote $build/$name.odb"
}

# Switch the session to scan shift mode for its hold repair. The functional constraints are
# dropped on the switch, so a stage calls this after its last functional step.
proc enter_shift_mode {} {
  global base_level
  set_mode shift
  read_sdc constraints/prach_${base_level}_shift.sdc
  set_propagated_clock [all_clocks]
  puts "stage: scan shift mode"
}
