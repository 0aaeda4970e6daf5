source [file join [file dirname [info script]] settings.tcl]

# One session for each corner: with several loaded, the fast view takes the slow clock-to-output.
# L2PF_VIEW_CORNER names the corner (SS, TT or FF); without it the session writes the abstract,
# the netlist and the constraints.
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set view_corner ""
if { [info exists ::env(L2PF_VIEW_CORNER)] } {
  set view_corner $::env(L2PF_VIEW_CORNER)
}

if { $view_corner eq "" } {
  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if { [[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design.v

  # CONSTRAINTS
  read_libraries $slow_libs
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc $root/flow/constraints/${design}_$mode.sdc
    write_sdc -digits 3 $views_dir/${design}_$mode.sdc
  }
  puts "views: wrote $design.lef, $design.v, ${design}_func.sdc and ${design}_shift.sdc"
  exit
}

# LIBERTY AND PARASITICS
if { $view_corner ni {SS TT FF} } {
  error "views: corner $view_corner is not SS, TT or FF"
}
set corner_libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${view_corner}_*.lib]] \
  $lib_dir/fakeregfile_64x64.lib]
read_libraries $corner_libs

# The timing model counts a port's driving cell into its arcs: on a clock port into every arc, on
# a data input into its setup and hold, where the top adds its own driver again. The views are
# written from a copy of the constraints without set_driving_cell.
set sdc_source $root/flow/constraints/${design}_func.sdc
set sdc_text [read [set handle [open $sdc_source]]]
close $handle
set driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]}
set first [string first $driver_line $sdc_text]
if { $first < 0 || $first != [string last $driver_line $sdc_text] } {
  error "views: $sdc_source has not exactly one line '$driver_line'"
}
set sdc_views $views_dir/${design}_func_undriven.sdc
set handle [open $sdc_views w]
puts -nonewline $handle [string map [list $driver_line ""] $sdc_text]
close $handle

file delete -force $views_dir/${design}_$view_corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$view_corner.spef
read_spef $views_dir/${design}_$view_corner.spef
set ::clock_tree_built 1
read_sdc $sdc_views
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views_dir/${design}_$view_corner.lib
foreach view [list ${design}_$view_corner.lib ${design}_$view_corner.spef] {
  if { ![file exists $views_dir/$view] || [file size $views_dir/$view] == 0 } {
    error "views: $view was not written"
  }
}
puts "views: wrote ${design}_$view_corner.lib and ${design}_$view_corner.spef"
