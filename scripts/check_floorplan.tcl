set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/l2pf/3_place.odb
if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" } {
  set database [file normalize $::env(CHECK_DB)]
}
if { ![file exists $database] } {
  error "check_floorplan: missing database $database"
}
read_db $database

# TARGETS
# Utilization counts cells, taps and macros over the core. The outline is sized for 52% after the
# clock tree and hold repair, so a placed database lies lower; above 58% the outline is too small.
set utilization_band {0.40 0.58}
set aspect_band {1.4 1.8}
set keepout_size 15.0
set keepout_layers {M1 M2 M3 M4}
set top_signal_layer M7
set macro_count 20
set macro_orients {R0 MY}
set pin_sides {
  clk      west   rst_n    west
  tr_*     west   pf_*     west
  reg_*    north  scan_*   south
}

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}
proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

# UTILIZATION
# Fill is left out, so a routed and filled database is measured like a placed one.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set used [expr { $used + [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr { $used / ([$core dx] * double([$core dy])) }]
set aspect [expr { [$core dy] / double([$core dx]) }]
puts [format "utilization %.1f%% (band %.0f to %.0f%%), core %s x %s um, height:width %.2f" \
  [expr { 100 * $utilization }] [expr { 100 * [lindex $utilization_band 0] }] \
  [expr { 100 * [lindex $utilization_band 1] }] [um [$core dx]] [um [$core dy]] $aspect]
if { $utilization < [lindex $utilization_band 0] || $utilization > [lindex $utilization_band 1] } {
  fail "utilization [format %.1f%% [expr { 100 * $utilization }]] outside the band"
}
if { $aspect < [lindex $aspect_band 0] || $aspect > [lindex $aspect_band 1] } {
  fail "core height:width [format %.2f $aspect] outside $aspect_band"
}

# MACROS
if { [llength $macros] != $macro_count } {
  fail "[llength $macros] macros, expected $macro_count"
}
foreach inst $macros {
  if { [$inst getOrient] ni $macro_orients } {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    fail "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro [$inst getName] is not inside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set box [$second getBBox]
    if { [overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# KEEP-OUT
# The keep-out is the core's northeast 15 x 15 um, with the margin up to the die corner.
set ko_x0 [expr { [$core xMax] - round($keepout_size * $dbu) }]
set ko_y0 [expr { [$core yMax] - round($keepout_size * $dbu) }]
set ko_x1 [$die xMax]
set ko_y1 [$die yMax]
set keepout [list $ko_x0 $ko_y0 $ko_x1 $ko_y1]
puts "keep-out ([um $ko_x0], [um $ko_y0]) to ([um $ko_x1], [um $ko_y1]) um"

foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] {*}$keepout] } {
    fail "instance [$inst getName] ([[$inst getMaster] getName]) in the keep-out"
  }
}
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] {*}$keepout] } {
    fail "row [$row getName] in the keep-out"
  }
}

# A via counts when one of its metal layers is a keep-out layer. Wires above the keep-out layers
# are counted by layer for the abstract's obstructions there.
set above_keepout {}
proc via_in_layers { via layers } {
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    if { [$layer getName] in $layers } {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![overlaps $sbox {*}$keepout] } {
        continue
      }
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [via_in_layers $via $keepout_layers] } {
          fail "via of net [$net getName] in the keep-out at ([um [$sbox xMin]], [um [$sbox yMin]])"
        }
      } elseif { [[$sbox getTechLayer] getName] in $keepout_layers } {
        fail "[[$sbox getTechLayer] getName] wire of net [$net getName] in the keep-out"
      } else {
        dict incr above_keepout "[[$sbox getTechLayer] getName] supply"
      }
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [odb::dbWirePathShape_shape_get $shape]
      if { ![overlaps $box {*}$keepout] } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getVia]
        }
        set inside [via_in_layers $via $keepout_layers]
      } else {
        set inside [expr { [[$box getTechLayer] getName] in $keepout_layers }]
        if { !$inside } {
          dict incr above_keepout "[[$box getTechLayer] getName] signal"
        }
      }
      if { $inside } {
        fail "wire or via of net [$net getName] in the keep-out at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
set counts {}
foreach key [lsort -dictionary [dict keys $above_keepout]] {
  lappend counts "$key [dict get $above_keepout $key]"
}
puts "wire shapes over the keep-out above M4: [expr { [llength $counts] ? [join $counts {, }] : {none} }]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [overlaps $box {*}$keepout] && [[$box getTechLayer] getName] in $keepout_layers } {
        fail "pin [$bterm getName] in the keep-out"
      }
    }
  }
}

# The keep-out must also stay closed to later placement and routing.
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMin] <= $ko_x0 && [$box yMin] <= $ko_y0
       && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  fail "no placement blockage covers the keep-out"
}
foreach layer $keepout_layers {
  set routing_blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $ko_x0 && [$box yMin] <= $ko_y0
         && [$box xMax] >= $ko_x1 && [$box yMax] >= $ko_y1 } {
      set routing_blocked 1
    }
  }
  if { !$routing_blocked } {
    fail "no $layer routing blockage covers the keep-out"
  }
}

# PINS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set third [expr { [$die dy] / 6 }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern planned} $pin_sides {
    if { [string match $pattern $name] } {
      set side $planned
      break
    }
  }
  if { $side eq "" } {
    fail "port $name has no planned side"
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } {
        fail "port $name on [$layer getName], above $top_signal_layer"
      }
      set at(west) [expr { [$box xMin] == [$die xMin] }]
      set at(east) [expr { [$box xMax] == [$die xMax] }]
      set at(south) [expr { [$box yMin] == [$die yMin] }]
      set at(north) [expr { [$box yMax] == [$die yMax] }]
      if { !$at($side) } {
        fail "port $name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side edge"
      }
      if { $name in {clk rst_n} && abs(([$box yMin] + [$box yMax]) / 2 - $middle) > $third } {
        fail "port $name is not at mid-height"
      }
    }
  }
}

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
if { $max_layer <= 0 || $max_layer > $top_level } {
  fail "signal routing layer limit is $max_layer, expected at most $top_signal_layer (level $top_level)"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [odb::dbWirePathShape_shape_get $shape]
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level } {
        fail "net [$net getName] routed on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# SCAN
# Every flop is a scan flop whose SE comes from scan_en through buffers only.
proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return {}
}
proc source_through_buffers { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { [lindex $driver 0] ne "pin" } {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return {}
    }
  }
}

set scan_flops 0
set stitched 0
set plain_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF} $master_name] } {
    lappend plain_flops "[$inst getName] ($master_name)"
    continue
  }
  if { ![regexp {^SDF} $master_name] } {
    continue
  }
  incr scan_flops
  set se_net [[$inst findITerm SE] getNet]
  if { $se_net eq "NULL" || [source_through_buffers $se_net] ne {port scan_en} } {
    lappend loose_enables [$inst getName]
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    incr stitched
  }
}
if { [llength $plain_flops] } {
  fail "[llength $plain_flops] flops are not scan flops, such as [lrange $plain_flops 0 4]"
}
if { [llength $loose_enables] } {
  fail "[llength $loose_enables] scan flops have SE not driven from scan_en, such as [lrange $loose_enables 0 4]"
}
puts "scan flops $scan_flops, with SI connected $stitched"
if { $scan_flops == 0 } {
  fail "no scan flops"
}
if { $stitched == 0 } {
  puts "scan chains are not stitched yet"
} elseif { $stitched != $scan_flops } {
  fail "[expr { $scan_flops - $stitched }] scan flops have an open SI"
}

# Area of the regions (lists of x0 y0 x1 y1) that no shape covers, by the grid of all their edges.
proc uncovered_area { shapes regions } {
  set xs {}
  set ys {}
  foreach box [concat $shapes $regions] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr { $i + 1 }]]
    set cx [expr { ($xa + $xb) / 2.0 }]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr { $j + 1 }]]
      set cy [expr { ($ya + $yb) / 2.0 }]
      set inside 0
      foreach box $regions {
        lassign $box x0 y0 x1 y1
        if { $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        continue
      }
      set covered 0
      foreach box $shapes {
        lassign $box x0 y0 x1 y1
        if { $cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        set area [expr { $area + ($xb - $xa) * ($yb - $ya) }]
      }
    }
  }
  return $area
}

# LEF ABSTRACT
# With CHECK_LEF the hand-off abstract is held to the same rules as the database: its size, the
# side and layer of every signal pin, the keep-out open and the block's own area closed on M1 to M4,
# M5 to M9 closed, the OVERLAP footprint, and the supply pins on M9.
set pin_layers { west M4 east M4 north M5 south M5 }
set supply_layer M9
if { [info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne "" } {
  set lef_file [file normalize $::env(CHECK_LEF)]
  if { ![file exists $lef_file] } {
    fail "missing abstract $lef_file"
  } else {
    set handle [open $lef_file]
    set lef_lines [split [read $handle] "\n"]
    close $handle

    # Use and shapes of every pin and the obstructions, by layer, in um from the abstract's origin.
    set lef_size {}
    set lef_pins {}
    set pin_shapes {}
    set lef_obstructions {}
    set section ""
    set in_port 0
    set layer ""
    set line_number 0
    foreach line $lef_lines {
      incr line_number
      set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
      switch -- [lindex $words 0] {
        MACRO { set section macro }
        SIZE { set lef_size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
          set section pin
          set pin_name [lindex $words 1]
          dict set lef_pins $pin_name SIGNAL
          dict set pin_shapes $pin_name {}
        }
        USE {
          if { $section eq "pin" } {
            dict set lef_pins $pin_name [lindex $words 1]
          }
        }
        OBS { set section obs }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if { [llength $words] != 5 } {
            fail "abstract line $line_number is not a rectangle: [string trim $line]"
            continue
          }
          set shape [concat $layer [lrange $words 1 4]]
          if { $section eq "pin" } {
            dict lappend pin_shapes $pin_name $shape
          } elseif { $section eq "obs" } {
            lappend lef_obstructions $shape
          } else {
            fail "abstract line $line_number has a rectangle outside a pin or OBS"
          }
        }
        PORT { set in_port 1 }
        END {
          if { [lindex $words 1] eq "" } {
            if { $in_port } {
              set in_port 0
            } elseif { $section eq "obs" } {
              set section macro
            }
          } elseif { $section eq "pin" && [lindex $words 1] eq $pin_name } {
            set section macro
          }
        }
        DIRECTION - SHAPE - CLASS - FOREIGN - ORIGIN - SYMMETRY - SITE - VERSION - BUSBITCHARS - DIVIDERCHAR
          - UNITS - DATABASE - ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA {}
        default {
          if { [llength $words] } {
            fail "abstract line $line_number is not understood: [string trim $line]"
          }
        }
      }
    }

    set width [expr { [$die dx] / double($dbu) }]
    set height [expr { [$die dy] / double($dbu) }]
    puts [format "abstract %s: %s x %s um, %d pins, %d obstruction shapes" [file tail $lef_file] \
      [lindex $lef_size 0] [lindex $lef_size 1] [dict size $lef_pins] [llength $lef_obstructions]]
    if { [llength $lef_size] != 2 || abs([lindex $lef_size 0] - $width) > 0.001 || abs([lindex $lef_size 1] - $height) > 0.001 } {
      fail "abstract size $lef_size is not the die's [format {%.3f %.3f} $width $height]"
    }

    # Signal pins: one per port of the database, on its planned side and layer.
    set lef_ko_x0 [expr { ($ko_x0 - [$die xMin]) / double($dbu) }]
    set lef_ko_y0 [expr { ($ko_y0 - [$die yMin]) / double($dbu) }]
    set signal_ports 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      incr signal_ports
      if { ![dict exists $lef_pins $name] } {
        fail "port $name has no pin in the abstract"
      }
    }
    foreach name [dict keys $lef_pins] {
      set use [dict get $lef_pins $name]
      set shapes [dict get $pin_shapes $name]
      if { [llength $shapes] == 0 } {
        fail "abstract pin $name has no shape"
        continue
      }
      if { $use in {POWER GROUND} } {
        foreach shape $shapes {
          if { [lindex $shape 0] ne $supply_layer } {
            fail "supply pin $name has a shape on [lindex $shape 0], not $supply_layer"
          }
        }
        continue
      }
      set side ""
      foreach { pattern planned } $pin_sides {
        if { [string match $pattern $name] } {
          set side $planned
          break
        }
      }
      if { $side eq "" } {
        fail "abstract pin $name has no planned side"
        continue
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set on(west) [expr { abs($x0) < 0.001 }]
        set on(east) [expr { abs($x1 - $width) < 0.001 }]
        set on(south) [expr { abs($y0) < 0.001 }]
        set on(north) [expr { abs($y1 - $height) < 0.001 }]
        if { !$on($side) } {
          fail "abstract pin $name at ($x0, $y0) is not on the $side edge"
        }
        if { $layer ne [dict get $pin_layers $side] } {
          fail "abstract pin $name is on $layer, not [dict get $pin_layers $side]"
        }
        if { $x1 > $lef_ko_x0 && $y1 > $lef_ko_y0 } {
          fail "abstract pin $name lies in the keep-out"
        }
      }
    }
    foreach use {POWER GROUND} {
      set found 0
      dict for { name pin_use } $lef_pins {
        if { $pin_use eq $use } {
          incr found
        }
      }
      if { !$found } {
        fail "the abstract has no $use pin"
      }
    }

    # The keep-out is open to the top on M1 to M4 and on the implant layers, and the block's own
    # area, the outline without the keep-out, is closed on them. M5 to M9 are closed over the whole
    # outline. The OVERLAP shapes are the block's own area, so that the top's placer sees the
    # L-shaped footprint.
    set tolerance 0.001
    set own_area [list [list 0 0 $width $lef_ko_y0] [list 0 $lef_ko_y0 $lef_ko_x0 $height]]
    set outline [list [list 0 0 $width $height]]
    set open_layers [concat $keepout_layers OVERLAP]
    set closed_layers {M5 M6 M7 M8 M9}
    foreach shape $lef_obstructions {
      set layer [lindex $shape 0]
      set tech_layer [$tech findLayer $layer]
      if { $layer ni $open_layers && $layer ni $closed_layers
           && ($tech_layer eq "NULL" || [$tech_layer getType] ne "IMPLANT") } {
        fail "abstract obstruction on $layer, which is neither a routing nor an implant layer of the plan"
      }
    }
    set implant_layers {}
    foreach shape $lef_obstructions {
      set tech_layer [$tech findLayer [lindex $shape 0]]
      if { $tech_layer ne "NULL" && [$tech_layer getType] eq "IMPLANT" } {
        lappend implant_layers [lindex $shape 0]
      }
    }
    set implant_layers [lsort -unique $implant_layers]
    foreach layer [concat $open_layers $implant_layers $closed_layers] {
      set shapes {}
      foreach shape $lef_obstructions {
        if { [lindex $shape 0] eq $layer } {
          lappend shapes [lrange $shape 1 4]
        }
      }
      if { [llength $shapes] == 0 } {
        fail "the abstract has no $layer obstruction"
        continue
      }
      set closed [expr { $layer in $closed_layers }]
      set region [expr { $closed ? $outline : $own_area }]
      set open [uncovered_area $shapes $region]
      if { $open > $tolerance * $tolerance } {
        fail [format "abstract leaves %.3f um2 of the block's %s open on %s" $open \
          [expr { $closed ? "outline" : "own area" }] $layer]
      }
      if { !$closed } {
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if { $x1 > $lef_ko_x0 + $tolerance && $y1 > $lef_ko_y0 + $tolerance
               && $x0 < $width - $tolerance && $y0 < $height - $tolerance } {
            fail "abstract obstructs $layer in the keep-out: $x0 $y0 $x1 $y1"
          }
        }
      }
    }
    puts [format "abstract: keep-out (%.3f, %.3f) to (%.3f, %.3f) um; judged open there: %s; judged closed over the outline: %s" \
      $lef_ko_x0 $lef_ko_y0 $width $height [join [concat $open_layers $implant_layers] {, }] \
      [join $closed_layers {, }]]
    puts "abstract: $signal_ports signal ports of the database checked against [dict size $lef_pins] pins"
  }
}

if { $failures } {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: passed ($database)"
