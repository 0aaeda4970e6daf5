# COMMON
set root [file dirname [file dirname [file normalize [info script]]]]
set design l2pf
set build_dir $root/build/$design
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set report_dir $build_dir/reports
file mkdir $report_dir

set threads 4
if { [info exists ::env(NUM_THREADS)] && $::env(NUM_THREADS) ne "" } {
  set threads $::env(NUM_THREADS)
}
set_thread_count $threads

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set macro_master fakeregfile_64x64

# Restricted copies written by scripts/restrict_liberty.py; the kit's own files are never read.
set lib_dir $root/build/lib
set slow_libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_*.lib]] $lib_dir/fakeregfile_64x64.lib]

proc read_lefs { } {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libraries { libs } {
  if { [llength $libs] < 2 } {
    error "no restricted Liberty files under $::lib_dir (run make lib)"
  }
  foreach lib $libs {
    if { ![file exists $lib] } {
      error "missing Liberty file $lib"
    }
    read_liberty $lib
  }
}

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.52
set aspect_ratio 1.6
# Scan flops, ties, hold buffers, clock tree and repair over the synthesized cell area. The plan's
# first estimate was 1.5; the RTL of the return links measured 1.21 after the tree's repair
# (cell area 7,840 um2 over 6,457 synthesized), and the rest covers the repair after routing.
set growth 1.25
set core_margin 2.16
set west_band 36.0
set channel 24.0
set column_bottom 10.0
set column_gap 2.0
set keepout_size 15.0
set macro_halo 2.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING LAYERS
# Signals stay on M1 to M7, with M1 for cell pins only; M8 and M9 carry the supply alone.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT
set place_density 0.7
set setup_margin 0.0

# CLOCK TREE
# Repair after the tree sees the slow and the fast corner in one session.
set fast_libs [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_FF_*.lib]] $lib_dir/fakeregfile_64x64.lib]

proc read_corner_libraries { } {
  define_corners slow fast
  foreach corner {slow fast} libs [list $::slow_libs $::fast_libs] {
    if { [llength $libs] < 2 } {
      error "no restricted $corner Liberty files under $::lib_dir (run make lib)"
    }
    foreach lib $libs {
      if { ![file exists $lib] } {
        error "missing Liberty file $lib"
      }
      read_liberty -corner $corner $lib
    }
  }
}

proc report_corner_slack { file } {
  set report [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $report [format "%-5s %s wns %10.2f tns %12.2f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $report
}

set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 30
# At 80 um one leaf buffer drove 30 registers over 36 by 78 um, and 14 of its clock pins read
# 82 ps of slew at TT against the 60 ps limit (runs/signoff-1.rst).
set clock_cluster_diameter 50
# Register leaves whose clock-pin slew is estimated above this at SS after the tree get the
# stronger buffer (15 of 120 leaves on the build of runs/signoff-4.rst).
set leaf_weak_buffer BUFx8_ASAP7_75t_L
set leaf_strong_buffer BUFx12_ASAP7_75t_L
set leaf_slew_limit 45.0
# Gated branches: the gate drives one buffer, which drives leaf buffers of up to 24 registers.
set gate_driver_buffer BUFx12_ASAP7_75t_L
set gate_leaf_buffer BUFx8_ASAP7_75t_L
set gate_cluster_size 24
# Useful skew: a BUFx2 driving one clock buffer adds about 20 ps at SS.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_step 20.0
set skew_margin 5.0
set skew_rounds 2
# Registers on port paths stay within this much of their clock's mean arrival.
set skew_port_window 30.0
set cts_repair_passes 10
# Global route read 50 ps worse than the placement estimate after the tree on the first run of
# the return-link RTL, so the repair after the tree aims 20 ps above zero.
set cts_setup_margin 20.0
# Added to every hold check at both corners, above the fakeregfile's own 50 ps.
set hold_margin 15.0
# Scan hops get buffers in front of SI for at most this many rounds.
set hop_rounds 6
# The flops that begin and end the restitched chains stay this near their clock's mean arrival
# at SS, below the useful skew's port window, since they are chosen before the routed wires.
set scan_port_window 20.0
# Hold buffers may add at most this share of the instances.
set hold_buffer_percent 4

# ROUTING
set route_layer_adjustment 0.25
# Repair after global route: at most the worst tenth of the failing endpoints and a bounded number
# of passes. Routed and extracted setup read about 20 ps worse than global route on the first run
# (runs/route-1.rst), so the repair aims 25 ps above zero. Design repair leaves a fifth of the
# slew limit: with a tenth, one net of 100 loads read 337 ps at FF against the 320 ps limit once
# routed and extracted (runs/signoff-4.rst).
set route_setup_margin 25.0
set route_slew_margin 20
set route_repair_tns 10
set route_repair_passes 4
set route_end_iteration 64
