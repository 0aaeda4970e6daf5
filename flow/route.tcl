source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_cts.odb
read_corner_libraries
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $root/flow/constraints/l2pf_func.sdc

proc stamp { step } {
  puts [format "route: %s at %s" $step [clock format [clock seconds] -format %H:%M:%S]]
}

# GLOBAL ROUTE
stamp "global route"
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -guide_file $build_dir/5_route.guide \
  -congestion_report_file $report_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $report_dir/5_route_slack_global.rpt
puts [exec cat $report_dir/5_route_slack_global.rpt]

# REPAIR AFTER GLOBAL ROUTE
# The tree stage leaves setup near zero and hold met, so only the few paths that the routed
# wires push over are repaired. The passes are bounded, so a path that sizing cannot mend ends
# the repair instead of stalling it. scan_en is left free so that the scan hops keep their hold.
# The ASAP7 technology LEF has no antenna rules, so there is nothing for repair_antennas to do.
stamp "repair"
# FANOUT
# The placement repair drives the valid bits of the stream sets through chains of buffers whose
# last nets have about 100 loads in one column of cells. With the driver at the column's end the
# wire resistance, not the driver, sets the slew: one such net read 75 ps at its driver and 345 ps
# at its far loads once routed and extracted (FF), over the 320 ps limit, while global route had
# read it under the design repair's margin. A fanout limit in this session only (it is no
# specification limit and stays out of the constraints) splits such nets.
set route_max_fanout 64
set_max_fanout $route_max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns \
  -max_passes $route_repair_passes -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect
stamp "legalization"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt
check_placement -verbose -report_file_name $report_dir/5_route_check.rpt
estimate_parasitics -global_routing
report_corner_slack $report_dir/5_route_slack_repaired.rpt
puts [exec cat $report_dir/5_route_slack_repaired.rpt]

# SECOND REPAIR
# Legalizing the repair's cells and rerouting their nets can undo much of the repair: one run
# went from -7.4 to -41.6 ps on the link update. Slew, setup and hold are repaired once more on
# the rerouted nets, and the few cells that this moves are legalized again.
stamp "second repair"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns \
  -max_passes $route_repair_passes -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_second.rpt
check_placement -verbose -report_file_name $report_dir/5_route_check_second.rpt
estimate_parasitics -global_routing
report_corner_slack $report_dir/5_route_slack_second.rpt
puts [exec cat $report_dir/5_route_slack_second.rpt]
write_db $build_dir/5_1_global_route.odb

# DETAILED ROUTE
stamp "detailed route"
detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
stamp "done"

# The database and DEF are written ahead of any extraction, which drops the router's patches.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# REPORTS
# Each corner reads the extracted parasitics on its own, or the fast corner's hold is off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_corner_slack $report_dir/5_route_slack.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/5_route_paths_max_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/5_route_paths_min_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_route_electrical.rpt
report_design_area
puts [exec cat $report_dir/5_route_slack.rpt]
