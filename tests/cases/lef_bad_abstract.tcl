# Copy of the hand-off abstract with reg_ack on M4, no M3 obstruction and VDD on M8.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set handle [open $build_dir/views/l2pf.lef]
set text [read $handle]
close $handle

proc replace_once { text pattern replacement what } {
  set count [regsub $pattern $text $replacement text]
  if { $count != 1 } {
    error "lef_bad_abstract: $what matched $count times"
  }
  return $text
}
set text [replace_once $text {(PIN reg_ack\n(?:[^\n]*\n)*?\s*LAYER )M5} {\1M4} "reg_ack layer"]
set text [replace_once $text {\n\s*LAYER M3 ;\n(?:\s*RECT [^\n]*\n)+(\s*LAYER M4 ;)} "\n\\1" "M3 obstruction"]
set text [replace_once $text {(PIN VDD\n(?:[^\n]*\n)*?\s*LAYER )M9} {\1M8} "VDD layer"]
puts "moved reg_ack to M4, removed the M3 obstruction, moved VDD to M8"

file mkdir $build_dir/cases
set handle [open $build_dir/cases/lef_bad_abstract.lef w]
puts -nonewline $handle $text
close $handle
