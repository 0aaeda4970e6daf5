source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_2_pdn.odb
read_libraries $slow_libs

set sdc_file $root/flow/constraints/l2pf_func.sdc
if { ![file exists $sdc_file] } {
  error "missing constraints $sdc_file"
}
read_sdc $sdc_file

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# These flops have no scan twin.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# SCAN FLOPS
source $root/flow/scan_swap.tcl

# TIES AND PORT BUFFERS
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}
buffer_ports

# buffer_ports leaves inputs under case analysis (scan_en) unbuffered.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk} } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 } {
    set load_master [[[lindex $loads 0] getInst] getMaster]
    if { [regexp {^BUF} [$load_master getName]] } {
      continue
    }
  }
  puts "place: buffering input [$bterm getName]"
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
    -buffer_name input_[$bterm getName] -net_name [$bterm getName]_buffered
}
global_connect

# GLOBAL PLACEMENT
# Cell padding, or a target density near the uniform one, made the timing-driven placement
# diverge late on this floorplan (half-perimeter wirelength rose up to 2.7 times). Congestion is
# estimated afterwards.
global_placement -timing_driven -density $place_density

# KEEP-OUT
# The global placer reads the keep-out's blockage and its cut rows only as full bins in its density
# model, and stops at 10% overflow, so a few cells can end partly or wholly inside it: on the build
# of release 1.1, two cells 0.09 um over its west edge and a buffer that the timing-driven repair
# inserted 1.2 um inside. Each movable cell that overlaps a hard placement blockage moves to the
# nearer of the blockage's west and south edges, so that the global placement that scan stitching
# and the floorplan check read has none there.
set moved 0
set largest 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
         || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax] } {
      continue
    }
    lassign [$inst getLocation] x y
    set west [expr { [$cell xMax] - [$box xMin] }]
    set south [expr { [$cell yMax] - [$box yMin] }]
    if { $west <= $south } {
      $inst setLocation [expr { $x - $west }] $y
    } else {
      $inst setLocation $x [expr { $y - $south }]
    }
    set distance [expr { min($west, $south) }]
    puts [format "global_place: moved %s (%s) %.3f um out of the blockage" [$inst getName] \
      [[$inst getMaster] getName] [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
    incr moved
    set largest [expr { max($largest, $distance) }]
  }
}
puts [format "global_place: %d cells moved out of placement blockages, the largest move %.3f um" \
  $moved [expr { $largest / double([$block getDbUnitsPerMicron]) }]]
estimate_parasitics -placement
report_worst_slack -max > $report_dir/3_1_global_place_slack.rpt

write_db $build_dir/3_1_global_place.odb
