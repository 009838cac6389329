# Floorplan check on a bad pin order, a stray flop and waivers that no longer fit

set layout_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/layout"}]
set work_dir $layout_dir/floorplan_bad
set first {node_data[0]}
set second {node_data[40]}

proc fail {message} {
    puts "floorplan_bad: $message"
    puts "0 passed, 1 failed"
    exit 1
}

foreach name {floorplan.def place.def} {
    if {![file readable $layout_dir/$name]} { fail "cannot read $layout_dir/$name: place the design first" }
}
file mkdir $work_dir
file copy -force $layout_dir/floorplan.def $work_dir/floorplan.def

# Swap the places of two north pins in a copy of the placed DEF
puts "floorplan_bad: swapping $first and $second in a copy of $layout_dir/place.def"
set channel [open $layout_dir/place.def r]
set text [read $channel]
set original $text
close $channel
set pins_start [string first "\nPINS " $text]
set pins_end [string first "\nEND PINS" $text]
if {$pins_start < 0 || $pins_end < 0} { fail "no PINS section in the DEF" }
set pins [string range $text $pins_start $pins_end]
set places {}
foreach name [list $first $second] {
    regsub -all {[][]} $name {\\&} escaped
    set pattern "- $escaped \[^;\]*?\\+ (?:PLACED|FIXED) \\( (-?\\d+) (-?\\d+) \\)"
    if {![regexp -indices -- $pattern $pins match x y]} { fail "no placed pin $name in the DEF" }
    lappend places $x $y
}
lassign $places first_x first_y second_x second_y
set first_text [string range $pins {*}$first_x]
set second_text [string range $pins {*}$second_x]

# Replace the later place first, so that the earlier one keeps its offsets
foreach {range replacement} [lsort -integer -decreasing -stride 2 -index {0 0} \
        [list $first_x $second_text $second_x $first_text]] {
    set pins [string replace $pins {*}$range $replacement]
}
set text [string replace $text $pins_start $pins_end $pins]
set channel [open $work_dir/place.def w]
puts -nonewline $channel $text
close $channel

# Run the check, which must fail on the north pins
puts "floorplan_bad: running the floorplan check on the bad copy"
set status [catch {exec env CHECK_DIR=$work_dir openroad -exit -no_init flow/check_floorplan.tcl 2>@1} output]
foreach line [split $output \n] {
    if {[string match "check_floorplan: FAIL*" $line]} { puts "floorplan_bad: saw $line" }
}
if {!$status} { fail "the check passed a DEF with two pins swapped" }
if {![regexp {check_floorplan: FAIL north_pins:[^\n]*node_data\[(0|40)\]} $output]} {
    fail "the check failed, but not on the swapped pins"
}
puts "floorplan_bad: the check failed on the swapped pins, as it must"

# Rename a synchronizer first stage in a copy of the placed DEF
# Under another name it is a plain flop outside the chains that is neither
# a first stage nor a spare.
set first_stage {u_regs.u_sync_push_request.sync_stage1}
set stray {u_regs.u_sync_push_request.sync_capture}
puts "floorplan_bad: renaming $first_stage to $stray in a copy of $layout_dir/place.def"
set count [regsub -all -- [string map {. \\.} $first_stage] $original $stray renamed]
if {!$count} { fail "no instance $first_stage in the DEF" }
set channel [open $work_dir/place.def w]
puts -nonewline $channel $renamed
close $channel

# Run the check, which must fail on the plain flops
puts "floorplan_bad: running the floorplan check on the renamed copy"
set status [catch {exec env CHECK_DIR=$work_dir openroad -exit -no_init flow/check_floorplan.tcl 2>@1} output]
foreach line [split $output \n] {
    if {[string match "check_floorplan: FAIL*" $line]} { puts "floorplan_bad: saw $line" }
}
if {!$status} { fail "the check passed a DEF with a plain flop outside the chains" }
if {![regexp {check_floorplan: FAIL plain_flops:[^\n]*sync_capture} $output]} {
    fail "the check failed, but not on the renamed flop"
}
puts "floorplan_bad: the check failed on the renamed flop, as it must"

# Waivers that no longer fit: one whose largest waived utilization lies below
# the layout's, and one that waives a check that passes. The check must fail
# on each, on the unchanged layout.
proc run_waived {layout_dir work_dir name text pattern what} {
    set path $work_dir/$name.tsv
    set channel [open $path w]
    puts $channel $text
    close $channel
    puts "floorplan_bad: running the floorplan check with the waiver $text"
    set status [catch {exec env CHECK_DIR=$layout_dir FLOORPLAN_WAIVERS=$path openroad -exit -no_init flow/check_floorplan.tcl 2>@1} output]
    foreach line [split $output \n] {
        if {[string match "check_floorplan: FAIL*" $line]} { puts "floorplan_bad: saw $line" }
    }
    if {!$status} { fail "the check passed with $what" }
    if {![regexp $pattern $output]} { fail "the check failed, but not on $what" }
    puts "floorplan_bad: the check failed with $what, as it must"
}
run_waived $layout_dir $work_dir low "utilization\t0.50\ta waiver below the layout's utilization" \
    {check_floorplan: FAIL utilization:[^\n]*beyond its waiver up to 0.50} "a waiver below the utilization"
run_waived $layout_dir $work_dir passing "outline\t1.0\ta waiver of a check that passes" \
    {check_floorplan: FAIL outline:[^\n]*take the waiver off} "a waiver of a passing check"
file delete -force $work_dir
puts "4 passed, 0 failed"
