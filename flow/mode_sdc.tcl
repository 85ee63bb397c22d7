source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The port delays come out against the register that the mode's SDC chose as
# the mean clock arrival, so the file needs nothing from outside the project.
set output $::env(OUTPUT)
write_sdc $output

# The writer's banner on the first line gives way to the generator's name.
set channel [open $output]
set text [read $channel]
close $channel
set end [string first "\n" $text]
if {![string match "*generated-by:*" [string range $text 0 $end]]} {
  stage_error "$output does not begin with the writer's banner"
}

# The port drivers come out tied to the slow library, which the other corners
# lack. Without the library name each corner finds its own BUFx4.
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
if {[string match "*set_driving_cell -library*" $text]} {
  stage_error "$output still ties a driver to a library"
}

set make_target [expr {[info exists ::env(MAKE_TARGET)] ? $::env(MAKE_TARGET) : "handoff"}]
set channel [open $output w]
puts -nonewline $channel "# Written by flow/mode_sdc.tcl (make $make_target) from $::env(SDC)[string range $text $end end]"
close $channel
