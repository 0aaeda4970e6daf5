source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/3_place.odb
# The placed netlist goes to the cell report at sign-off.
write_verilog $build_dir/3_place.v
read_corner_libraries
set sdc_file $root/flow/constraints/l2pf_func.sdc
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, almost three times what M5 has.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# Macro clock pins leave the clock net here, so the tree builder gives the macros no tree of their
# own. They join the register tree below.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $macro_master } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { [[$iterm getNet] getName] ne "clk" } {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# CLOCK TREE
# The tree has no non-default rules, since repair_timing after a tree with them can stop with
# ODB-0445 on this platform. Dummy loads are left out because, with two corners loaded, the tree
# builder takes an inverter of the fast corner's libraries for them and stops with CTS-0118.
# Clusters of up to 30 sinks within 80 um cut the register tree's spread at the flops from 69 to
# 55 ps against the default clusters; the diameter is now 50 um for the clock-pin slew.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -apply_ndr none

# GATED BRANCHES
# The tree builder gives each clock gate a subtree of four buffer levels for about a hundred
# registers, so a gate's clock pin sits about 120 ps ahead of its registers and the enable paths
# into the gates fail by that much. Each subtree is replaced by two levels: a strong buffer beside
# the gate, then leaf buffers that each drive a cluster of nearby registers. The gates stay ICGx1,
# the cell that the scan simulation models, which is too weak to drive the leaves itself.
proc tree_parts { net buffers_name sinks_name } {
  upvar $buffers_name buffers
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      lappend buffers $inst
      tree_parts [[$inst findITerm Y] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}

# Halves a list of register clock pins along the longer side until each part holds few enough.
proc cluster_pins { pins limit } {
  if { [llength $pins] <= $limit } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $index] $pin]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [cluster_pins [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [cluster_pins [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set gate_leaf_master [[ord::get_db] findMaster $gate_leaf_buffer]
set gate_driver_master [[ord::get_db] findMaster $gate_driver_buffer]
set gate_count 0
set gate_leaves 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  tree_parts $gated buffers sinks
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    if { $net ne "NULL" } {
      odb::dbNet_destroy $net
    }
  }
  foreach pin $sinks {
    $pin disconnect
  }
  # The gate drives one strong buffer beside it, which drives the leaves.
  set driver [odb::dbInst_create $block $gate_driver_master clkbuf_gate_$gate_count]
  set trunk [odb::dbNet_create $block clknet_gate_$gate_count]
  $trunk setSigType CLOCK
  [$driver findITerm A] connect $gated
  [$driver findITerm Y] connect $trunk
  $driver setLocation {*}[$gate getLocation]
  $driver setPlacementStatus PLACED
  foreach cluster [cluster_pins $sinks $gate_cluster_size] {
    set x 0
    set y 0
    foreach pin $cluster {
      lassign [[$pin getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set leaf [odb::dbInst_create $block $gate_leaf_master clkbuf_gate_${gate_count}_$gate_leaves]
    set net [odb::dbNet_create $block clknet_gate_${gate_count}_$gate_leaves]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $net
    foreach pin $cluster {
      $pin connect $net
    }
    $leaf setLocation [expr { $x / [llength $cluster] }] [expr { $y / [llength $cluster] }]
    $leaf setPlacementStatus PLACED
    incr gate_leaves
  }
  incr gate_count
}
puts "cts: $gate_count gated branches rebuilt with $gate_leaves leaf buffers"

# MACRO CLOCKS
# Each macro gets a buffer driven from the net one level above its nearest ungated leaf buffer.
# A macro's clock-to-output starts the tag and state compare, so the macros are clocked about a
# buffer ahead of the flops around them; the useful skew below delays the macros whose inputs
# need it. The two pins load 50 fF, twice a leaf's load, so the buffer is a size larger than the
# leaves.
set macro_clock_buffer BUFx12_ASAP7_75t_L
proc ungated { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|CKINV|INV)} [$master getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    set net [[$inst findITerm CLK] getNet]
    dict set leaf_nets [$net getName] $net
  }
}
set leaves {}
foreach net [dict values $leaf_nets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [ungated [[[$driver getInst] findITerm A] getNet]] } {
    lappend leaves [$driver getInst]
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"
if { ![llength $leaves] } {
  error "no ungated leaf buffer to hang the macros on"
}

set dbu [$block getDbUnitsPerMicron]
set hung 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $macro_master } {
    continue
  }
  set rclk [$inst findITerm rclk]
  set pin_box [$rclk getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set upper [$parent getFirstOutput]
  if { $upper ne "NULL" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]] } {
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$hung]
  set net [odb::dbNet_create $block clknet_macro_$hung]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $rclk connect $net
  [$inst findITerm wclk] connect $net
  # Just outside the macro's pin edge; detailed placement legalizes it.
  set box [$inst getBBox]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [$box xMin] - round(3.0 * $dbu) }]
  } else {
    set x [expr { [$box xMax] + round(1.0 * $dbu) }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, leaf %.1f um away" [$inst getName] [$parent getName] \
    [expr { $best_distance / double($dbu) }]]
  incr hung
}
global_connect
estimate_parasitics -placement
repair_clock_nets

# LEAF DRIVE
# A BUFx8 leaf of 30 registers over a cluster of about 25 by 27 um read 58 ps of clock-pin slew
# here at SS and 74 ps when routed, and its pins broke the 60 ps limit at TT (61.2 ps on the
# build of runs/signoff-4.rst); on that build the routed slew of the worst leaves ran up to 16 ps
# above this estimate. Leaves whose estimate exceeds leaf_slew_limit get the BUFx12 footprint.
# Where the wire to the far registers sets the slew, a stronger driver does not help: leaves
# estimated at 65 to 68 ps still read 63.9 and 65.2 ps at TT when upsized (runs/closure-2.rst).
# A leaf estimated above leaf_split_limit is split along its longer side into two BUFx8 leaves,
# each at the centre of its registers and both driven from the parent net.
set leaf_split_limit 60.0
estimate_parasitics -placement
proc worst_sink_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}
set leaf_upsized 0
set split_leaves {}
set leaf_strong [[ord::get_db] findMaster $leaf_strong_buffer]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $leaf_weak_buffer } {
    continue
  }
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
      if { [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
        incr registers
      }
    }
  }
  set worst [worst_sink_slew $net]
  if { $registers >= 2 && $worst > $leaf_split_limit } {
    lappend split_leaves [list $net [$driver getInst] $sinks $worst]
  } elseif { $registers && $worst > $leaf_slew_limit } {
    puts [format "cts: %s drives %d registers at %.1f ps of slew, now %s" [$net getName] $registers \
      $worst $leaf_strong_buffer]
    [$driver getInst] swapMaster $leaf_strong
    incr leaf_upsized
  }
}
puts "cts: $leaf_upsized leaf buffers upsized"

set leaf_weak [[ord::get_db] findMaster $leaf_weak_buffer]
set leaf_splits 0
set split_report {}
foreach entry $split_leaves {
  lassign $entry net buffer sinks before
  set parent [[$buffer findITerm A] getNet]
  lassign [cluster_pins $sinks [expr { ([llength $sinks] + 1) / 2 }]] kept moved
  set extra [odb::dbInst_create $block $leaf_weak clkbuf_split_$leaf_splits]
  set extra_net [odb::dbNet_create $block clknet_split_$leaf_splits]
  $extra_net setSigType CLOCK
  [$extra findITerm A] connect $parent
  [$extra findITerm Y] connect $extra_net
  foreach pin $moved {
    $pin disconnect
    $pin connect $extra_net
  }
  foreach inst [list $buffer $extra] part [list $kept $moved] {
    set x 0
    set y 0
    foreach pin $part {
      lassign [[$pin getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    $inst setLocation [expr { $x / [llength $part] }] [expr { $y / [llength $part] }]
    $inst setPlacementStatus PLACED
  }
  lappend split_report [list [$net getName] [llength $kept] [llength $moved] $before $extra_net]
  incr leaf_splits
}
estimate_parasitics -placement
foreach row $split_report {
  lassign $row name kept moved before extra_net
  puts [format "cts: %s split into %d and %d pins, slew %.1f ps before, %.1f and %.1f ps after" $name \
    $kept $moved $before [worst_sink_slew [$block findNet $name]] [worst_sink_slew $extra_net]]
}
puts "cts: $leaf_splits leaves split"
detailed_placement
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

# PROPAGATED CLOCKS
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
report_clock_latency -digits 1 > $report_dir/4_cts_latency_before_repair.rpt

# GATED BRANCH BALANCE
# With one buffer level below them, the gated registers arrive early. Each gate's clock pin is
# delayed by small buffers until its registers' mean arrival meets that of the ungated registers.
proc mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    if { [string is double -strict $arrival] } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr { $total / $count }]
}

set ungated_pins {}
foreach leaf $leaves {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend ungated_pins $iterm
    }
  }
}
set ungated_mean [mean_arrival $ungated_pins]
set balance_buffers 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set buffers {}
  set sinks {}
  tree_parts [[$gate findITerm GCLK] getNet] buffers sinks
  set count [expr { int(round(($ungated_mean - [mean_arrival $sinks]) / $skew_step)) }]
  set pin [get_pins [$gate getName]/CLK]
  lassign [$gate getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $skew_buffer -net [get_nets [[[$gate findITerm CLK] getNet] getName]] \
      -load_pins $pin -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkgate_delay_$balance_buffers -net_name clkgate_delay_net_$balance_buffers
    incr balance_buffers
  }
}
estimate_parasitics -placement
puts [format "cts: ungated registers' mean arrival %.1f ps, %d buffers ahead of the gates" $ungated_mean $balance_buffers]
report_corner_slack $report_dir/4_cts_slack_balanced.rpt
puts [exec cat $report_dir/4_cts_slack_balanced.rpt]
report_corner_slack $report_dir/4_cts_slack_tree.rpt
puts [exec cat $report_dir/4_cts_slack_tree.rpt]

# USEFUL SKEW
# After the tree, most failing endpoints lose their slack to skew that sizing cannot recover: the
# clock gates sit about 120 ps ahead of their registers (gate and gated subtree), and the table's
# set flops capture macro reads early. Each group of sinks that shares a clock net (a leaf net, a
# macro's net, or a clock gate with everything below it) is delayed by a chain of small buffers
# where the paths entering it fail and the paths leaving it have room. Paths inside a group keep
# their slack. Registers on port paths stay where the tree put them, since the port budgets count
# from the mean arrival.
proc is_sequential { inst } {
  return [expr { [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] }]
}

set port_registers [dict create]
set seen [dict create]
set work {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] in {clk reg_clk rst_n reg_rst_n scan_en} || [$bterm getNet] eq "NULL"
       || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lappend work [list [$bterm getNet] [$bterm getIoType]]
}
while { [llength $work] } {
  lassign [lindex $work end] net direction
  set work [lrange $work 0 end-1]
  if { [dict exists $seen [$net getId]$direction] } {
    continue
  }
  dict set seen [$net getId]$direction 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] != ($direction eq "OUTPUT") } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_sequential $inst] } {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      if { [$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { [$other isOutputSignal] == ($direction eq "INPUT") } {
        lappend work [list [$other getNet] $direction]
      }
    }
  }
}
puts "cts: [dict size $port_registers] registers and gates on port paths"

proc pin_slack { pin } {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] } {
    return 1e9
  }
  return $slack
}

# Worst slack of the paths that enter (capture) and leave (launch) a group. Pin slacks give both
# at once; only where the group's own paths may hide the answer are the paths searched, keeping
# those that cross the group's edge.
proc group_slacks { insts } {
  set capture 1e9
  set launch 1e9
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK GCLK rclk wclk} } {
        continue
      }
      set slack [pin_slack [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if { [$iterm isOutputSignal] } {
        set launch [expr { min($launch, $slack) }]
      } else {
        set capture [expr { min($capture, $slack) }]
      }
    }
  }
  if { $capture >= 0 || $launch - $capture >= 2 * $::skew_step } {
    return [list $capture $launch]
  }

  set names [dict create]
  set cells {}
  foreach inst $insts {
    dict set names [$inst getName] 1
    lappend cells [get_cells [$inst getName]]
  }
  set capture 1e9
  foreach path [find_timing_paths -to $cells -path_delay max -group_path_count 40 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
    if { $start eq "" || ![dict exists $names $start] } {
      set capture [get_property $path slack]
      break
    }
  }
  set launch 1e9
  foreach path [find_timing_paths -from $cells -path_delay max -group_path_count 60 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set end [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
    if { $end eq "" || ![dict exists $names $end] } {
      set launch [get_property $path slack]
      break
    }
  }
  return [list $capture $launch]
}

# Enough buffers to lift the paths in to a few ps above zero, never more than balances both sides.
proc skew_buffers { capture launch } {
  if { $capture >= 0 } {
    return 0
  }
  set shift [expr { min(-$capture + $::skew_margin, ($launch - $capture) / 2.0) }]
  return [expr { int(floor($shift / $::skew_step)) }]
}

# A group that holds registers on port paths moves only while they stay within the port window
# of their clock's mean arrival.
proc port_limit { pins means } {
  set latest -1e9
  set clock ""
  foreach pin $pins {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set latest [expr { max($latest, [get_property $sta_pin arrival_max_rise]) }]
    set clock [get_full_name [lindex [get_property $sta_pin clocks] 0]]
  }
  if { ![llength $pins] } {
    return 1000
  }
  return [expr { max(0, int(floor(([dict get $means $clock] + $::skew_port_window - $latest) / $::skew_step))) }]
}

set skew_count 0
for { set round 1 } { $round <= $skew_rounds } { incr round } {
  set groups [dict create]
  set gates {}
  set clock_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(SDF|DFF)} [$master getName]] } {
      set iterm [$inst findITerm CLK]
      dict lappend groups [$iterm getNet] $inst
      set clock [get_full_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
      dict lappend clock_pins $clock $iterm
    } elseif { [$master isBlock] } {
      dict lappend groups [[$inst findITerm rclk] getNet] $inst
    } elseif { [string match ICG* [$master getName]] } {
      lappend gates $inst
    }
  }
  set means [dict create]
  dict for {clock pins} $clock_pins {
    dict set means $clock [mean_arrival $pins]
  }

  set moves {}
  dict for {net sinks} $groups {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set movable 1
    set port_pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { ![is_sequential $inst] } {
        set movable 0
      } elseif { [dict exists $port_registers [$inst getName]] && ![[$inst getMaster] isBlock] } {
        lappend port_pins $iterm
      }
    }
    if { $movable } {
      set buffers [skew_buffers {*}[group_slacks [lsort -unique $sinks]]]
      set buffers [expr { min($buffers, [port_limit $port_pins $means]) }]
      if { $buffers } {
        lappend moves [list [[$driver getInst] findITerm A] $buffers]
      }
    }
  }
  foreach gate $gates {
    set buffers {}
    set sinks {}
    tree_parts [[$gate findITerm GCLK] getNet] buffers sinks
    set members [list $gate]
    set port_pins {}
    foreach pin $sinks {
      lappend members [$pin getInst]
      if { [dict exists $port_registers [[$pin getInst] getName]] } {
        lappend port_pins $pin
      }
    }
    set count [skew_buffers {*}[group_slacks $members]]
    set count [expr { min($count, [port_limit $port_pins $means]) }]
    if { $count } {
      lappend moves [list [$gate findITerm CLK] $count]
    }
  }
  puts "cts: useful skew round $round delays [llength $moves] groups"
  if { ![llength $moves] } {
    break
  }

  foreach move $moves {
    lassign $move iterm buffers
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    for { set i 0 } { $i < $buffers } { incr i } {
      insert_buffer -buffer_cell $skew_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
        -location $location -buffer_name clkskew_$skew_count -net_name clkskew_net_$skew_count
      incr skew_count
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
puts "cts: $skew_count useful skew buffers"
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/4_cts_latency_skewed.rpt

write_db $build_dir/4_2_skew.odb
