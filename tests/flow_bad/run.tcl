# Routed layout check on a missed slack

set layout_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/layout"}]
set work_dir $layout_dir/flow_bad

proc fail {message} {
    puts "flow_bad: $message"
    puts "0 passed, 1 failed"
    exit 1
}

foreach name {final.def reports/final.figures reports/route.figures} {
    if {![file readable $layout_dir/$name]} { fail "cannot read $layout_dir/$name: route the design first" }
}

# Copy the routed layout with a setup miss written into its figures
puts "flow_bad: writing a setup slack of -5 ps into a copy of $layout_dir/reports/final.figures"
file mkdir $work_dir/reports
file copy -force $layout_dir/final.def $work_dir/final.def
file copy -force $layout_dir/reports/route.figures $work_dir/reports/route.figures
set channel [open $layout_dir/reports/final.figures r]
set text [read $channel]
close $channel
if {![regsub -line {^setup_ss_wns\s+\S+$} $text "setup_ss_wns -5.0" text]} { fail "no setup_ss_wns line" }
set channel [open $work_dir/reports/final.figures w]
puts -nonewline $channel $text
close $channel

# Run the check with no open items; it must fail on slack
puts "flow_bad: running the routed layout check on the copy"
set env(LAYOUT_DIR) $work_dir
set env(PENDING_FILES) ""
set status [catch {exec openroad -exit -no_init flow/check_flow.tcl 2>@1} output]
if {!$status} { fail "the check passed a layout with negative slack" }
if {![string match "*FAIL slack*" $output]} { fail "the check failed, but not on slack:\n$output" }
puts "flow_bad: the check failed on the slack as it must"
puts "1 passed, 0 failed"
