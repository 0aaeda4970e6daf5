# Copy of the final database with one slot gate's enable left open and another slot gate clocked from the clock port.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set gates [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    dict set gates [string map {\\ {}} [$inst getName]] $inst
  }
}

# NO CHECK
set open_gate [dict get $gates {u_slots.g_slot[0].u_slot.u_clock_gate.u_icg}]
[$open_gate findITerm ENA] disconnect
puts "opened the enable of [$open_gate getName]"

# EARLY CLOCK
# Taken off its branch onto the port net, the gate gets its clock some 200 ps early at SS.
set early_gate [dict get $gates {u_slots.g_slot[13].u_slot.u_clock_gate.u_icg}]
set clock_pin [$early_gate findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet clk]
puts "clocked [$early_gate getName] from the clk port"

file mkdir $build_dir/cases
write_db $build_dir/cases/clock_gate_faults.odb
