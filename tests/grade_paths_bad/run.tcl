# Path classes at a speed grade on bad inputs

set def_file [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/layout/place.def"}]
set work_dir build/figures/grade_paths_bad
set passed 0
set failed 0

proc result {ok message} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts "grade_paths_bad: [expr {$ok ? "PASS" : "FAIL"}] $message"
}

# Run the script on one session and return its exit status and output
proc run {grade layout parasitics} {
    global work_dir
    set environment [list GRADE=$grade GRADE_PATHS_LAYOUT=$layout GRADE_PATHS_PARASITICS=$parasitics \
        GRADE_PATHS_OUT=$work_dir/out GRADE_PATHS_SESSIONS=func_ss]
    set status [catch {exec env {*}$environment openroad -exit -no_init flow/grade_paths.tcl 2>@1} output]
    return [list $status $output]
}

if {![file readable $def_file]} {
    puts "grade_paths_bad: cannot read $def_file: place the design first"
    puts "0 passed, 1 failed"
    exit 1
}
file mkdir $work_dir

# Run with an unknown grade and with a missing SPEF
puts "grade_paths_bad: running with grade 1500"
lassign [run 1500 $def_file placement] status output
result [expr {$status && [string match "*FAIL unknown grade '1500'*" $output]}] "an unknown grade stops the script"

puts "grade_paths_bad: running with a missing SPEF"
lassign [run 1600 $def_file $work_dir/missing.spef] status output
result [expr {$status && [string match "*FAIL cannot read $work_dir/missing.spef*" $output]}] \
    "a missing SPEF stops the script"

# Rename the node side's hashers in a copy of the DEF
# The node hash class then matches no cell and must stop the session.
puts "grade_paths_bad: renaming the node side's hashers in a copy of $def_file"
set input [open $def_file r]
set copy [open $work_dir/renamed.def w]
set renamed 0
while {[gets $input line] >= 0} {
    incr renamed [regsub -all {u_node_in\.g_slot\\\[([0-9]+)\\\]\.u_hash\.} $line {u_node_in.g_slot\\[\1\\].u_mixer.} line]
    puts $copy $line
}
close $input
close $copy
if {!$renamed} { result 0 "no node hasher found in $def_file" }

puts "grade_paths_bad: running on the renamed copy"
lassign [run 1600 $work_dir/renamed.def placement] status output
result [expr {$status && [string match {*node_hash: no cells match u_node_in.g_slot\*.u_hash.\**} $output]}] \
    "a class that matches nothing stops the script"
file delete $work_dir/renamed.def

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
