source [file join [file dirname [info script]] settings.tcl]

# NETLIST
read_lefs
read_libraries $slow_libs
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# AREAS
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq $macro_master } {
    lappend macros $inst
  } elseif { [$master isBlock] } {
    error "unexpected block [$master getName] ([$inst getName])"
  } else {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
if { [llength $macros] != 20 } {
  error "expected 20 instances of $macro_master, found [llength $macros]"
}

set macro_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr { [$macro_db getWidth] / double($dbu) }]
set macro_height [expr { [$macro_db getHeight] / double($dbu) }]
set macro_area [expr { [llength $macros] * $macro_width * $macro_height }]

set tap_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr { [$tap_db getWidth] * [$tap_db getHeight] / double($dbu * $dbu) }]
set site_db [$tap_db getSite]
set site_width [expr { [$site_db getWidth] / double($dbu) }]
set row_height [expr { [$site_db getHeight] / double($dbu) }]

# OUTLINE
# Taps are estimated as one every two tap distances in each row plus two endcaps.
set planned [expr { $cell_area * $growth + $macro_area }]
set core_area [expr { $planned / $target_utilization }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set width [expr { sqrt($core_area / $aspect_ratio) }]
  set height [expr { $width * $aspect_ratio }]
  set taps [expr { ($height / $row_height) * ($width / (2.0 * $tap_distance) + 2) }]
  set core_area [expr { ($planned + $taps * $tap_area) / $target_utilization }]
}
set width_floor [expr { $west_band + 4 * $macro_width + 2 * $channel }]
set height_floor [expr { $column_bottom + 5 * $macro_height + 4 * $column_gap + $macro_halo + $keepout_size }]
set width [expr { max($width, $width_floor) }]
set height [expr { max($core_area / $width, $height_floor) }]

set width [expr { ceil($width / $site_width) * $site_width }]
set height [expr { ceil($height / $row_height) * $row_height }]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze from the growth measured then, and the limits hold the die
# to it. A later RTL change is placed inside it and moves only the utilization.
set frozen_width 124.308
set frozen_height 198.990
if { $frozen_width < $width_floor || $frozen_height < $height_floor } {
  error "frozen outline $frozen_width x $frozen_height um is below the column floors"
}
puts [format "floorplan: computed core %.3f x %.3f um, frozen core %.3f x %.3f um" \
  $width $height $frozen_width $frozen_height]
set width $frozen_width
set height $frozen_height

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr { $core_x0 + $width }]
set core_y1 [expr { $core_y0 + $height }]
set die_x1 [expr { $core_x1 + $core_margin }]
set die_y1 [expr { $core_y1 + $core_margin }]

puts [format "floorplan: synthesized cell area %.1f um2, growth %.2f, macros %d x %.2f um2, taps about %.1f um2" \
  $cell_area $growth [llength $macros] [expr { $macro_width * $macro_height }] [expr { $taps * $tap_area }]]
puts [format "floorplan: core %.3f x %.3f um (height:width %.2f), width floor %.2f um, planned utilization %.1f%%" \
  $width $height [expr { $height / $width }] $width_floor \
  [expr { 100.0 * ($planned + $taps * $tap_area) / ($width * $height) }]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CLASSES
set columns [dict create]
set found [dict create]
set failures 0
foreach inst $macros {
  set name [$inst getName]
  if { ![regexp {(tag|state|link)_ram} $name -> kind]
       || ![regexp {g_(?:way|link)\\?\[([0-9]+)\\?\]} $name -> index] } {
    puts "floorplan: cannot classify macro $name"
    incr failures
    continue
  }
  dict lappend found $kind $index
  switch $kind {
    tag   { set column [expr { $index < 4 ? 1 : 2 }]; set position [lindex {0 1 3 4} [expr { $index % 4 }]] }
    state { set column [expr { $index < 4 ? 3 : 4 }]; set position [lindex {0 1 3 4} [expr { $index % 4 }]] }
    link  { set column [expr { $index + 1 }]; set position 2 }
  }
  dict set columns $column $position $inst
}
foreach {kind count} {tag 8 state 8 link 4} {
  set indexes {}
  if { [dict exists $found $kind] } {
    set indexes [lsort -integer -unique [dict get $found $kind]]
  }
  set expected {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend expected $i
  }
  puts "floorplan: $kind macros [llength $indexes] ($indexes)"
  if { $indexes ne $expected || [llength [dict get $found $kind]] != $count } {
    incr failures
  }
}
if { $failures } {
  error "macro classification does not give 8 tag, 8 state and 4 link macros"
}

# MACRO PLACEMENT
# Macro y lies on a common multiple of the row height and the M4 pitch, so every fakeregfile pin
# sits on an M4 track and the macro edges on row boundaries.
set m4_pitch [expr { [[$tech findLayer M4] getPitch] / double($dbu) }]
set row_units [expr { round($row_height * $dbu) }]
set m4_units [expr { round($m4_pitch * $dbu) }]
set a $row_units
set b $m4_units
while { $b } {
  set t [expr { $a % $b }]
  set a $b
  set b $t
}
set y_step [expr { $row_units * $m4_units / $a / double($dbu) }]
set column_pitch [expr { ceil(($macro_height + $column_gap) / $y_step) * $y_step }]
set column_y0 [expr { $core_y0 + round($column_bottom / $y_step) * $y_step }]

proc snap_down { x origin step } {
  return [expr { $origin + floor(($x - $origin) / $step + 1e-6) * $step }]
}
# C4 ends less than one site short of the east core edge, so no row lies beside it.
set x4 [snap_down [expr { $core_x1 - $macro_width }] $core_x0 $site_width]
set x3 [snap_down [expr { $x4 - $channel - $macro_width }] $core_x0 $site_width]
set x2 [snap_down [expr { $x3 - $macro_width }] $core_x0 $site_width]
set x1 [snap_down [expr { $x2 - $channel - $macro_width }] $core_x0 $site_width]
set column_x [dict create 1 $x1 2 $x2 3 $x3 4 $x4]
set column_orient [dict create 1 MY 2 R0 3 MY 4 R0]
puts [format "floorplan: west band %.2f um, channels %.2f and %.2f um, columns from y %.2f to %.2f um" \
  [expr { $x1 - $core_x0 }] [expr { $x2 - $x1 - $macro_width }] [expr { $x4 - $x3 - $macro_width }] \
  [expr { $column_y0 - $core_y0 }] [expr { $column_y0 - $core_y0 + 4 * $column_pitch + $macro_height }]]

foreach column {1 2 3 4} {
  foreach position {0 1 2 3 4} {
    set inst [dict get $columns $column $position]
    set x [dict get $column_x $column]
    set y [expr { $column_y0 + $position * $column_pitch }]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $column_orient $column] -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: C%d %-4s %s at (%.3f, %.3f)" $column [$inst getOrient] [$inst getName] $x $y]
  }
}

# NORTHEAST KEEP-OUT
# It covers the core corner and the margin up to the die corner.
set keepout [list [expr { round(($core_x1 - $keepout_size) * $dbu) }] [expr { round(($core_y1 - $keepout_size) * $dbu) }] \
  [expr { round($die_x1 * $dbu) }] [expr { round($die_y1 * $dbu) }]]
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1

# Rows are shortened before taps and the grid, so no tap, endcap or follow-pin rail reaches it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $ko_y0 || [$box xMax] <= $ko_x0 } {
    continue
  }
  set row_site [$row getSite]
  set sites [expr { ($ko_x0 - [$box xMin]) / [$row_site getWidth] }]
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient $direction $sites $spacing
}
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins { names layer side from to } {
  set count [llength $names]
  if { $count == 0 } {
    error "no ports to place on the $side edge"
  }
  set step [expr { $count > 1 ? ($to - $from) / double($count - 1) : 0.0 }]
  set position $from
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      north { set location [list $position $::die_y1] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

set middle [expr { ($core_y0 + $core_y1) / 2.0 }]
set pin_pitch 0.96

place_edge_pins {clk rst_n} $pin_layer_horizontal west $middle [expr { $middle - $pin_pitch }]

set training [concat {tr_valid tr_ready tr_type} [port_names tr_addr*]]
set training_start [expr { $middle + 2 * $pin_pitch }]
place_edge_pins $training $pin_layer_horizontal west \
  $training_start [expr { $training_start + ([llength $training] - 1) * $pin_pitch }]

set request [concat {pf_req_valid pf_credit} [port_names pf_req_hint*] [port_names pf_req_addr*]]
set request_start [expr { $middle - 3 * $pin_pitch }]
place_edge_pins $request $pin_layer_horizontal west \
  $request_start [expr { $request_start - ([llength $request] - 1) * $pin_pitch }]

set register [concat {reg_clk reg_rst_n reg_req reg_write reg_ack} \
  [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_rdata*]]
set register_start [expr { $core_x0 + 8.0 }]
place_edge_pins $register $pin_layer_vertical north \
  $register_start [expr { $register_start + ([llength $register] - 1) * $pin_pitch }]
if { $register_start + [llength $register] * $pin_pitch > $ko_x0 / double($dbu) } {
  error "north pins reach the keep-out"
}

set scan {}
foreach input [port_names scan_in*] output [port_names scan_out*] {
  lappend scan $input $output
}
set scan [linsert $scan [expr { [llength $scan] / 2 }] scan_en]
place_edge_pins $scan $pin_layer_vertical south [expr { $core_x0 + 4.0 }] [expr { $core_x1 - 4.0 }]

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  error "ports without a planned side: $unplaced"
}

report_design_area
write_db $build_dir/2_1_floorplan.odb
