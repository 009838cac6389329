# Session after placement

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
if {![file readable $tech_dir/kit.tcl]} {
    error "no technology set-up in $tech_dir: run the set-up first"
}
source $tech_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/margins.tcl

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ogp_func.sdc"}]
set report_dir $layout_dir/reports
file mkdir $report_dir
if {![file readable $layout_dir/$stage_input.odb]} {
    error "no $stage_input database in $layout_dir: run the earlier stage first"
}

# Pin the thread count so that runs repeat exactly
set_thread_count 8

# Load the slow and fast corners
# Setup is judged at SS and hold at FF. The macros have a typical view
# only, which serves both corners.
define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $layout_dir/$stage_input.odb
set_dont_use $dont_use_cells
source $flow_dir/layer_rc.tcl

# Write the stage's slack figures and worst paths
# The figures file holds one name and value a line, in ps, for the
# correlation report.
proc report_stage {stage} {
    global report_dir
    set figures [open $report_dir/$stage.figures w]
    foreach {name corner side} {setup_ss ss max hold_ss ss min setup_ff ff max hold_ff ff min} {
        set scene [sta::find_scene $corner]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $figures [format "%s_wns %.2f" $name $wns]
        puts $figures [format "%s_tns %.2f" $name $tns]
        puts [format "%s: %s worst slack %.1f ps, total negative %.1f ps" $stage $name $wns $tns]
    }
    close $figures
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/${stage}_setup_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/${stage}_hold_ff.rpt
    report_clock_skew -digits 1 > $report_dir/${stage}_skew.rpt
    report_clock_skew -hold -digits 1 >> $report_dir/${stage}_skew.rpt
    report_clock_latency -digits 1 > $report_dir/${stage}_latency.rpt
    report_design_area
}

# Give every port that lost its buffer a buffer of its own
# Timing repair can move loads onto a port's net, which leaves the port
# driving logic directly. A new buffer then takes every load of that net.
proc buffer_bare_ports {stage} {
    global buffer_cell
    set block [ord::get_db_block]
    set added 0
    foreach term [$block getBTerms] {
        if {[$term getName] in {clk hclk}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "BLOCK"} continue
            if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal] && ![regexp {^(BUF|HB)} [$master getName]]} { set bare 1 }
            if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|HB)} [$master getName]]} { set bare 1 }
        }
        if {!$bare} continue
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -buffer_name ${stage}_port_buffer_$added -net_name ${stage}_port_net_$added
        incr added
    }
    puts "$stage: $added ports given a buffer of their own"
    return $added
}

# Return the fill cells in every threshold flavour that the library holds
# The placer fills a gap only with cells of its neighbours' implant, so the
# set-up's LVT list is taken in each flavour.
proc fill_masters {} {
    global fill_cells
    set masters {}
    foreach cell $fill_cells {
        foreach flavour {L SL R} {
            set name [regsub {_[A-Z]+$} $cell _$flavour]
            if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend masters $name }
        }
    }
    return $masters
}

# Route in detail and return the count of the router's violations
proc route_in_detail {report} {
    global signal_layers
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    if {![file exists $report]} { error "the router wrote no report $report" }
    set channel [open $report r]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $violations
}

# Check that every spare cell stands where placement put it
# The placement stage records each spare's master, location and
# orientation in a property of the block. A database without the record
# must hold no spare. A stage fails if a spare was moved, resized, removed
# or added, or lost its locked status.
proc check_spares {stage} {
    global spare_prefix
    set expected {}
    set record [odb::dbStringProperty_find [ord::get_db_block] spare_cells]
    if {$record ne "NULL"} {
        foreach line [split [$record getValue] \n] {
            if {$line eq ""} continue
            lassign [split $line \t] name master x y orient
            dict set expected $name [list $master $x $y $orient LOCKED]
        }
    }
    set faults {}
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $spare_prefix* $name]} continue
        incr found
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {![dict exists $expected $name]} {
            lappend faults "$name was added"
        } elseif {[dict get $expected $name] ne $state} {
            lappend faults "$name is $state, placed as [dict get $expected $name]"
        }
        dict unset expected $name
    }
    foreach name [dict keys $expected] { lappend faults "$name was removed" }
    if {[llength $faults]} {
        puts "$stage: [llength $faults] spare cells changed since placement: [lrange $faults 0 9]"
        error "$stage: spare cells changed since placement"
    }
    puts "$stage: $found spare cells stand as placed"
}
