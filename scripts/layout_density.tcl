read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

# OUTLINE
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# CELL DENSITY
# Standard-cell area over each bin of the core, fill, decap, taps and macros left out. The share
# is drawn in five steps of 20%.
set bin [expr { round(5.0 * $dbu) }]
set columns [expr { ([$core dx] + $bin - 1) / $bin }]
set rows [expr { ([$core dy] + $bin - 1) / $bin }]
array set area {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    incr macro_count
    set name [$inst getName]
    set label M
    if { [regexp {g_way\\?\[(\d+)\\?\]\.u_tag_ram} $name -> way] } {
      set label T$way
    } elseif { [regexp {g_way\\?\[(\d+)\\?\]\.u_state_ram} $name -> way] } {
      set label S$way
    } elseif { [regexp {g_link\\?\[(\d+)\\?\]} $name -> way] } {
      set label L$way
    }
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    puts $out "label [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $label"
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]
       || [string match FILLER* [$master getName]] } {
    continue
  }
  set column [expr { ([$box xMin] + [$box xMax]) / 2 - [$core xMin] }]
  set row [expr { ([$box yMin] + [$box yMax]) / 2 - [$core yMin] }]
  set key "[expr { $column / $bin }],[expr { $row / $bin }]"
  if { ![info exists area($key)] } {
    set area($key) 0.0
  }
  set area($key) [expr { $area($key) + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) }]
}
if { $macro_count == 0 } {
  error "layout_density: no macro in $::env(LAYOUT_DB)"
}
foreach key [array names area] {
  lassign [split $key ,] column row
  set x0 [expr { [$core xMin] + $column * $bin }]
  set y0 [expr { [$core yMin] + $row * $bin }]
  set x1 [expr { min($x0 + $bin, [$core xMax]) }]
  set y1 [expr { min($y0 + $bin, [$core yMax]) }]
  set share [expr { $area($key) / (double($x1 - $x0) * ($y1 - $y0)) }]
  set level [expr { min(4, int($share * 5)) }]
  puts $out "density$level $x0 $y0 $x1 $y1"
}

# KEEP-OUT
set keepout_size [expr { round(15.0 * $dbu) }]
puts $out "keepout [expr { [$core xMax] - $keepout_size }] [expr { [$core yMax] - $keepout_size }] [$die xMax] [$die yMax]"

# PINS
# Each interface in its own colour, widened so that a pin shows at README size.
set groups { tr_* training pf_* request reg_* register scan_* scan clk clock rst_n clock }
set reach [expr { round(4.0 * $dbu) }]
set half_pitch [expr { round(0.48 * $dbu) }]
array set extent {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set group other
  foreach { pattern name } $groups {
    if { [string match $pattern [$bterm getName]] } {
      set group $name
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set middle_x [expr { ($x0 + $x1) / 2 }]
      set middle_y [expr { ($y0 + $y1) / 2 }]
      if { $x0 == [$die xMin] || $x1 == [$die xMax] } {
        set y0 [expr { $middle_y - $half_pitch }]
        set y1 [expr { $middle_y + $half_pitch }]
      } else {
        set x0 [expr { $middle_x - $half_pitch }]
        set x1 [expr { $middle_x + $half_pitch }]
      }
      if { $x0 == [$die xMin] } {
        set x1 [expr { $x0 + $reach }]
      } elseif { $x1 == [$die xMax] } {
        set x0 [expr { $x1 - $reach }]
      } elseif { $y0 == [$die yMin] } {
        set y1 [expr { $y0 + $reach }]
      } else {
        set y0 [expr { $y1 - $reach }]
      }
      puts $out "pin_$group $x0 $y0 $x1 $y1"
    }
  }
}
close $out
