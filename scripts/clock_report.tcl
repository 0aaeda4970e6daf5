set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/l2pf/6_final.odb
if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" } {
  set database [file normalize $::env(CHECK_DB)]
}
set corner SS
if { [info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" } {
  set corner $::env(CLOCK_CORNER)
}
if { $corner ni {SS FF} } {
  error "clock_report: corner $corner is not SS or FF"
}
if { ![file exists $database] } {
  error "clock_report: missing database $database"
}
set lib_dir $root/build/lib
set libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_*.lib]] $lib_dir/fakeregfile_64x64.lib]
if { [llength $libs] < 2 } {
  error "clock_report: no restricted $corner Liberty files under $lib_dir (run make lib)"
}
set_thread_count 4
if { [info exists ::env(NUM_THREADS)] && $::env(NUM_THREADS) ne "" } {
  set_thread_count $::env(NUM_THREADS)
}

read_db $database
foreach lib $libs {
  read_liberty $lib
}

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

# ROUTED TREE
# Insertion delay is measured on extracted wires, so every clock net must be routed.
set block [ord::get_db_block]
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr clock_nets
  if { [$net getWire] eq "NULL" } {
    fail "clock net [$net getName] is not routed"
  }
}
if { $clock_nets == 0 } {
  fail "no clock net in $database"
}
# The extracted parasitics reach the timer only through a SPEF file.
set spef [file rootname $database]_clock_$corner.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $root/flow/constraints/l2pf_func.sdc

# INSERTION DELAY
# Register clock pins and macro clock pins of each clock, at the corner's late arrival.
set sinks [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^(SDF|DFF)} $master_name] } {
    set pins [list CLK]
  } elseif { [$master isBlock] } {
    set pins [list rclk wclk]
  } else {
    continue
  }
  foreach pin_name $pins {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } {
      fail "[$inst getName]/$pin_name is reached by [llength $clocks] clocks"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      fail "[$inst getName]/$pin_name has no clock arrival"
      continue
    }
    dict lappend sinks [get_full_name [lindex $clocks 0]] [list $arrival [$inst getName]/$pin_name]
  }
}

set report [open [file rootname $database]_clock_$corner.rpt w]
proc line { text } {
  puts $text
  puts $::report $text
}
line "clock report of $database at $corner"
line [format "%-8s %6s %9s %9s %9s %9s  %s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "latest sink"]
dict for {clock entries} $sinks {
  if { ![llength $entries] } {
    fail "clock $clock reaches no register"
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted {
    set total [expr { $total + [lindex $entry 0] }]
  }
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  line [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $sorted] $earliest \
    [expr { $total / [llength $sorted] }] $latest [expr { $latest - $earliest }] [lindex $sorted end 1]]
}
close $report
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if { $failures } {
  puts "clock_report: $failures failures in $database"
  exit 1
}
puts "clock_report: passed ($database, $corner)"
