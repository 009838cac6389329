# Path report on bad inputs

set def_file [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/layout/final.def"}]
set spef_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/views/ogp.spef"}]
set work_dir build/figures/paths_bad
set passed 0
set failed 0

proc result {ok message} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts "paths_bad: [expr {$ok ? "PASS" : "FAIL"}] $message"
}

# Run the report and return its exit status and output
proc report {def spef} {
    global work_dir
    set ::env(PATHS_DEF) $def
    set ::env(PATHS_SPEF) $spef
    set ::env(PATHS_REPORT) $work_dir/paths.txt
    set status [catch {exec openroad -exit -no_init flow/report_paths.tcl 2>@1} output]
    return [list $status $output]
}

foreach path [list $def_file $spef_file] {
    if {![file readable $path]} {
        puts "paths_bad: cannot read $path: finish the layout first"
        puts "0 passed, 1 failed"
        exit 1
    }
}
file mkdir $work_dir

# Run on a missing SPEF
puts "paths_bad: running the report with a missing SPEF"
lassign [report $def_file $work_dir/missing.spef] status output
result [expr {$status && [string match "*FAIL cannot read $work_dir/missing.spef*" $output]}] \
    "a missing SPEF stops the report"

# Rename the staging macros in a copy of the DEF
# The staging classes then match no cell and must stop the report.
puts "paths_bad: renaming the staging macros in a copy of $def_file"
set input [open $def_file r]
set output [open $work_dir/renamed.def w]
set renamed 0
while {[gets $input line] >= 0} {
    incr renamed [regsub -all {u_stage\.u_(even|odd)\.u_macro} $line {u_stage.u_\1.u_memory} line]
    puts $output $line
}
close $input
close $output
if {!$renamed} { result 0 "no staging macro found in $def_file" }

puts "paths_bad: running the report on the renamed copy"
lassign [report $work_dir/renamed.def $spef_file] status output
result [expr {$status && [string match "*stage_write: no pins match*" $output]}] \
    "a class that matches nothing stops the report"
file delete $work_dir/renamed.def

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
