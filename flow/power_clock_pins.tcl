# Clock-pin power of the flops

set script_name power_clock_pins
source [file join [file dirname [file normalize [info script]]] power_session.tcl]

# Read the inputs
set figures [run_figures]
read_units
read_activity
load_design $typical_libs [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$run_dir/parasitics/TT.spef"}]
find_annotated

# Run the workload's own activity
annotate 0
puts "\n$script_name: power with the run's activity"
report_power
set full [instance_powers]
lassign [power_totals $full] internal switching leakage
set total [expr {$internal + $switching + $leakage}]
set added [expr {[dict get $figures power_mw] - [dict get $figures internal_power_mw]
    - [dict get $figures switching_power_mw] - [dict get $figures leakage_power_mw]}]

# Hold the analysis to the sign-off run
# The run's power_mw also holds the limits' macro powers, which the
# Liberty views do not, so they are added back here.
set failed 0
foreach {name value reference} [list \
    internal $internal [dict get $figures internal_power_mw] \
    switching $switching [dict get $figures switching_power_mw] \
    leakage $leakage [dict get $figures leakage_power_mw] \
    power [expr {$total + $added}] [dict get $figures power_mw]] {
    set difference [expr {100.0 * ($value - $reference) / $reference}]
    set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s: %s %s %.3f mW against the run's %.3f mW (%+.3f%%)" $script_name $verdict $name $value $reference $difference]
}
puts [format "%s: the run's power_mw holds %.3f mW of macro power from the limits" $script_name $added]
if {$failed} { fail "the analysis does not reproduce the sign-off run's power" }

# Run again with the data held
annotate 1
puts "\n$script_name: power with the data held, clocks running"
report_power
set held [instance_powers]

# Add up the flops by unit, and every kind in both analyses
array set flops {}
foreach {name parts} $full {
    lassign $unit_of($name) unit kind
    set total_full [expr [join $parts +]]
    set total_held [expr [join [dict get $held $name] +]]
    dict incr kinds $kind
    foreach {key value} [list full $total_full held $total_held] {
        set kind_sums($kind,$key) [expr {[info exists kind_sums($kind,$key)] ? $kind_sums($kind,$key) + $value : $value}]
    }
    if {$kind ne "flop"} continue
    lappend flops($unit) [list [lindex [dict get $held $name] 0] $total_full]
}

set rows [list {unit flops clock_pin_mw flop_mw share_pct}]
set sum_pins 0
set sum_flops 0
set count 0
foreach unit [lsort [array names flops]] {
    set pins 0
    set all 0
    foreach entry $flops($unit) {
        lassign $entry pin flop
        set pins [expr {$pins + $pin}]
        set all [expr {$all + $flop}]
    }
    lappend rows [list $unit [llength $flops($unit)] [format %.3f $pins] [format %.3f $all] [format %.1f [expr {100.0 * $pins / $all}]]]
    set sum_pins [expr {$sum_pins + $pins}]
    set sum_flops [expr {$sum_flops + $all}]
    incr count [llength $flops($unit)]
}
lappend rows [list total $count [format %.3f $sum_pins] [format %.3f $sum_flops] [format %.1f [expr {100.0 * $sum_pins / $sum_flops}]]]
write_table "Clock-pin power of the flops by unit (mW)" $out_dir/clock_pins.tsv $rows

set rows [list {kind cells full_mw held_mw difference_mw}]
foreach kind [dict keys $kinds] {
    lappend rows [list $kind [dict get $kinds $kind] [format %.3f $kind_sums($kind,full)] [format %.3f $kind_sums($kind,held)] \
        [format %.3f [expr {$kind_sums($kind,full) - $kind_sums($kind,held)}]]]
}
write_table "Power by kind with the run's activity and with the data held (mW)" $out_dir/clock_kinds.tsv $rows

# Write each instance's power in both analyses, which the leakage report reads
set channel [open $out_dir/instances_tt.tsv w]
puts $channel "instance\tinternal_mw\tswitching_mw\tleakage_mw\theld_internal_mw\theld_switching_mw"
foreach {name parts} $full {
    puts $channel [join [list $name {*}$parts {*}[lrange [dict get $held $name] 0 1]] \t]
}
close $channel
puts "\n$script_name: done"
