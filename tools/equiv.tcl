# Equivalence of a netlist
#
# Run as: tclsh tools/equiv.tcl NAME NETLIST ?-stages DIR? ?-golden NETLIST? ?-scan?
# Without -golden the netlist is proved against the RTL, with it against that
# netlist, register by register. Writes build/equiv/NAME and exits 0 only on a
# proof.

proc fail {message} {
    puts stderr "equiv: $message"
    exit 1
}

set rest [lassign $argv name netlist]
set stages ""
set golden ""
set scan 0
while {[llength $rest]} {
    set rest [lassign $rest option]
    switch -- $option {
        -stages { set rest [lassign $rest stages] }
        -golden { set rest [lassign $rest golden] }
        -scan { set scan 1 }
        default { fail "unknown option $option" }
    }
}
set budget_seconds 3600

proc run {log args} {
    puts "equiv: [join $args]"
    set status [catch {exec {*}$args >& $log} message options]
    if {$status} {
        set code [lindex [dict get $options -errorcode] 2]
        if {$code eq ""} { set code 1 }
        return $code
    }
    return 0
}

# Copy a netlist, without the chain outputs where scan is stitched
proc copy_netlist {from to scan} {
    if {![file readable $from]} { fail "missing netlist $from" }
    set channel [open $from r]
    set text [read $channel]
    close $channel
    if {$scan} {
        if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text]} {
            fail "no scan_out port in $from"
        }
        set head_end [string first ";" $text [string first "module" $text]]
        set head [string range $text 0 $head_end]
        set removed [regsub {,\s*scan_out\s*\)} $head {)} head]
        incr removed [regsub {([(,])\s*scan_out\s*,} $head {\1} head]
        if {$removed != 1} { fail "scan_out is not in the port list of $from" }
        set text $head[string range $text [expr {$head_end + 1}] end]
    }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}

if {![file readable build/tech/kit.tcl]} { fail "missing build/tech/kit.tcl" }
source build/tech/kit.tcl

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
file mkdir build/equiv/$name
set work [exec realpath build/equiv/$name]
file delete -force $work/in $work/report.json $work/eqcheck.log $work/job.yaml
file mkdir $work/in
copy_netlist $netlist $work/in/net.v $scan
set libraries [join [lmap lib $slow_libs { format '%s' $lib }] {, }]

if {$golden ne ""} {
    # Against a netlist, register by register
    copy_netlist $golden $work/in/golden.v $scan
    set channel [open $work/job.yaml w]
    puts $channel "input_paths: \['in/golden.v', 'in/net.v'\]"
    puts $channel "registers: paired"
} else {
    # Write the reference from the RTL files in the order of the design description
    set channel [open design.json r]
    set description [read $channel]
    close $channel
    set files [lmap file [regexp -all -inline {"rtl/[^"]+\.v"} $description] { file normalize [string trim $file \"] }]
    if {![llength $files]} { fail "no RTL file in design.json" }
    set reference [list gatesyn ref --top ogp --threads 4 -o $work/in/ref.v --findings $work/in/ref.findings]
    foreach lib $slow_libs { lappend reference --lib $lib }
    if {$scan} { lappend reference --remove-port scan_out }
    if {[run $work/ref.log {*}$reference {*}$files]} { fail "the reference was not written, see $work/ref.log" }
    if {$stages ne ""} {
        if {![file isdirectory $stages]} { fail "missing stages $stages" }
        file copy -force $stages $work/in/st
    }

    # Let an x of the RTL take any value where the reference reports one
    set golden_x free
    set channel [open $work/in/ref.findings r]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} {
            puts "equiv: the reference holds an x: $line"
            set golden_x dont_care
        }
    }
    close $channel

    set channel [open $work/job.yaml w]
    puts $channel "input_paths:"
    puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts $channel "mode: replace"
    puts $channel "golden_x: $golden_x"
    puts $channel "coarse_cells: true"
    if {$stages ne ""} { puts $channel "hints: \['in/st'\]" }
}

# Finish the job
puts $channel "verilog_design1_top: 'ogp'"
puts $channel "verilog_design2_top: 'ogp'"
puts $channel "liberty_files: \[$libraries\]"
puts $channel "clock: \['clk', 'hclk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "threads: 4"
puts $channel "budget_wall_s: $budget_seconds"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# Prove, from the real folder
set start [clock seconds]
cd $work
set code [run run.log eqcheck --config job.yaml]
set seconds [expr {[clock seconds] - $start}]
puts "equiv: $name took $seconds s and ended with $code"
if {$code != 0} { fail "$name is not proved equal (exit $code), see $work/run.log" }
puts "equiv: $name is proved equal"
