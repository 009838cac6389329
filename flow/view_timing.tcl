# Port timing from the hand-off views

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set delays $::env(VIEW_DELAYS)
set work_dir $::env(VIEW_WORK)
set top ogp
file mkdir $work_dir
set figures [open $work_dir/${design}_${delays}_${mode}_$corner.figures w]
puts "view_timing: $design design, $mode mode at $corner, port delays by $delays"

# Port groups, by interface
set groups {
    node    {node_valid node_data[*] node_mask[*] node_last node_ready}
    context {ctx_valid ctx_data[*] ctx_mask[*] ctx_last ctx_ready}
    point   {pt_valid pt_data[*] pt_ready}
    bus     {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hrdata[*] hreadyout hresp}
    scan    {scan_en scan_in[*] scan_out[*]}
    reset   {rst_n hresetn}
}

# Let the clock gates pass the clock with their test enable held
# The kit's ICG cells time their clock arc only under a condition on ENA and
# SE, which the timer does not take as true with SE held at 1. In the shift
# mode no rising edge would pass them, and the registers behind the six clock
# gates would go untimed. The session reads copies without that condition.
set libraries [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
file mkdir $work_dir/liberty_$corner
set copies {}
set dropped 0
foreach lib $libraries {
    if {[file extension $lib] eq ".gz"} {
        lappend copies $lib
        continue
    }
    set channel [open $lib r]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set gate 0
    set timing 0
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(\s*(\S+)\s*\)} $line - cell]} { set gate [string match ICG* $cell] }
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set timing 1
        } elseif {[regexp {^\s*(internal_power|pin|cell|leakage_power)\s*\(} $line]} {
            set timing 0
        }
        if {$gate && $timing && [regexp {^\s*when\s*:} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set copy $work_dir/liberty_$corner/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    lappend copies $copy
}
if {$dropped == 0} { error "view_timing: no clock gate condition found in the libraries of $corner" }
puts "view_timing: $dropped clock gate arcs made unconditional in copies of the $corner libraries"

# Load the corner's libraries
suppress_msg 1212
foreach lib $copies { read_liberty $lib }

# Load the block, or a test top that holds it as its Liberty view
if {$design eq "flat"} {
    read_verilog $view_dir/$top.v
    link_design $top
} else {
    read_liberty $view_dir/${top}_${mode}_$corner.lib
    set channel [open $view_dir/$top.v r]
    set netlist [read $channel]
    close $channel
    set names {}
    set declarations {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $netlist] {
        lappend names $name
        lappend declarations "    $direction $range$name;"
    }
    set connections [lmap name $names { string cat . $name ( $name ) }]
    set channel [open $work_dir/${top}_test_top.v w]
    puts $channel "module ${top}_test_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    $top u_$top ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $work_dir/${top}_test_top.v
    link_design ${top}_test_top
    puts "view_timing: test top with [llength $names] ports around the $top view of $mode at $corner"
}

# Split the mode's hand-off constraints into port delays and the rest
set sdc_file $view_dir/${top}_$mode.sdc
set channel [open $sdc_file r]
set command ""
set port_delays {}
set rest ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_(input|output)_delay\s} $command]} {
        lappend port_delays [string trim $command]
    } elseif {![regexp {^\s*current_design\s} $command] || $design eq "flat"} {
        append rest $command
    }
    set command ""
}
close $channel
if {![llength $port_delays]} { error "view_timing: $sdc_file sets no port delays" }

# Read the constraints
# With delays by reference, the hand-off constraints are read whole, as an
# integrator reads them. With delays by numbers, each port delay counts from
# the clock port instead, shifted by the mean clock arrival at the reference
# register, so that a Liberty view, which has no registers, can take it.
if {$delays eq "reference"} {
    read_sdc $sdc_file
} else {
    set rest_file $work_dir/${design}_${mode}_$corner.sdc
    set channel [open $rest_file w]
    puts -nonewline $channel $rest
    close $channel
    read_sdc $rest_file
}
if {$design eq "flat"} {
    read_spef $view_dir/$top.spef
}

# Turn the port delays into numbers
set number_file $work_dir/port_delays_${mode}_$corner.sdc
if {$delays eq "numbers" && $design eq "flat"} {
    set arrivals {}
    foreach command $port_delays {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $command - clock pin]} {
            error "view_timing: no reference pin in: $command"
        }
        if {[dict exists $arrivals $clock]} continue
        sta::redirect_string_begin
        report_arrival -digits 4 [get_pins $pin]
        set report [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report - early late]} {
            error "view_timing: no rising arrival of $clock at $pin in: $report"
        }
        dict set arrivals $clock [expr {($early + $late) / 2.0}]
        puts $figures "reference $clock $early $late"
        puts [format "view_timing: %s reaches %s at %.2f to %.2f ps, %.2f ps taken" $clock $pin $early $late \
            [dict get $arrivals $clock]]
    }
    set channel [open $number_file w]
    foreach command $port_delays {
        regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]} $command - direction value clock
        set shift [expr {$direction eq "input" ? [dict get $arrivals $clock] : -[dict get $arrivals $clock]}]
        regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $command {} command
        regsub {_delay [-0-9.]+ } $command [format {_delay %.4f } [expr {$value + $shift}]] command
        puts $channel $command
    }
    close $channel
}
if {$delays eq "numbers"} {
    if {![file readable $number_file]} { error "view_timing: no $number_file: time the flat design first" }
    source $number_file
}

# Report the worst slack and each group's
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set found {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

foreach side {max min} word {setup hold} {
    set found [worst $side]
    if {$found eq ""} { error "view_timing: no $word path at all" }
    puts $figures [format "worst %s %.3f" $word [lindex $found 0]]
    puts [format "view_timing: worst %s slack %.2f ps, %s to %s" $word {*}$found]
}
dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    foreach side {max min} word {setup hold} {
        set found {}
        if {[llength $inputs]} { set found [worst $side -from $inputs] }
        if {[llength $outputs]} {
            set other [worst $side -to $outputs]
            if {$found eq "" || ($other ne "" && [lindex $other 0] < [lindex $found 0])} { set found $other }
        }
        if {$found eq ""} {
            puts $figures "group $group $word none"
            puts "view_timing: $group $word no path"
        } else {
            puts $figures [format "group %s %s %.3f" $group $word [lindex $found 0]]
            puts [format "view_timing: %-7s %-5s %8.2f ps, %s to %s" $group $word {*}$found]
        }
    }
}
close $figures
