source [file join [file dirname [info script]] settings.tcl]

# One session for each corner: with several loaded, the fast view takes the slow clock-to-output.
# L2PF_VIEW_CORNER names the corner (SS, TT or FF); without it the session writes the abstract,
# the netlist and the constraints.
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set view_corner ""
if { [info exists ::env(L2PF_VIEW_CORNER)] } {
  set view_corner $::env(L2PF_VIEW_CORNER)
}

# ABSTRACT WITH THE KEEP-OUT OPEN
# write_abstract_lef -bloat_occupied_layers obstructs every layer over the whole outline. The top
# places its thermal sensor and process monitor in the northeast keep-out and reaches them on M1 to
# M4, so the abstract leaves the keep-out open on M1 to M4 and on the implant layers, where the
# block has no cell, wire or via. M5 to M9 stay obstructed over the whole outline: the supply
# straps on M5 to M9 cross the keep-out, and signal routes on M5 to M7 may. OVERLAP shapes give the
# L-shaped footprint, written last in OBS, so that a reader whose technology has no OVERLAP layer
# drops only them.
proc write_keepout_abstract { source target } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set width [expr { [$die dx] / double($dbu) }]
  set height [expr { [$die dy] / double($dbu) }]
  set ko_x [expr { ([$core xMax] - round($::keepout_size * $dbu) - [$die xMin]) / double($dbu) }]
  set ko_y [expr { ([$core yMax] - round($::keepout_size * $dbu) - [$die yMin]) / double($dbu) }]
  set whole [format "     RECT  0 0 %.3f %.3f ;" $width $height]
  set open [format "     RECT  0 0 %.3f %.3f ;\n     RECT  0 %.3f %.3f %.3f ;" \
    $width $ko_y $ko_y $ko_x $height]

  set handle [open $source]
  set text [read $handle]
  close $handle
  if { ![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body] } {
    error "views: no OBS section in $source"
  }
  set layers {}
  foreach { -> layer rect } [regexp -all -inline {LAYER (\S+) ;\n\s*RECT\s+([^;]*);} [string range $text {*}$body]] {
    lappend layers $layer
    lassign [regexp -all -inline {\S+} $rect] x0 y0 x1 y1
    if { $x0 != 0 || $y0 != 0 || abs($x1 - $width) > 0.0005 || abs($y1 - $height) > 0.0005 } {
      error "views: the $layer obstruction of $source is not the whole outline"
    }
  }
  set tech [ord::get_db_tech]
  set lines {}
  set opened {}
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    lappend lines "    LAYER $layer ;"
    if { $layer in {M1 M2 M3 M4} || [$tech_layer getType] eq "IMPLANT" } {
      lappend lines $open
      lappend opened $layer
    } elseif { [$tech_layer getType] eq "ROUTING" } {
      lappend lines $whole
    } else {
      error "views: unexpected obstruction layer $layer in $source"
    }
  }
  foreach layer {M1 M2 M3 M4} {
    if { $layer ni $opened } {
      error "views: $source has no $layer obstruction"
    }
  }
  lappend lines "    LAYER OVERLAP ;" $open
  set text [string replace $text {*}$body [join $lines "\n"]]
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  puts [format "views: abstract open over the keep-out (%.3f, %.3f) to (%.3f, %.3f) um on %s" \
    $ko_x $ko_y $width $height [join $opened {, }]]
}

if { $view_corner eq "" } {
  # ABSTRACT AND NETLIST
  # The abstract as write_abstract_lef gives it is kept outside views/ for the bad-input case of
  # the top placement check.
  file mkdir $build_dir/abstract
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/${design}_bloated.lef
  write_keepout_abstract $build_dir/abstract/${design}_bloated.lef $views_dir/$design.lef
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if { [[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v

  # CONSTRAINTS
  read_libraries $slow_libs
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc $root/flow/constraints/${design}_$mode.sdc
    write_sdc -digits 3 $views_dir/${design}_$mode.sdc
  }
  puts "views: wrote $design.lef, $design.v, ${design}_func.sdc and ${design}_shift.sdc"
  exit
}

# LIBERTY AND PARASITICS
if { $view_corner ni {SS TT FF} } {
  error "views: corner $view_corner is not SS, TT or FF"
}
set corner_libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${view_corner}_*.lib]] \
  $lib_dir/fakeregfile_64x64.lib]
read_libraries $corner_libs

# The timing model counts a port's driving cell into its arcs: on a clock port into every arc, on
# a data input into its setup and hold, where the top adds its own driver again. The views are
# written from a copy of the constraints without set_driving_cell.
set sdc_source $root/flow/constraints/${design}_func.sdc
set sdc_text [read [set handle [open $sdc_source]]]
close $handle
set driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]}
set first [string first $driver_line $sdc_text]
if { $first < 0 || $first != [string last $driver_line $sdc_text] } {
  error "views: $sdc_source has not exactly one line '$driver_line'"
}
set sdc_views $views_dir/${design}_func_undriven.sdc
set handle [open $sdc_views w]
puts -nonewline $handle [string map [list $driver_line ""] $sdc_text]
close $handle

file delete -force $views_dir/${design}_$view_corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$view_corner.spef
read_spef $views_dir/${design}_$view_corner.spef
set ::clock_tree_built 1
read_sdc $sdc_views
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views_dir/${design}_$view_corner.lib

# OUTPUT ARCS OF THE LATEST AND THE EARLY MODEL
# write_timing_model gives each output one arc from each clock or input, from the latest path, as
# a table over the load. Read back with the constraints' 5 fF, it adds the output pin's own
# capacitance (the block's net behind the port) to the load and reads up to 14 ps more than the
# flat netlist at SS. Each output table is therefore moved so that, at the output pin's
# capacitance plus the constraints' load, it gives the arrival timed here without derates: the
# latest arrival in the latest model, and the earliest in an early model for min analysis. The
# output's driver sets the table's slope over the load in both. Setup, hold and clock tree arcs are
# kept as written; the hold at each input is already the largest over its registers. The top reads
# the latest model for max analysis and the early model for min analysis (read_liberty -max and
# -min).
if { ![regexp {\nset_load (\S+) \[all_outputs\]\n} $sdc_text -> output_load] } {
  error "views: $sdc_source has no 'set_load LOAD \[all_outputs\]'"
}
unset_timing_derate
proc port_arrival { related port rf min_max } {
  set from [expr { [llength [get_clocks -quiet $related]] ? [get_clocks $related] : [get_ports $related] }]
  foreach extra {{} -unconstrained} {
    set ends [find_timing_paths -from $from -${rf}_to [get_ports $port] -path_delay $min_max \
      -group_path_count 1 -endpoint_path_count 1 {*}$extra]
    if { [llength $ends] } {
      return [expr { [[lindex $ends 0] data_arrival_time] * 1e12 }]
    }
  }
  error "views: no $min_max path from $related to $port ($rf)"
}
# Linear interpolation, and extrapolation beyond the ends, of a table over its index.
proc table_value { index values load } {
  set count [llength $index]
  set i 0
  while { $i < $count - 2 && $load > [lindex $index [expr { $i + 1 }]] } {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { $y0 + ($load - $x0) * ($y1 - $y0) / double($x1 - $x0) }]
}
proc number_list { text } {
  return [lmap value [split $text ,] { string trim $value }]
}
set model_file $views_dir/${design}_$view_corner.lib
set handle [open $model_file]
set lines [split [read $handle] "\n"]
close $handle
set late_lines {}
set early_lines {}
set pin ""
set output 0
set pin_cap ""
set related ""
set kind ""
set table ""
set index {}
set moved 0
set arcs {}
set offsets {}
foreach line $lines {
  set early_line $line
  if { [regexp {^\s*library \((\S+)\) \{} $line -> name] } {
    set early_line [string map [list "($name)" "(${name}_early)"] $line]
  } elseif { [regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin] } {
    set output 0
    set pin_cap ""
    set related ""
    set kind ""
  } elseif { [regexp {^\s*direction : output;} $line] } {
    set output 1
  } elseif { [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> pin_cap] } {
  } elseif { [regexp {^\s*related_pin : "([^"]+)";} $line -> related] } {
  } elseif { [regexp {^\s*timing_type : (\S+);} $line -> kind] } {
  } elseif { [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table] } {
    set index {}
  } elseif { [regexp {^\s*(rise_transition|fall_transition)\(} $line] } {
    set table ""
  } elseif { $output && $table ne "" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> index_text] } {
    set index [number_list $index_text]
  } elseif { $output && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values_text tail] } {
    if { $kind ni {rising_edge combinational} } {
      error "views: output $pin has a $kind arc from $related"
    }
    if { $pin_cap eq "" || [llength $index] < 2 } {
      error "views: the $table table of $pin from $related has no pin capacitance or load index"
    }
    set values [number_list $values_text]
    set rf [expr { $table eq "cell_rise" ? "rise" : "fall" }]
    set load [expr { $pin_cap + $output_load }]
    set written [table_value $index $values $load]
    set late [port_arrival $related $pin $rf max]
    set early [port_arrival $related $pin $rf min]
    if { $early > $late + 0.0005 } {
      error "views: the earliest arrival at $pin from $related ($rf) lies after the latest"
    }
    set line "$head[join [lmap value $values { format %.5f [expr { $value + $late - $written }] }] ,]$tail"
    set early_line "$head[join [lmap value $values { format %.5f [expr { $value + $early - $written }] }] ,]$tail"
    lappend offsets [expr { $late - $written }]
    dict set arcs "$pin $related" 1
    incr moved
    set table ""
  }
  lappend late_lines $line
  lappend early_lines $early_line
}
if { $moved == 0 } {
  error "views: no output table found in $model_file"
}
foreach { file_name text_lines } [list $model_file $late_lines \
    $views_dir/${design}_${view_corner}_early.lib $early_lines] {
  set handle [open $file_name w]
  puts -nonewline $handle [join $text_lines "\n"]
  close $handle
}
puts [format "views: %d output tables of %d arcs set to the arrivals at %s fF plus the pin; latest moved by %.1f to %.1f ps" \
  $moved [dict size $arcs] $output_load [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

foreach view [list ${design}_$view_corner.lib ${design}_${view_corner}_early.lib ${design}_$view_corner.spef] {
  if { ![file exists $views_dir/$view] || [file size $views_dir/$view] == 0 } {
    error "views: $view was not written"
  }
}
puts "views: wrote ${design}_$view_corner.lib, ${design}_${view_corner}_early.lib and ${design}_$view_corner.spef"
