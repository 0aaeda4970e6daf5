source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_2_restitch.odb
read_corner_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
set sdc_file $root/flow/constraints/l2pf_func.sdc
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_corner_slack $report_dir/4_cts_slack_skewed.rpt
puts [exec cat $report_dir/4_cts_slack_skewed.rpt]

# SETUP
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes $cts_repair_passes -verbose
write_db $build_dir/4_3_setup.odb

# SCAN HOPS
# A scan flop's SI is wired straight to the previous flop's output, so a hop into a group that the
# tree or the useful skew delayed fails hold. The chains were reordered by clock arrival before
# this session, and the hops still failing are mostly the steps between clock nets. The hold
# repair stalls on these hops, so each failing SI gets BUFx2 cells in front of it, first as many
# as its slack asks at about 15 ps each, then one a round until the hops pass with the hold
# margin. scan_en is left free so that the shift mode's paths are timed.
unset_case_analysis [get_ports scan_en]
set hop_buffers 0
for { set round 1 } { $round <= $hop_rounds } { incr round } {
  set hops {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin lib_pin_name] eq "SI" } {
      lappend hops [list $pin [get_property $path slack]]
    }
  }
  puts "cts: scan hop round $round, [llength $hops] SI pins below the hold margin"
  if { ![llength $hops] } {
    break
  }
  foreach hop $hops {
    lassign $hop pin slack
    set count 1
    if { $round == 1 } {
      set count [expr { max(1, int(ceil(($hold_margin - $slack) / 15.0))) }]
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $skew_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name hold_scan_$hop_buffers -net_name hold_scan_net_$hop_buffers
      incr hop_buffers
    }
  }
  estimate_parasitics -placement
}
puts "cts: $hop_buffers buffers on scan hops"

# HOLD
# Bounded in buffers; what it leaves is listed in the reports.
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $report_dir/4_cts_hold_before_repair.rpt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 \
  > $report_dir/4_cts_hold_after_repair.rpt
set_case_analysis 0 [get_ports scan_en]
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_cts_check.rpt
estimate_parasitics -placement

# SHIFT MODE
# Both clocks at the 10 ns shift rate, every scan flop on its scan input.
read_sdc $root/flow/constraints/l2pf_shift.sdc
report_corner_slack $report_dir/4_cts_slack_shift.rpt
puts "cts: shift mode"
puts [exec cat $report_dir/4_cts_slack_shift.rpt]
read_sdc $sdc_file

# REPORTS
report_corner_slack $report_dir/4_cts_slack.rpt
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $report_dir/4_cts_skew.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $report_dir/4_cts_skew.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_paths_max_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_paths_min_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.rpt
report_cell_usage -file $report_dir/4_cts_cells.rpt
report_design_area
puts [exec cat $report_dir/4_cts_slack.rpt]

write_db $build_dir/4_cts.odb
