source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_2_skew.odb
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/flow/constraints/l2pf_func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set reg_clk_chain 15

# CHAINS AS STITCHED
# The scan stage stitched the chains on the global placement; placement repair may since have put
# buffers on a hop, so the next SI is looked for through buffers.
proc next_scan_pin { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $iterm
      } elseif { [regexp {^BUF} $master_name] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend nets $next
        }
      }
    }
  }
  if { [llength $found] > 1 } {
    error "scan_restitch: net [$net getName] reaches [llength $found] SI pins"
  }
  return [lindex $found 0]
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_center { name } {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set scan_flops 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set in_buffer ""
  foreach iterm [[[$block findBTerm scan_in\[$chain\]] getNet] getITerms] {
    if { [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set in_buffer [$iterm getInst]
    }
  }
  if { $in_buffer eq "" } {
    error "scan_restitch: scan_in\[$chain\] has no input buffer"
  }
  set source_net($chain) [[$in_buffer findITerm Y] getNet]
  set flops {}
  set pin [next_scan_pin $source_net($chain)]
  while { $pin ne "" } {
    set flop [$pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    set pin [expr { $net eq "NULL" ? "" : [next_scan_pin $net] }]
  }
  set old_chain($chain) $flops
  incr scan_flops [llength $flops]

  set out_buffer ""
  foreach iterm [[[$block findBTerm scan_out\[$chain\]] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set out_buffer [$iterm getInst]
    }
  }
  if { $out_buffer eq "" } {
    error "scan_restitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set output_buffer($chain) $out_buffer
  set in_point($chain) [pin_center scan_in\[$chain\]]
  set out_point($chain) [pin_center scan_out\[$chain\]]

  # Synchroniser pairs at the head of a chain stay there, in their order.
  set heads($chain) {}
  foreach {first second} $flops {
    if { ![regexp {sync\.stage_first_reg$} [$first getName]] } {
      break
    }
    lappend heads($chain) $first $second
  }
}
set total_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    incr total_flops
  }
}
if { $scan_flops != $total_flops } {
  error "scan_restitch: the chains hold $scan_flops of $total_flops scan flops"
}
set in_head [dict create]
for { set chain 0 } { $chain < $chains } { incr chain } {
  foreach flop $heads($chain) {
    dict set in_head $flop 1
  }
  foreach flop $old_chain($chain) {
    if { [regexp {sync\.stage_first_reg$} [$flop getName]] && ![dict exists $in_head $flop] } {
      error "scan_restitch: synchroniser stage [$flop getName] is not at the head of chain $chain"
    }
  }
}

# CLOCK ARRIVAL
# The earliest arrival, at the fast corner, is the one that the hold checks of the hops start from.
# Flops on one clock net keep nearly all of their hold slack across a hop, since the common path
# takes the variation out. A hop between clock nets had about 12 ps of hold slack at FF with equal
# arrivals on the first run, and lost 1.2 ps of slack per ps that the capturing clock came later.
foreach chain [array names old_chain] {
  foreach flop $old_chain($chain) {
    set name [$flop getName]
    set clock_pin [get_pins $name/CLK]
    set early($flop) [get_property $clock_pin arrival_min_rise]
    set late($flop) [get_property $clock_pin arrival_max_rise]
    set group($flop) [[[$flop findITerm CLK] getNet] getName]
    lassign [location $flop] x y
    set fx($flop) [expr { $x / double($dbu) }]
    set fy($flop) [expr { $y / double($dbu) }]
  }
}

proc mean_early { flops } {
  set total 0.0
  foreach flop $flops {
    set total [expr { $total + $::early($flop) }]
  }
  return [expr { $total / [llength $flops] }]
}

# Port ends count as nodes at the domain's mean arrival, where the port budgets start.
for { set chain 0 } { $chain < $chains } { incr chain } {
  foreach end {in out} {
    set node ${end}_$chain
    lassign [set ${end}_point($chain)] x y
    set fx($node) [expr { $x / double($dbu) }]
    set fy($node) [expr { $y / double($dbu) }]
    set group($node) $node
  }
}
set clk_flops {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { $chain != $reg_clk_chain } {
    set clk_flops [concat $clk_flops $old_chain($chain)]
  }
}
set clk_mean [mean_early $clk_flops]
set reg_clk_mean [mean_early $old_chain($reg_clk_chain)]

# CHAIN ENDS
# The first flop of a chain is on a path from its scan_in port and the last on a path to its
# scan_out port, so both count among the port registers, whose clock arrival must stay within 5%
# of the period of their clock's mean at every corner. On the build of runs/signoff-4.rst the
# restitched chains began on flops that the useful skew had delayed, and one read 94 ps above the
# mean at SS. A flop may end a chain only if its latest arrival here is within scan_port_window of
# its domain's mean; any other costs 1,000 um and 50 um per ps beyond the window.
proc mean_late { flops } {
  set total 0.0
  foreach flop $flops {
    set total [expr { $total + $::late($flop) }]
  }
  return [expr { $total / [llength $flops] }]
}
set clk_late_mean [mean_late $clk_flops]
set reg_clk_late_mean [mean_late $old_chain($reg_clk_chain)]
foreach flop $clk_flops {
  set port_offset($flop) [expr { $late($flop) - $clk_late_mean }]
}
foreach flop $old_chain($reg_clk_chain) {
  set port_offset($flop) [expr { $late($flop) - $reg_clk_late_mean }]
}
proc end_cost { flop } {
  set over [expr { abs($::port_offset($flop)) - $::scan_port_window }]
  return [expr { $over > 0.0 ? 1000.0 + 50.0 * $over : 0.0 }]
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set early(in_$chain) [expr { $chain == $reg_clk_chain ? $reg_clk_mean : $clk_mean }]
  set early(out_$chain) $early(in_$chain)
}

# HOP COST
# Manhattan length in um, counted five times beyond 15 um and four times more into the scan_out
# pin, since a long hop loads the launching QN on its functional paths and the chain should end at
# its pin. A hop between clock nets costs 3 um more and 20 um for each buffer that its hold would
# be expected to need. The expected count takes the fitted slack one standard deviation low, so a
# hop is free only where the capturing clock arrives 9.5 ps early.
set crossing_cost 3.0
set buffer_cost 20.0
proc hop_cost { from to } {
  set length [expr { abs($::fx($from) - $::fx($to)) + abs($::fy($from) - $::fy($to)) }]
  set length [expr { $length + 4.0 * max(0.0, $length - 15.0) }]
  if { [string match out_* $to] } {
    set length [expr { 4.0 * $length }]
    if { [info exists ::port_offset($from)] } {
      set length [expr { $length + [end_cost $from] }]
    }
  }
  if { [string match in_* $from] && [info exists ::port_offset($to)] } {
    set length [expr { $length + [end_cost $to] }]
  }
  if { $::group($from) eq $::group($to) } {
    return $length
  }
  set rise [expr { $::early($to) - $::early($from) }]
  return [expr { $length + $::crossing_cost + $::buffer_cost * max(0.0, ($rise + 9.5) / 12.3) }]
}

proc chain_figures { nodes } {
  set length 0.0
  set crossings 0
  set later 0
  set worst -1e9
  foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
    set length [expr { $length + abs($::fx($from) - $::fx($to)) + abs($::fy($from) - $::fy($to)) }]
    if { $::group($from) ne $::group($to) } {
      incr crossings
      set rise [expr { $::early($to) - $::early($from) }]
      set worst [expr { max($worst, $rise) }]
      if { $rise > -9.5 } {
        incr later
      }
    }
  }
  return [list $length $crossings $later $worst]
}

# CHAIN MEMBERS
# The clk flops are ranked west to east by clock net, each net's flops together, so a chain takes
# whole clock nets. Each chain keeps its length and its synchroniser heads.
set nets_by_x [dict create]
foreach flop $clk_flops {
  dict lappend nets_by_x $group($flop) $flop
}
set ranked {}
dict for {net flops} $nets_by_x {
  set total 0.0
  set members {}
  foreach flop $flops {
    set total [expr { $total + $fx($flop) }]
    lappend members [list $fx($flop) $flop]
  }
  lappend ranked [list [expr { $total / [llength $flops] }] [lsort -real -index 0 $members]]
}
set remaining {}
foreach entry [lsort -real -index 0 $ranked] {
  foreach member [lindex $entry 1] {
    if { ![dict exists $in_head [lindex $member 1]] } {
      lappend remaining [lindex $member 1]
    }
  }
}

set pins_by_x {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { $chain != $reg_clk_chain } {
    lappend pins_by_x [list $fx(in_$chain) $chain]
  }
}
set start 0
foreach entry [lsort -real -index 0 $pins_by_x] {
  set chain [lindex $entry 1]
  set count [expr { [llength $old_chain($chain)] - [llength $heads($chain)] }]
  set chain_members($chain) [lrange $remaining $start [expr { $start + $count - 1 }]]
  incr start $count
}
if { $start != [llength $remaining] } {
  error "scan_restitch: [expr { [llength $remaining] - $start }] clk flops left over"
}
set chain_members($reg_clk_chain) [lrange $old_chain($reg_clk_chain) [llength $heads($reg_clk_chain)] end]

# CHAIN ORDER
# Each chain is a path from its last head (or its scan_in pin) to its scan_out pin through its
# members: nearest neighbour by hop cost, then 2-opt and segment moves among the ten nearest
# flops until neither gains.
proc path_sums { path } {
  set forward [list 0.0]
  set backward [list 0.0]
  set f 0.0
  set b 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set f [expr { $f + [hop_cost $from $to] }]
    set b [expr { $b + [hop_cost $to $from] }]
    lappend forward $f
    lappend backward $b
  }
  return [list $forward $backward]
}

proc order_chain { start members end } {
  set path [list $start]
  set current $start
  set left $members
  while { [llength $left] } {
    set best 0
    set best_cost 1e18
    set index 0
    foreach flop $left {
      set cost [hop_cost $current $flop]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $current
  }
  lappend path $end

  foreach flop $members {
    set distances {}
    foreach other $members {
      if { $other ne $flop } {
        lappend distances [list [expr { abs($::fx($flop) - $::fx($other)) + abs($::fy($flop) - $::fy($other)) }] $other]
      }
    }
    set near($flop) {}
    foreach entry [lrange [lsort -real -index 0 $distances] 0 9] {
      lappend near($flop) [lindex $entry 1]
    }
  }
  set near($start) [lrange $near([lindex $path 1]) 0 9]
  lappend near($start) [lindex $path 1]

  set last [expr { [llength $path] - 2 }]
  for { set round 0 } { $round < 30 } { incr round } {
    set gained 0

    # 2-opt: the hop before i goes to j, and the flops from i to j are reversed
    set i 1
    set changed 1
    while { $i <= $last } {
      if { $changed } {
        lassign [path_sums $path] forward backward
        set index 0
        foreach node $path {
          set position($node) $index
          incr index
        }
        set changed 0
      }
      set before [lindex $path [expr { $i - 1 }]]
      set moved 0
      foreach other $near($before) {
        set j $position($other)
        if { $j <= $i || $j > $last } {
          continue
        }
        set old [expr { [lindex $forward [expr { $j + 1 }]] - [lindex $forward [expr { $i - 1 }]] }]
        set new [expr { [hop_cost $before $other] + [lindex $backward $j] - [lindex $backward $i]
                        + [hop_cost [lindex $path $i] [lindex $path [expr { $j + 1 }]]] }]
        if { $new < $old - 0.01 } {
          set path [concat [lrange $path 0 [expr { $i - 1 }]] [lreverse [lrange $path $i $j]] \
            [lrange $path [expr { $j + 1 }] end]]
          set moved 1
          set changed 1
          set gained 1
          break
        }
      }
      # The tail from i on reversed, so that the chain can end elsewhere
      if { !$moved && $i < $last } {
        set old [expr { [lindex $forward [expr { $last + 1 }]] - [lindex $forward [expr { $i - 1 }]] }]
        set new [expr { [hop_cost $before [lindex $path $last]] + [lindex $backward $last] - [lindex $backward $i]
                        + [hop_cost [lindex $path $i] [lindex $path end]] }]
        if { $new < $old - 0.01 } {
          set path [concat [lrange $path 0 [expr { $i - 1 }]] [lreverse [lrange $path $i $last]] [lindex $path end]]
          set moved 1
          set changed 1
          set gained 1
        }
      }
      if { !$moved } {
        incr i
      }
    }

    # Segment moves: one to three flops go, in order, next to one of their near flops
    foreach span {1 2 3} {
      set i 1
      set changed 1
      while { $i + $span - 1 <= $last } {
        if { $changed } {
          set index 0
          foreach node $path {
            set position($node) $index
            incr index
          }
          set changed 0
        }
        set first [lindex $path $i]
        set final [lindex $path [expr { $i + $span - 1 }]]
        set previous [lindex $path [expr { $i - 1 }]]
        set following [lindex $path [expr { $i + $span }]]
        set saved [expr { [hop_cost $previous $first] + [hop_cost $final $following] - [hop_cost $previous $following] }]
        set moved 0
        foreach other $near($first) {
          set k $position($other)
          foreach after [list $k [expr { $k - 1 }]] {
            if { $after < 0 || $after > $last || ($after >= $i - 1 && $after <= $i + $span - 1) } {
              continue
            }
            set left_node [lindex $path $after]
            set right_node [lindex $path [expr { $after + 1 }]]
            set added [expr { [hop_cost $left_node $first] + [hop_cost $final $right_node] - [hop_cost $left_node $right_node] }]
            if { $added < $saved - 0.01 } {
              set segment [lrange $path $i [expr { $i + $span - 1 }]]
              set rest [lreplace $path $i [expr { $i + $span - 1 }]]
              set at [expr { [lsearch -exact $rest $left_node] + 1 }]
              set path [linsert $rest $at {*}$segment]
              set moved 1
              set changed 1
              set gained 1
              break
            }
          }
          if { $moved } {
            break
          }
        }
        if { !$moved } {
          incr i
        }
      }
    }
    if { !$gained } {
      break
    }
  }
  return [lrange $path 1 end-1]
}

set ends_outside 0
set before_totals {0.0 0 0}
set after_totals {0.0 0 0}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set start [expr { [llength $heads($chain)] ? [lindex $heads($chain) end] : "in_$chain" }]
  set new_chain($chain) [concat $heads($chain) [order_chain $start $chain_members($chain) out_$chain]]
  if { [llength $new_chain($chain)] != [llength $old_chain($chain)] } {
    error "scan_restitch: chain $chain changed length"
  }
  if { [regexp {sync\.stage_first_reg$} [[lindex $new_chain($chain) end] getName]] } {
    error "scan_restitch: chain $chain ends on a synchroniser first stage"
  }
  set head [lindex $new_chain($chain) 0]
  set tail [lindex $new_chain($chain) end]
  puts [format "scan_restitch: chain %2d first %s at %+.1f ps, last %s at %+.1f ps from the mean at SS" \
    $chain [$head getName] $port_offset($head) [$tail getName] $port_offset($tail)]
  foreach flop [list $head $tail] {
    if { abs($port_offset($flop)) > $scan_port_window } {
      incr ends_outside
    }
  }
  foreach state {before after} flops [list $old_chain($chain) $new_chain($chain)] {
    lassign [chain_figures [concat in_$chain $flops out_$chain]] length crossings later worst
    lassign [set ${state}_totals] total_length total_crossings total_later
    set ${state}_totals [list [expr { $total_length + $length }] [expr { $total_crossings + $crossings }] \
      [expr { $total_later + $later }]]
    puts [format "scan_restitch: chain %2d %-6s %6.0f um, %3d hops between clock nets, %3d of them not 9.5 ps earlier, latest %+6.1f ps" \
      $chain $state $length $crossings $later $worst]
  }
}
puts "scan_restitch: $ends_outside chain ends outside the $scan_port_window ps window"
# Every hop by how much later its capturing clock arrives at the fast corner, ports left out.
foreach state {before after} chains_name {old_chain new_chain} {
  set bins {0 0 0 0 0 0}
  foreach chain [array names $chains_name] {
    set flops [set ${chains_name}($chain)]
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      set rise [expr { $early($to) - $early($from) }]
      set bin [expr { $group($from) eq $group($to) ? 0 : $rise <= -10 ? 1 : $rise <= 0 ? 2 : $rise <= 10 ? 3 : $rise <= 20 ? 4 : 5 }]
      lset bins $bin [expr { [lindex $bins $bin] + 1 }]
    }
  }
  puts [format "scan_restitch: %-6s hops on one clock net %d; between nets, capture earlier by 10 ps or more %d, earlier by less %d, later by up to 10 ps %d, 10 to 20 ps %d, more %d" \
    $state {*}$bins]
}
foreach state {before after} {
  puts [format "scan_restitch: %-6s %6.0f um of chain wire with the port hops, %d hops between clock nets, %d of them not 9.5 ps earlier" \
    $state {*}[set ${state}_totals]]
}

# HOLD ON THE HOPS
proc hop_hold { flops_by_chain } {
  upvar $flops_by_chain chain_flops
  set below 0
  set worst 1e9
  foreach chain [array names chain_flops] {
    foreach flop $chain_flops($chain) {
      set slack [get_property [get_pins [$flop getName]/SI] slack_min]
      if { [string is double -strict $slack] } {
        set worst [expr { min($worst, $slack) }]
        if { $slack < $::hold_margin } {
          incr below
        }
      }
    }
  }
  return [list $below $worst]
}
lassign [hop_hold old_chain] below worst
puts [format "scan_restitch: before, %d SI pins below the %.0f ps hold margin, worst %.1f ps" $below $hold_margin $worst]

# STITCH
# SI pins are taken off their hops and wired straight to the new previous QN, so repair buffers
# on the old hops are left without loads and are removed below.
set old_scan_nets [dict create]
for { set chain 0 } { $chain < $chains } { incr chain } {
  foreach flop $old_chain($chain) {
    set pin [$flop findITerm SI]
    dict set old_scan_nets [[$pin getNet] getId] [$pin getNet]
    $pin disconnect
  }
  set pin [$output_buffer($chain) findITerm A]
  dict set old_scan_nets [[$pin getNet] getId] [$pin getNet]
  $pin disconnect
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net $source_net($chain)
  foreach flop $new_chain($chain) {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $net
    }
  }
  [$output_buffer($chain) findITerm A] connect $net
}

# Nets of the old hops left with no load lose their driver if it is a buffer, back to the flop.
set removed 0
set work [dict values $old_scan_nets]
while { [llength $work] } {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || [llength [$net getBTerms]] } {
    continue
  }
  if { $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] } {
    set input [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $input ne "NULL" } {
      lappend work $input
    }
  } elseif { $driver ne "" && [string match *_scan [$net getName]] } {
    [$driver findITerm QN] disconnect
    odb::dbNet_destroy $net
  }
}
puts "scan_restitch: $removed buffers left without loads removed"
estimate_parasitics -placement

# LONG HOPS
# A hop of more than 30 um from a flop gets a BUFx2 beside the flop, so that its wire does not
# load the QN's functional paths. Design repair then buffers any scan net that breaks the slew or
# capacitance limits, as it did for the chains at placement.
set hop_buffers 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set flops $new_chain($chain)
  set loads {}
  foreach flop [lrange $flops 1 end] {
    lappend loads [$flop findITerm SI]
  }
  lappend loads [$output_buffer($chain) findITerm A]
  foreach from $flops load $loads {
    lassign [location [$load getInst]] x y
    if { abs($x / double($dbu) - $fx($from)) + abs($y / double($dbu) - $fy($from)) > 30.0 } {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $fx($from) $fy($from)] -buffer_name scan_hop_$hop_buffers -net_name scan_hop_net_$hop_buffers
      incr hop_buffers
    }
  }
}
puts "scan_restitch: $hop_buffers long hops buffered at their launching flop"

set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

lassign [hop_hold new_chain] below worst
puts [format "scan_restitch: after, %d SI pins below the %.0f ps hold margin, worst %.1f ps" $below $hold_margin $worst]

# CHAIN REPORT
# The same columns as the scan stage's report; each chain keeps its length, so that report's
# lengths stay true as well.
set report [open $report_dir/4_2_scan_chains.rpt w]
puts $report "chain domain  length inverted wire_um first last"
for { set chain 0 } { $chain < $chains } { incr chain } {
  set flops $new_chain($chain)
  lassign [chain_figures [concat in_$chain $flops]] length
  set domain [expr { $chain == $reg_clk_chain ? "reg_clk" : "clk" }]
  set count [llength $flops]
  puts $report [format "%-5d %-7s %6d %-8s %7.0f %s %s" $chain $domain $count \
    [expr { $count % 2 ? "yes" : "no" }] $length [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

write_db $build_dir/4_2_restitch.odb
