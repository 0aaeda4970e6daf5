set root [file dirname [file dirname [file normalize [info script]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set database $build_dir/6_final.odb
if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" } {
  set database [file normalize $::env(CHECK_DB)]
}
set corner SS
if { [info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" } {
  set corner $::env(CLOCK_CORNER)
}
if { $corner ni {SS FF} } {
  error "clock_gate_report: corner $corner is not SS or FF"
}
if { ![file exists $database] } {
  error "clock_gate_report: missing database $database"
}
set lib_dir $root/build/lib
set libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_*.lib]] $lib_dir/fakeregfile_64x64.lib]
if { [llength $libs] < 2 } {
  error "clock_gate_report: no restricted $corner Liberty files under $lib_dir (run make lib)"
}

# The route stage's extraction serves SS, and the views stage's extraction of the final database
# serves FF. The kit has one set of extraction rules, so both hold the same wires.
set spef [dict get [dict create SS $build_dir/5_route.spef FF $build_dir/views/l2pf_FF.spef] $corner]
if { [info exists ::env(CLOCK_GATE_SPEF)] && $::env(CLOCK_GATE_SPEF) ne "" } {
  set spef [file normalize $::env(CLOCK_GATE_SPEF)]
}
if { ![file exists $spef] } {
  error "clock_gate_report: missing parasitics $spef"
}
set_thread_count 4
if { [info exists ::env(NUM_THREADS)] && $::env(NUM_THREADS) ne "" } {
  set_thread_count $::env(NUM_THREADS)
}

read_db $database
foreach lib $libs {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/flow/constraints/l2pf_func.sdc

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

# Registers behind a gate, through the buffers of its gated branch.
proc gated_registers { iterm } {
  set registers {}
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return $registers
  }
  foreach load [$net getITerms] {
    if { [$load getIoType] ne "INPUT" } {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      lappend registers [$inst getName]/[[$load getMTerm] getName]
    } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" } {
          lappend registers {*}[gated_registers $output]
        }
      }
    } else {
      fail "[$inst getName] ([$master getName]) on a gated clock is neither a buffer nor a register"
    }
  }
  return $registers
}

proc late_arrival { pin_name } {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    fail "$pin_name has no clock arrival"
    return ""
  }
  return $arrival
}

# GATES
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
if { ![llength $gates] } {
  fail "no clock gate in $database"
}

# Less than 5% of the period on the gating check counts as thin.
set period [get_property [get_clocks clk] period]
set thin_limit [expr { 0.05 * $period }]

set rows {}
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates] {
  set name [$inst getName]
  set label [string map {\\ {}} $name]
  set enable [get_pins $name/ENA]

  set slack [dict create]
  set start [dict create]
  foreach side {max min} {
    set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $ends] } {
      fail "$label has no [dict get {max setup min hold} $side] check on ENA"
      dict set slack $side ""
      dict set start $side "-"
      continue
    }
    # One path comes back for each path group, such as clk and the crossing bounds.
    set end [lindex $ends 0]
    foreach other $ends {
      if { [get_property $other slack] < [get_property $end slack] } {
        set end $other
      }
    }
    set value [get_property $end slack]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      fail "$label has an unconstrained [dict get {max setup min hold} $side] path on ENA"
      dict set slack $side ""
      dict set start $side "-"
      continue
    }
    if { $value < 0 } {
      fail [format "%s %s slack %.1f ps" $label [dict get {max setup min hold} $side] $value]
    }
    dict set slack $side $value
    dict set start $side [string map {\\ {}} [get_full_name [get_property $end startpoint]]]
  }

  set gate_arrival [late_arrival $name/CLK]
  set registers [gated_registers [$inst findITerm GCLK]]
  if { ![llength $registers] } {
    fail "$label drives no register"
  }
  set arrivals {}
  foreach pin_name $registers {
    set arrival [late_arrival $pin_name]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  lappend rows [list $label [dict get $slack max] [dict get $slack min] $gate_arrival [llength $registers] \
    [lindex $arrivals 0] [lindex $arrivals end] [dict get $start max]]
}

# REPORT
set report [open [file rootname $database]_clock_gates_$corner.rpt w]
proc line { text } {
  puts $text
  puts $::report $text
}
proc number { value } {
  if { $value eq "" } {
    return "-"
  }
  format %.1f $value
}

line "clock gate report of $database at $corner, parasitics $spef"
line [format "%-46s %8s %8s %8s %5s %8s %8s  %s" gate "setup" "hold" "CLK" flops "min" "max" "setup startpoint"]
line [format "%-46s %8s %8s %8s %5s %8s %8s" "" ps ps ps "" ps ps]
set worst [dict create max {} min {}]
set thin {}
set spread {}
foreach row $rows {
  lassign $row name setup hold gate_arrival count earliest latest startpoint
  line [format "%-46s %8s %8s %8s %5d %8s %8s  %s" $name [number $setup] [number $hold] [number $gate_arrival] \
    $count [number $earliest] [number $latest] $startpoint]
  foreach side {max min} value [list $setup $hold] {
    if { $value eq "" } {
      continue
    }
    if { [dict get $worst $side] eq "" || $value < [lindex [dict get $worst $side] 0] } {
      dict set worst $side [list $value $name]
    }
    if { $value < $thin_limit } {
      lappend thin [format "%s %s %.1f ps" $name [dict get {max setup min hold} $side] $value]
    }
  }
  if { $gate_arrival ne "" && $earliest ne "" } {
    lappend spread [expr { $earliest - $gate_arrival }] [expr { $latest - $gate_arrival }]
  }
}
foreach entry $thin {
  line [format "NOTE: %s, under 5%% of the period (%.1f ps)" $entry $thin_limit]
}
set spread [lsort -real $spread]
line [format "clock_gate_report: %s, %d gates, worst setup %s ps (%s), worst hold %s ps (%s), %d checks under %.1f ps, gate to register arrival %s to %s ps" \
  $corner [llength $rows] [number [lindex [dict get $worst max] 0]] [lindex [dict get $worst max] 1] \
  [number [lindex [dict get $worst min] 0]] [lindex [dict get $worst min] 1] [llength $thin] $thin_limit \
  [number [lindex $spread 0]] [number [lindex $spread end]]]
close $report

if { $failures } {
  puts "clock_gate_report: $failures failures in $database"
  exit 1
}
puts "clock_gate_report: passed ($database, $corner)"
