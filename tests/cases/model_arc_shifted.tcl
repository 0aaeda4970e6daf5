# Copy of the SS timing model with the setup of tr_addr[5] moved by MODEL_ARC_SHIFT ps (40 unless
# set), written as cases/l2pf_SS_arc_shifted_SHIFT.lib.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set handle [open $build_dir/views/l2pf_SS.lib]
set text [read $handle]
close $handle

set shift 40.0
if { [info exists ::env(MODEL_ARC_SHIFT)] && $::env(MODEL_ARC_SHIFT) ne "" } {
  set shift $::env(MODEL_ARC_SHIFT)
}
set pattern {(pin\("tr_addr\[5\]"\) \{(?:[^\n]*\n)*?\s*timing_type : setup_rising;\n\s*rise_constraint\(scalar\) \{\n\s*values\(")([-0-9.]+)("\);\n\s*\}\n\s*fall_constraint\(scalar\) \{\n\s*values\(")([-0-9.]+)"}
if { ![regexp -indices $pattern $text -> head rise middle fall] } {
  error "model_arc_shifted: no setup arc of tr_addr\[5\] in the SS model"
}
# The fall value lies behind the rise value, so it is replaced first.
foreach edge {fall rise} {
  set indices [set $edge]
  set old [string range $text {*}$indices]
  set new [format %.5f [expr { $old + $shift }]]
  set text [string replace $text {*}$indices $new]
  puts "setup of tr_addr\[5\] $edge: $old ps changed to $new ps"
}

file mkdir $build_dir/cases
set handle [open $build_dir/cases/l2pf_SS_arc_shifted_[expr { int($shift) }].lib w]
puts -nonewline $handle $text
close $handle
