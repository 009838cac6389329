# Timing of one release in one mode and corner

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
foreach name {TIMING_DEF TIMING_SPEF TIMING_SDC TIMING_MODE TIMING_CORNER TIMING_OUT} {
    if {![info exists ::env($name)]} {
        puts "eco_timing: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set prefix "eco_timing: $mode $corner:"

proc fail {message} {
    puts "eco_timing: FAIL $message"
    exit 1
}

# Read the corner's libraries and the layout
source $tech_dir/kit.tcl
set libraries [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
set_thread_count 2
suppress_message STA 1212
foreach path $libraries { read_liberty $path }
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] { read_lef $path }
read_def $::env(TIMING_DEF)

# Read the parasitics on both sides of the constraints
# The port budgets count from the mean clock arrival, which needs the wires.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
if {$mode eq "func"} { set ::scan_en_value 0 }
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# Write the worst and total slack of each check, and the count of misses
set lines {}
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set misses 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr misses
        if {$misses <= 10} { puts "$prefix $check miss [format %.1f [expr {[$end slack] * 1e12}]] ps at [get_full_name [get_property $end endpoint]]" }
    }
    lappend lines [format "%s %s %s worst %.1f total %.1f misses %d" $mode $corner $check $worst $total $misses]
}

# Write the reset-to-ready path, where the change put one
set paths [find_timing_paths -path_delay max -from [get_ports hresetn] -to [get_ports hreadyout]]
if {[llength $paths]} {
    set path [lindex $paths 0]
    lappend lines [format "%s %s ready_reset worst %.1f arrival %.1f" $mode $corner \
        [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}]]
} else {
    lappend lines "$mode $corner ready_reset none"
}

# Write the reset-to-stream paths, which release 1.2 gates
set paths [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports {node_ready pt_ready ctx_valid}]]
if {[llength $paths]} {
    set path [lindex $paths 0]
    lappend lines [format "%s %s stream_reset worst %.1f arrival %.1f at %s" $mode $corner \
        [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] [get_full_name [get_property $path endpoint]]]
} else {
    lappend lines "$mode $corner stream_reset none"
}

set channel [open $::env(TIMING_OUT) w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { puts "$prefix $line" }
