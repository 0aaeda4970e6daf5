set root [file dirname [file dirname [file normalize [info script]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set corner [setting MODEL_CORNER SS]
if { $corner ni {SS FF} } {
  error "model_check: corner $corner is not SS or FF"
}
set views_dir $build_dir/views
set model [file normalize [setting MODEL_LIB $views_dir/l2pf_$corner.lib]]
set early_model [file normalize [setting MODEL_EARLY_LIB $views_dir/l2pf_${corner}_early.lib]]
set netlist [file normalize [setting MODEL_NETLIST $views_dir/l2pf.v]]
set spef [file normalize [setting MODEL_SPEF $views_dir/l2pf_$corner.spef]]
set table_file [setting MODEL_TABLE $build_dir/reports/model_check_$corner.txt]
set lib_dir $root/build/lib
set libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_*.lib]] $lib_dir/fakeregfile_64x64.lib]
foreach file [concat $model $early_model $netlist $spef $libs] {
  if { ![file exists $file] || [file size $file] == 0 } {
    error "model_check: missing or empty $file"
  }
}
if { [llength $libs] < 2 } {
  error "model_check: no restricted $corner Liberty files under $lib_dir (run make lib)"
}
sta::set_thread_count [setting NUM_THREADS 4]

# LIMITS
set tolerance 5.0
set periods {clk 1176 reg_clk 10000}
set setup_uncertainty 35
set hold_uncertainty 8
set load 5
set driver BUFx4_ASAP7_75t_L
set port_clocks {
  reg_*          reg_clk
  scan_in[15]    reg_clk
  scan_out[15]   reg_clk
  *              clk
}
# Differences above the tolerance that have a known cause: a label, ports, quantities, the range of model
# minus flat in ps that the cause covers (or "missing" for an arc the model lacks), and the cause.
# Anything outside these ranges fails.
set listed {
  derate * {setup hold} -60 7
    "the model's setup and hold margins carry no OCV derate; every one of them agrees within 7 ps with the flat netlist timed without derates, the effect of the ideal input edge that the model is written with"
  late_derate * late -45 5
    "the latest model's clock-to-output carries no OCV derate; every one agrees within 7 ps with the flat netlist timed without derates"
  early_derate * early 0 40
    "the early model's clock-to-output carries no OCV derate; every one agrees within 7 ps with the flat netlist timed without derates"
  reset_hold {rst_n reg_rst_n} hold missing missing
    "the constraints give the asynchronous reset pins no hold check (set_false_path -hold), so the model has no hold arc"
}

# Ports, quantities and values of one session: {port {quantity value}}.
proc clock_of { port } {
  foreach { pattern clock } $::port_clocks {
    if { [string match $pattern $port] } {
      return $clock
    }
  }
}

# The same environment in both sessions: ideal clock sources at the ports, a BUFx4 in front of
# every other input, 5 fF on every output and no exception. Derates are set only for the flat
# netlist, since the model was written with them and holds them already.
proc constrain { derates } {
  foreach { clock period } $::periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load $::load [all_outputs]
  # Sign-off derates of the functional constraints
  if { $derates } {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in {clk reg_clk scan_en} } {
      continue
    }
    lappend data_inputs $port
    set_driving_cell -lib_cell $::driver -pin Y $port
    set_input_delay -clock [clock_of $name] -max 0 $port
    set_input_delay -clock [clock_of $name] -min 0 $port
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set_output_delay -clock [clock_of $name] -max 0 $port
    set_output_delay -clock [clock_of $name] -min 0 $port
  }
  # Port to port paths (the raw resets into the handshake outputs) are left out, so an input's
  # slack is that of its registers and an output's that of the clock.
  set_false_path -from $data_inputs -to [all_outputs]
  return $data_inputs
}

# Setup and hold at an input and clock-to-output at an output, from the worst slacks with a
# zero external delay: setup = period - uncertainty - slack, hold = -(slack + uncertainty),
# latest output = period - uncertainty - slack, earliest output = slack + uncertainty.
proc measure { data_inputs } {
  set values {}
  foreach port $data_inputs {
    set name [get_full_name $port]
    # An unconnected input reads a slack of 0, not an unconstrained one.
    if { [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0 } {
      continue
    }
    set period [dict get $::periods [clock_of $name]]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if { [string is double -strict $setup] && abs($setup) < 1e20 } {
      dict set values $name setup [expr { $period - $::setup_uncertainty - $setup }]
    }
    if { [string is double -strict $hold] && abs($hold) < 1e20 } {
      dict set values $name hold [expr { -($hold + $::hold_uncertainty) }]
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set period [dict get $::periods [clock_of $name]]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if { [string is double -strict $late] && abs($late) < 1e20 } {
      dict set values $name late [expr { $period - $::setup_uncertainty - $late }]
    }
    if { [string is double -strict $early] && abs($early) < 1e20 } {
      dict set values $name early [expr { $early + $::hold_uncertainty }]
    }
  }
  return $values
}

# Each side is timed in its own session, because the wrapper's l2pf must be the Liberty cell and
# not the netlist's module. MODEL_FLAT_DERATES=0 times the flat side without derates, which tells
# the derate apart from the other causes.
set side [setting MODEL_SIDE ""]
if { $side eq "flat" } {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design l2pf
  read_spef $spef
  set_cmd_units -time ps -capacitance fF
  set values [measure [constrain [setting MODEL_FLAT_DERATES 1]]]
} elseif { $side eq "model" } {
  set handle [open $netlist]
  set header ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*wire\s} $line] } {
      break
    }
    append header "$line\n"
  }
  close $handle
  if { ![regexp {^module l2pf \((.*?)\);(.*)$} [string trim $header] -> port_list declarations] } {
    error "model_check: cannot read the port list of $netlist"
  }
  set connections {}
  foreach port [split [string map {"\n" "" " " ""} $port_list] ,] {
    lappend connections ".$port\($port\)"
  }
  set wrapper_file [file rootname $table_file]_wrapper.v
  set handle [open $wrapper_file w]
  puts $handle "module l2pf_model_top ($port_list);"
  puts $handle [string trim $declarations]
  puts $handle "  l2pf u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  foreach lib [lsearch -all -inline $libs *INVBUF*] {
    read_liberty $lib
  }
  # The latest model for max analysis, the early model for min analysis.
  read_liberty -max $model
  read_liberty -min $early_model
  read_verilog $wrapper_file
  link_design l2pf_model_top
  set_cmd_units -time ps -capacitance fF
  set values [measure [constrain 0]]
}
if { $side ne "" } {
  set handle [open [file rootname $table_file]_$side.dict w]
  puts $handle $values
  close $handle
  puts "model_check: $side side timed, [dict size $values] ports"
  exit 0
}

# BOTH SIDES
# The derate grows with the path and can hide a wrong arc, so every setup and hold and every latest
# clock-to-output of the model, and every earliest clock-to-output of the early model, must also
# lie within 7 ps of a third session, the flat netlist without derates.
set derate_agreement 7.0
file mkdir [file dirname $table_file]
foreach side {flat ideal model} {
  if { $side eq "ideal" } {
    set ::env(MODEL_SIDE) flat
    set ::env(MODEL_FLAT_DERATES) 0
    set ::env(MODEL_TABLE) [file rootname $table_file]_ideal.txt
  } else {
    set ::env(MODEL_SIDE) $side
    set ::env(MODEL_FLAT_DERATES) 1
    set ::env(MODEL_TABLE) $table_file
  }
  set side_file [file rootname $::env(MODEL_TABLE)]_[expr { $side eq "ideal" ? "flat" : $side }].dict
  file delete $side_file
  if { [catch { exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr } message] } {
    error "model_check: the $side session failed: $message"
  }
  set handle [open $side_file]
  dict set timed $side [read $handle]
  close $handle
}
set flat [dict get $timed flat]
set ideal [dict get $timed ideal]
set modelled [dict get $timed model]
# TABLE
proc listed_reason { port quantity difference } {
  foreach { label ports quantities low high reason } $::listed {
    set matched 0
    foreach pattern $ports {
      if { [string match $pattern $port] } {
        set matched 1
      }
    }
    if { !$matched || $quantity ni $quantities } {
      continue
    }
    if { $difference eq "missing" } {
      if { $low eq "missing" } {
        return $label
      }
    } elseif { $low ne "missing" && $difference >= $low && $difference <= $high } {
      return $label
    }
  }
  return ""
}

set rows {}
set causes {}
set failures 0
set listed_count 0
set worst 0.0
foreach port [lsort -dictionary [dict keys $flat]] {
  foreach quantity {setup hold late early} {
    set in_flat [dict exists $flat $port $quantity]
    set in_model [dict exists $modelled $port $quantity]
    if { !$in_flat && !$in_model } {
      continue
    }
    if { $in_flat != $in_model } {
      set side [expr { $in_flat ? "model" : "flat netlist" }]
      set reason [listed_reason $port $quantity missing]
      if { $reason eq "" || !$in_flat } {
        set note "FAIL: no arc in the $side"
        incr failures
      } else {
        set note "listed: $reason"
        incr listed_count
        dict lappend causes $reason missing
      }
      lappend rows [format "%-16s %-6s %9s %9s %8s  %s" $port $quantity \
        [expr { $in_flat ? [format %.1f [dict get $flat $port $quantity]] : "-" }] \
        [expr { $in_model ? [format %.1f [dict get $modelled $port $quantity]] : "-" }] "-" $note]
      continue
    }
    set a [dict get $flat $port $quantity]
    set b [dict get $modelled $port $quantity]
    set difference [expr { $b - $a }]
    set note ""
    if { $quantity in {setup hold late early} && (![dict exists $ideal $port $quantity]
         || abs($b - [dict get $ideal $port $quantity]) > $derate_agreement) } {
      set note "FAIL: [expr { [dict exists $ideal $port $quantity] ?
        [format {%.1f ps from the flat netlist without derates} [expr { $b - [dict get $ideal $port $quantity] }]] :
        {not timed without derates} }]"
      incr failures
    } elseif { abs($difference) > $tolerance } {
      set reason [listed_reason $port $quantity $difference]
      if { $reason eq "" } {
        set note "FAIL"
        incr failures
      } else {
        set note "listed: $reason"
        incr listed_count
        dict lappend causes $reason $difference
      }
    } elseif { abs($difference) > abs($worst) } {
      set worst $difference
    }
    lappend rows [format "%-16s %-6s %9.1f %9.1f %8.1f  %s" $port $quantity $a $b $difference $note]
  }
}
foreach port [dict keys $modelled] {
  if { ![dict exists $flat $port] } {
    lappend rows [format "%-16s %-6s  FAIL: only in the model" $port -]
    incr failures
  }
}
if { [llength $rows] == 0 } {
  lappend rows "FAIL: no port compared"
  incr failures
}

set lines [list "model check at $corner: [file tail $model] (max) and [file tail $early_model] (min) against [file tail $netlist] with [file tail $spef]" \
  "setup and hold at inputs, latest and earliest clock-to-output at outputs, in ps (model - flat)" \
  [format "%-16s %-6s %9s %9s %8s  %s" port what flat model diff note]]
set lines [concat $lines $rows]
lappend lines [format "largest difference within %.0f ps: %.1f ps; %d listed, %d failing" \
  $tolerance $worst $listed_count $failures]
set summary {}
dict for { label differences } $causes {
  set reason [lindex $listed [expr { [lsearch -exact $listed $label] + 5 }]]
  set numbers [lsearch -all -inline -not $differences missing]
  if { [llength $numbers] } {
    lappend summary [format "%-11s %3d listed, %6.1f to %6.1f ps: %s" $label [llength $differences] \
      [tcl::mathfunc::min {*}$numbers] [tcl::mathfunc::max {*}$numbers] $reason]
  } else {
    lappend summary [format "%-11s %3d listed, no arc: %s" $label [llength $differences] $reason]
  }
}
set lines [concat $lines $summary]
set handle [open $table_file w]
puts $handle [join $lines "\n"]
close $handle
foreach line [concat [lrange $lines 0 1] [lsearch -all -inline $lines *FAIL*] [lrange $lines end-[llength $summary] end]] {
  puts $line
}
puts "model_check: table in $table_file"
if { $failures } {
  puts "model_check: FAIL, $failures differences over $tolerance ps without a listed reason"
  exit 1
}
puts "model_check: passed at $corner"
