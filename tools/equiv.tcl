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

# Read the output pins of each cell and macro from the Liberty files
proc liberty_outputs {libraries} {
    set outputs {}
    foreach path $libraries {
        set channel [open $path rb]
        if {[string match *.gz $path]} { zlib push gunzip $channel }
        fconfigure $channel -translation auto
        set cell ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[string first ( $line] < 0 && [string first direction $line] < 0} continue
            if {[regexp {^\s*cell\s*\(\s*"?([^"\s)]+)} $line -> cell]} {
                dict set outputs $cell {}
                set pin ""
            } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^"\s)]+)} $line -> pin]} {
                continue
            } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction]} {
                if {$direction eq "output"} { dict lappend outputs $cell $pin }
                set pin ""
            }
        }
        close $channel
    }
    if {![dict size $outputs]} { fail "no cell in the Liberty files" }
    return $outputs
}

# Return the nets of a pin's connection, one name each
proc connection_nets {connection} {
    set nets {}
    foreach word [split [string map {\{ , \} ,} $connection] ,] {
        set word [string trim $word]
        if {$word eq "" || [regexp {^\d+'} $word]} continue
        lappend nets $word
    }
    return $nets
}

# Return the name of a port or net without its bit select
proc base_name {net} {
    if {[string index $net 0] eq "\\"} { return $net }
    return [regsub {\[\d+\]$} $net ""]
}

# Leave out the spare cells whose outputs drive nothing
# A cell is left out only when its name has the spare prefix and none of
# its outputs reaches a port or an input of a cell that stays, so a tie goes
# with the spare gates it feeds. A spare that an ECO has connected stays in
# the copy and is compared.
proc leave_out_spares {text prefix outputs record} {
    set statements [split $text ";"]
    set ports {}
    set loads {}
    set instances {}
    set index 0
    foreach statement $statements {
        set words [string trim $statement]
        if {[regexp {^output\s+(?:\[[^]]*\]\s*)?(\S+)$} $words -> port]} {
            dict set ports $port 1
        } elseif {[regexp {^assign\s} $words]} {
            foreach net [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?} $words] { dict incr loads $net }
        } elseif {[regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $words -> master name body]} {
            if {$master in {module input output wire inout reg assign}} { incr index; continue }
            set pins {}
            foreach {match pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                lappend pins $pin [connection_nets $connection]
            }
            set output_pins [expr {[dict exists $outputs $master] ? [dict get $outputs $master] : ""}]
            foreach {pin nets} $pins {
                if {$pin ni $output_pins} { foreach net $nets { dict incr loads $net } }
            }
            dict set instances $index [list [string trimleft $name \\] $master $pins]
        }
        incr index
    }

    # Sweep the dead spares, ties after the gates they feed
    set removed {}
    set changed 1
    while {$changed} {
        set changed 0
        dict for {index instance} $instances {
            lassign $instance name master pins
            if {[dict exists $removed $index] || ![string match $prefix* $name]} continue
            if {![dict exists $outputs $master] || ![llength [dict get $outputs $master]]} {
                fail "spare cell $name is a $master, whose outputs the Liberty files do not give"
            }
            set used 0
            foreach {pin nets} $pins {
                if {$pin ni [dict get $outputs $master]} continue
                foreach net $nets {
                    if {[dict exists $ports [base_name $net]] || ([dict exists $loads $net] && [dict get $loads $net] > 0)} {
                        set used 1
                    }
                }
            }
            if {$used} continue
            dict set removed $index $instance
            foreach {pin nets} $pins {
                if {$pin ni [dict get $outputs $master]} { foreach net $nets { dict incr loads $net -1 } }
            }
            set changed 1
        }
    }

    # Record what was left out, by cell
    set kinds {}
    set kept 0
    dict for {index instance} $instances {
        if {[dict exists $removed $index]} {
            dict incr kinds [lindex $instance 1]
        } elseif {[string match $prefix* [lindex $instance 0]]} {
            incr kept
        }
    }
    set channel [open $record w]
    puts $channel "left out [dict size $removed] spare cells that drive nothing, $kept spare cells compared"
    dict for {master count} $kinds { puts $channel "$count $master" }
    dict for {index instance} $removed { puts $channel "left out [lindex $instance 0] [lindex $instance 1]" }
    close $channel
    puts "equiv: left out [dict size $removed] spare cells that drive nothing, $kept spare cells compared"
    dict for {master count} $kinds { puts "equiv:   $count $master" }

    set kept_statements {}
    set index 0
    foreach statement $statements {
        if {![dict exists $removed $index]} { lappend kept_statements $statement }
        incr index
    }
    return [join $kept_statements ";"]
}

# Copy a netlist, without the chain outputs where scan is stitched and
# without the spare cells that drive nothing
proc copy_netlist {from to scan {spares {}}} {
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
    if {[llength $spares]} { set text [leave_out_spares $text {*}$spares] }
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}

if {![file readable build/tech/kit.tcl]} { fail "missing build/tech/kit.tcl" }
source build/tech/kit.tcl
source flow/settings.tcl

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
file mkdir build/equiv/$name
set work [exec realpath build/equiv/$name]
file delete -force $work/in $work/report.json $work/eqcheck.log $work/job.yaml
file mkdir $work/in
copy_netlist $netlist $work/in/net.v $scan [list $spare_prefix [liberty_outputs $slow_libs] $work/spares.txt]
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
