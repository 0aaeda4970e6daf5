# Copy of the SS early model with both clock-to-output tables of tr_ready moved by MODEL_ARC_SHIFT ps
# (-20 unless set), written as cases/l2pf_SS_early_arc_shifted_SHIFT.lib.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set handle [open $build_dir/views/l2pf_SS_early.lib]
set text [read $handle]
close $handle

set shift -20.0
if { [info exists ::env(MODEL_ARC_SHIFT)] && $::env(MODEL_ARC_SHIFT) ne "" } {
  set shift $::env(MODEL_ARC_SHIFT)
}
# The pin's group up to its closing brace at the pin's indent, then its arc from clk.
if { ![regexp -indices {\n    pin\("tr_ready"\) \{\n.*?\n    \}\n} $text pin_range] } {
  error "model_early_arc_shifted: no pin tr_ready in the SS early model"
}
set pin_text [string range $text {*}$pin_range]
if { ![regexp -indices {related_pin : "clk";\n\s*timing_type : rising_edge;\n(.*?)\n      \}\n} $pin_text -> arc_range] } {
  error "model_early_arc_shifted: no clock-to-output arc of tr_ready in the SS early model"
}
set arc_text [string range $pin_text {*}$arc_range]
set moved 0
set new_arc {}
set table ""
foreach line [split $arc_text "\n"] {
  if { [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table] } {
  } elseif { [regexp {^\s*(rise_transition|fall_transition)\(} $line] } {
    set table ""
  } elseif { $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] } {
    set line "$head[join [lmap value [split $values ,] { format %.5f [expr { [string trim $value] + $shift }] }] ,]$tail"
    incr moved
  }
  lappend new_arc $line
}
if { $moved != 2 } {
  error "model_early_arc_shifted: moved $moved tables of tr_ready, expected 2"
}
set pin_text [string replace $pin_text {*}$arc_range [join $new_arc "\n"]]
set text [string replace $text {*}$pin_range $pin_text]
puts "clock-to-output of tr_ready in the early model moved by $shift ps"

file mkdir $build_dir/cases
set handle [open $build_dir/cases/l2pf_SS_early_arc_shifted_[expr { int($shift) }].lib w]
puts -nonewline $handle $text
close $handle
