# Places the abstract in a small top, as the core's placer reads it, and moves one inverter over
# probe points: check_placement must pass it in the northeast keep-out and outside the outline, and
# refuse it in the block's own area, where it overlaps the block. The kit's technology LEF has its
# OVERLAP layer commented out, so the top reads a run-time copy with that layer restored.
# TOP_LEF names the abstract and TOP_WORK a folder for the run-time files.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "abstract_top_check: $name is not set"
  }
  return $::env($name)
}
set abstract [file normalize [setting TOP_LEF]]
set work [file normalize [setting TOP_WORK]]
if { ![file exists $abstract] } {
  error "abstract_top_check: missing abstract $abstract"
}
file mkdir $work

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

# TECHNOLOGY WITH OVERLAP
set handle [open $tech_lef]
set text [read $handle]
close $handle
set commented "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP"
if { [string first $commented $text] < 0 } {
  error "abstract_top_check: $tech_lef has no commented OVERLAP layer"
}
set handle [open $work/tech_overlap.lef w]
puts -nonewline $handle [string map [list $commented "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"] $text]
close $handle

read_lef $work/tech_overlap.lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster $design]
if { $master eq "NULL" } {
  error "abstract_top_check: $abstract has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set overlap_shapes 0
foreach box [$master getObstructions] {
  if { [[$box getTechLayer] getType] eq "OVERLAP" } {
    incr overlap_shapes
  }
}
puts [format "abstract %s: %.3f x %.3f um, %d OVERLAP shapes" [file tail $abstract] $width $height $overlap_shapes]

# TOP
# The block at the origin and one inverter, in a top 10 um larger than the block each way.
set probe_master INVx1_ASAP7_75t_L
set handle [open $work/top.v w]
puts $handle "module abstract_top (input a, output y);"
puts $handle "  $design u_block ();"
puts $handle "  $probe_master u_probe (.A(a), .Y(y));"
puts $handle "endmodule"
close $handle
foreach lib [lsearch -all -inline $slow_libs *INVBUF_L*] {
  read_liberty $lib
}
read_verilog $work/top.v
link_design abstract_top
set top_width [expr { $width + 10.0 }]
set top_height [expr { $height + 10.0 }]
initialize_floorplan -site $site -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 0 0 $top_width $top_height]
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setLocation 0 0
$instance setOrient R0
$instance setPlacementStatus FIRM
set probe [$block findInst u_probe]

# PROBES
# The keep-out is the core's northeast keepout_size square with the margin up to the die corner.
set keepout_edge [expr { $keepout_size + $core_margin }]
set ko_x [expr { $width - $keepout_edge }]
set ko_y [expr { $height - $keepout_edge }]
puts [format "keep-out (%.3f, %.3f) to (%.3f, %.3f) um" $ko_x $ko_y $width $height]
set probe_width [expr { [[$db findMaster $probe_master] getWidth] / double($dbu) }]
set row_height 0.27
set site_width 0.054
set probes [list \
  clear "outside the outline"              [expr { $width + 3.0 }] [expr { $height + 3.0 }] \
  clear "keep-out, southwest corner"       [expr { $ko_x + 0.2 }] [expr { $ko_y + 0.3 }] \
  clear "keep-out, northeast corner"       [expr { $width - $probe_width - 0.2 }] [expr { $height - 0.6 }] \
  clear "keep-out, northwest corner"       [expr { $ko_x + 0.2 }] [expr { $height - 0.6 }] \
  clear "keep-out, southeast corner"       [expr { $width - $probe_width - 0.2 }] [expr { $ko_y + 0.3 }] \
  clear "keep-out, centre"                 [expr { $ko_x + $keepout_edge / 2 }] [expr { $ko_y + $keepout_edge / 2 }] \
  refused "block, west of the keep-out"    [expr { $ko_x - $probe_width - 0.2 }] [expr { $height - 0.6 }] \
  refused "block, south of the keep-out"   [expr { $width - $probe_width - 0.2 }] [expr { $ko_y - 0.6 }] \
  refused "block, across the keep-out edge" [expr { $ko_x - $probe_width / 2 }] [expr { $ko_y + 3.0 }] \
  refused "block, centre"                  [expr { $width / 2 }] [expr { $height / 2 }] \
  refused "block, southwest corner"        0.2 0.3]
foreach { expected label x y } $probes {
  set x [expr { floor($x / $site_width) * $site_width }]
  set y [expr { floor($y / $row_height) * $row_height }]
  set row_orient R0
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == round($y * $dbu) } {
      set row_orient [$row getOrient]
    }
  }
  $probe setOrient $row_orient
  $probe setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $probe setPlacementStatus PLACED
  set failed [catch { check_placement } message]
  set seen [expr { $failed ? "refused" : "clear" }]
  puts [format "probe %-32s at (%8.3f, %8.3f): %-7s (expected %s)" $label $x $y $seen $expected]
  if { $seen ne $expected } {
    fail [format "probe %s at (%.3f, %.3f) is %s, expected %s" $label $x $y $seen $expected]
  }
}

if { $failures } {
  puts "abstract_top_check: $failures failures for [file tail $abstract]"
  exit 1
}
puts "abstract_top_check: passed ([file tail $abstract])"
