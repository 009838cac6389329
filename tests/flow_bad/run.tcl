# Routed layout check on bad copies

set layout_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/layout"}]
set work_dir $layout_dir/flow_bad
set passed 0
set failed 0

proc fail {message} {
    puts "flow_bad: $message"
    puts "0 passed, 1 failed"
    exit 1
}

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Run the check on the copy and hold it to the verdict of the case
# A bad copy is checked with no open items, a good one with the project's own.
proc run_check {label pending status_wanted line_wanted} {
    global env work_dir passed failed
    puts "flow_bad: running the routed layout check on the copy with $label"
    set env(LAYOUT_DIR) $work_dir
    if {$pending} {
        unset -nocomplain env(PENDING_FILES)
    } else {
        set env(PENDING_FILES) ""
    }
    set status [catch {exec openroad -exit -no_init flow/check_flow.tcl 2>@1} output]
    if {$status == $status_wanted && [string match "*$line_wanted*" $output]} {
        puts "flow_bad: $label: the check printed '$line_wanted' and exited $status as it must"
        incr passed
    } else {
        puts "flow_bad: $label: the check exited $status without '$line_wanted':\n$output"
        incr failed
    }
}

foreach name {final.def reports/final.figures reports/route.figures} {
    if {![file readable $layout_dir/$name]} { fail "cannot read $layout_dir/$name: route the design first" }
}

# Copy the routed layout and its stages' figures
puts "flow_bad: copying $layout_dir/final.def and its figures to $work_dir"
file mkdir $work_dir/reports
file copy -force $layout_dir/final.def $work_dir/final.def
foreach stage {route eco recover} {
    file delete $work_dir/reports/$stage.figures
    if {[file exists $layout_dir/reports/$stage.figures]} {
        file copy $layout_dir/reports/$stage.figures $work_dir/reports/$stage.figures
    }
}
set final_text [read_text $layout_dir/reports/final.figures]

# Write a setup miss into the final figures
set text $final_text
if {![regsub -line {^setup_ss_wns\s+\S+$} $text "setup_ss_wns -5.0" text]} { fail "no setup_ss_wns line" }
write_text $work_dir/reports/final.figures $text
run_check "a setup slack of -5 ps" 0 1 "check_flow: FAIL slack"

# Write router violations into the ECO figures
# The recovery stage routed nothing, as with its default settings, so the
# final layout carries the ECO stage's wires.
write_text $work_dir/reports/final.figures $final_text
write_text $work_dir/reports/recover.figures "changed_cells 0\nresized_cells 0\nrouted 0\nrouter_violations 0\n"
write_text $work_dir/reports/eco.figures "routed 1\nrouter_violations 3\nantenna_nets 0\n"
set env(FINISH_INPUT) recover
run_check "3 router violations after the ECO stage" 0 1 "check_flow: FAIL router_violations: 3 markers after the eco stage"

# Clear the ECO's violations again
write_text $work_dir/reports/eco.figures "routed 1\nrouter_violations 0\nantenna_nets 0\n"
run_check "no router violation after the ECO stage" 1 0 "check_flow: PASS router_violations: 0 markers after the eco stage"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
