source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M8 are both horizontal, so the sparse M7 straps are what joins the lower grid to the
# M8 and M9 mesh. The M9 straps are the block's supply pins.
set m7_strap_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_strap_pitch -offset 4.0

# M8 and M9 hold no signal wires, so their straps take the deck's largest width (2.0 um) at its
# spacing for wide metal (1.0 um). The top feeds the M9 pins only at bumps, and the denser M8 also
# joins each M7 strap every 6 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the V6 and V8 cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Each fakeregfile draws its current through its M4 pins, so M5 straps cross them four times
# as densely as in the core.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Each 0.544 um strap with the 0.072 um wide-wire spacing on both sides blocks about 11 M7 tracks.
puts [format "pdn: a VDD and VSS pair of M7 straps every %.2f um blocks about %.1f%% of the M7 tracks" \
  $m7_strap_pitch [expr { 100.0 * 2 * (0.544 + 2 * 0.072) / $m7_strap_pitch }]]

report_design_area
write_db $build_dir/2_2_pdn.odb
