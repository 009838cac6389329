# Scan chains of the routed layout

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set chains_file [expr {[info exists ::env(CHAINS_FILE)] ? $::env(CHAINS_FILE) : "build/scan_sim/chains.txt"}]

proc fail {message} {
    puts "scan_chains: FAIL $message"
    exit 1
}

source $flow_dir/netlist_trace.tcl

# Read the layout
foreach path [list $tech_dir/kit.tcl $flow_dir/settings.tcl $layout_dir/final.def] {
    if {![file readable $path]} { fail "cannot read $path" }
}
source $tech_dir/kit.tcl
source $flow_dir/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
puts "scan_chains: reading $layout_dir/final.def"
read_def $layout_dir/final.def
set block [ord::get_db_block]

# Collect the scan flops
# Repair may resize a scan flop beyond the swapped sizes, so every master
# with a scan input counts.
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { dict set scan_flops $inst 0 }
}
puts "scan_chains: [dict size $scan_flops] scan flops"

# Trace each chain from scan_in to scan_out
set faults {}
set lines {}
for {set chain 0} {$chain < 16} {incr chain} {
    set expected_clock [expr {$chain == $scan_chain_bus ? "hclk" : "clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set clocks {}
    set complete 0
    while 1 {
        set next ""
        foreach {kind pin pin_inversions} [reached_pins $net] {
            if {$kind eq "bterm"} {
                if {[$pin getName] eq "scan_out\[$chain\]"} {
                    set next done
                    incr inversions $pin_inversions
                }
            } elseif {[[$pin getMTerm] getName] eq "SI"} {
                if {$next ne ""} { lappend faults "chain $chain forks at [[$pin getInst] getName]" }
                set next [$pin getInst]
                incr inversions $pin_inversions
            }
        }
        if {$next eq "done"} {
            set complete 1
            break
        }
        if {$next eq ""} {
            lappend faults "chain $chain breaks after $length flops"
            break
        }
        if {[dict get $scan_flops $next]} {
            lappend faults "chain $chain meets [$next getName] twice"
            break
        }
        dict set scan_flops $next 1
        incr length
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    if {!$complete} continue

    # Count the inversions from scan_in to scan_out
    # Every flop inverts through its QN, and so does each inverter that
    # repair put in the path.
    set clocks [dict keys $clocks]
    if {$clocks ne [list $expected_clock]} { lappend faults "chain $chain shifts on {$clocks}, not $expected_clock" }
    set inverted [expr {($length + $inversions) % 2}]
    lappend lines [format "%2d %5d %d %s" $chain $length $inverted $expected_clock]
    puts [format "scan_chains: chain %2d has %5d flops on %s and %d inverters between them, so scan_out gives scan_in %s" \
        $chain $length $expected_clock $inversions [expr {$inverted ? "inverted" : "as shifted in"}]]
}

# Check that every scan flop is chained
set left_out [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left_out} { lappend faults "$left_out scan flops are in no chain" }
if {[llength $faults]} { fail [join [lrange $faults 0 9] "; "] }

# Write the chains for the testbench
file mkdir [file dirname $chains_file]
set channel [open $chains_file w]
puts $channel "# chain flops inverted clock, from $layout_dir/final.def"
puts $channel [join $lines \n]
close $channel
puts "scan_chains: wrote $chains_file"
exit 0
