set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

# threshold flavours
# LVT and RVT are free, and SLVT stays out until a path needs it, since it is capped at 32% of cells
set flavours {R L}

# liberty by corner
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set corner_libs {}
foreach corner {SS FF TT} {
  set libs {}
  foreach flavour $flavours {
    foreach {group date} $lib_groups {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  dict set corner_libs $corner $libs
}
set libs_slow [dict get $corner_libs SS]
set libs_fast [dict get $corner_libs FF]

# lef
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $flavours { string cat $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# memories of the top
set macro_names {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# cells kept out
# every flop needs a scan twin, so DFFHQx4, the falling-edge flops, the flops with asynchronous
# controls and the latches stay out; scan flops come in later by script only
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* SDF*_ASAP7*
}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement and routing
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set signal_layers M2-M6
set clock_layers M4-M6
set supply_layer M6

# kit views
proc read_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

proc read_libraries {} {
  global libs_slow libs_fast
  define_corners slow fast
  foreach lib $libs_slow {
    read_liberty -corner slow $lib
  }
  foreach lib $libs_fast {
    read_liberty -corner fast $lib
  }
}

# constraints
# a pattern in the constraints that finds nothing is only a warning to the timer, so each pattern of a
# query is tried alone here, and one that finds nothing stops the run
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc read_constraints {file} {
  global queries
  set ::unmatched {}
  foreach query $queries {
    rename $query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          set patterns [concat $patterns $word]
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {![llength [::unchecked_QUERY {*}$options -quiet $pattern]]} {
            lappend ::unmatched "QUERY $pattern"
          }
        }
      }
      ::unchecked_QUERY {*}$args
    }]
  }
  set failed [catch { read_sdc $file } message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched]} {
    error "$file: constraints that match nothing: [join $::unmatched {; }]"
  }
}

# flow checks
# a run stops at a hole in the constraints, an illegal placement or a supply that is not joined, so that
# none of these reaches a later stage
proc check_flow_rules {stage {placed 1}} {
  set faults {}

  with_output_to_variable report { check_setup -verbose }
  set gaps [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $report]
  if {[llength $gaps]} {
    lappend faults "constraints: [join $gaps {; }]"
  }

  if {$placed && [catch { check_placement -verbose } message]} {
    lappend faults "placement: $message"
  }

  set grid_options [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net {*}$grid_options } message]} {
      lappend faults "supply $net: $message"
    }
  }

  if {[llength $faults]} {
    error "$stage: [join $faults "\n"]"
  }
  puts "$stage: constraints, placement and supplies checked"
}
