# Copy of the hand-off abstract with the M1 obstruction over the whole outline, the keep-out
# included, as the abstract of release 1.1 had it; written as cases/lef_keepout_obstructed.lef.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $root/build/l2pf
if { [info exists ::env(L2PF_BUILD_DIR)] && $::env(L2PF_BUILD_DIR) ne "" } {
  set build_dir [file normalize $::env(L2PF_BUILD_DIR)]
}
set handle [open $build_dir/views/l2pf.lef]
set text [read $handle]
close $handle

if { ![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height] } {
  error "lef_keepout_obstructed: no SIZE in the abstract"
}
set count [regsub {(\n\s*LAYER M1 ;\n)(?:\s*RECT [^\n]*\n)+} $text "\\1     RECT  0 0 $width $height ;\n" text]
if { $count != 1 } {
  error "lef_keepout_obstructed: the M1 obstruction matched $count times"
}
puts "M1 obstruction set to the whole outline, 0 0 $width $height"

file mkdir $build_dir/cases
set handle [open $build_dir/cases/lef_keepout_obstructed.lef w]
puts -nonewline $handle $text
close $handle
