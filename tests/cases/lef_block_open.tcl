# Copy of the hand-off abstract whose M3 obstruction keeps only its first rectangle, so that the
# block's own area west of the keep-out is open on M3; written as cases/lef_block_open.lef.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set handle [open $build_dir/views/l2pf.lef]
set text [read $handle]
close $handle

set count [regsub {(\n\s*LAYER M3 ;\n\s*RECT [^\n]*\n)(?:\s*RECT [^\n]*\n)+} $text "\\1" text]
if { $count != 1 } {
  error "lef_block_open: an M3 obstruction of two rectangles matched $count times"
}
puts "M3 obstruction cut to its first rectangle"

file mkdir $build_dir/cases
set handle [open $build_dir/cases/lef_block_open.lef w]
puts -nonewline $handle $text
close $handle
