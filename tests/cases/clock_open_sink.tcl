# Copy of the final database with the clock pin of one register left open.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    break
  }
}
[$inst findITerm CLK] disconnect
puts "opened the clock pin of [$inst getName]"

file mkdir $build_dir/cases
write_db $build_dir/cases/clock_open_sink.odb
