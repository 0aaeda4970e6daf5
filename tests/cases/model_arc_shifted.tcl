# Copy of the SS timing model with the setup of tr_addr[5] made 40 ps longer.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set handle [open $build_dir/views/l2pf_SS.lib]
set text [read $handle]
close $handle

set pattern {(pin\("tr_addr\[5\]"\) \{(?:[^\n]*\n)*?\s*timing_type : setup_rising;\n\s*rise_constraint\(scalar\) \{\n\s*values\(")([-0-9.]+)"}
if { ![regexp -indices $pattern $text -> head value] } {
  error "model_arc_shifted: no setup arc of tr_addr\[5\] in the SS model"
}
set old [string range $text {*}$value]
set new [format %.5f [expr { $old + 40.0 }]]
set text [string replace $text {*}$value $new]
puts "setup of tr_addr\[5\] rising: $old ps changed to $new ps"

file mkdir $build_dir/cases
set handle [open $build_dir/cases/l2pf_SS_arc_shifted.lib w]
puts -nonewline $handle $text
close $handle
