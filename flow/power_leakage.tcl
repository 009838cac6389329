# Leakage at the slow corner

set script_name power_leakage
source [file join [file dirname [file normalize [info script]]] power_session.tcl]

# Print the slow libraries' conditions
# Every standard-cell library must be at the specification's 0.63 V and
# 100 C. The macros have a typical view only, which is read here as well.
foreach path $slow_libs {
    set channel [open [need $path]]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set head [read $channel 20000]
    close $channel
    if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature] || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
        fail "$path gives no nom_temperature or nom_voltage"
    }
    set macro [expr {[file rootname [file tail $path]] in $macro_cells}]
    puts [format "%s: %-48s nom_voltage %s V, nom_temperature %s C%s" $script_name [file tail $path] $voltage $temperature \
        [expr {$macro ? " (macro, typical view)" : ""}]]
    if {!$macro && ($voltage != 0.63 || $temperature != 100)} { fail "$path is not at 0.63 V and 100 C" }
}

# Read the inputs
set typical_table [need $run_dir/power/instances.tsv]
# Read the typical leakage
# The typical figure of each instance is the sign-off run's own, in W, so
# that this session needs no analysis of its own at TT.
set channel [open $typical_table]
gets $channel header
if {[lindex [split $header \t] 4] ne "leakage_w"} { fail "$typical_table has the header $header" }
set number 1
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || [llength [lmap value [lrange $fields 2 5] {
        expr {[string is double -strict $value] ? [continue] : $value}
    }]]} {
        fail "$typical_table line $number is not an instance's power: [string range $line 0 80]"
    }
    set typical([lindex $fields 0]) [expr {1e3 * [lindex $fields 4]}]
}
close $channel
read_units
read_activity
load_design $slow_libs [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$run_dir/parasitics/SS.spef"}]
find_annotated

# Run the workload's activity, whose duties set the leakage states
annotate 0
puts "\n$script_name: power at the slow corner with the run's activity"
report_power
set slow [instance_powers]

# Add up the leakage at both corners by unit and kind

foreach {name parts} $slow {
    if {![info exists typical($name)]} { fail "$typical_table has no $name" }
    lassign $unit_of($name) unit kind
    foreach {corner value} [list tt $typical($name) ss [lindex $parts 2]] {
        foreach key [list $unit,$kind $unit,all all,$kind all,all] {
            set sums($key,$corner) [expr {[info exists sums($key,$corner)] ? $sums($key,$corner) + $value : $value}]
        }
    }
    dict set units $unit 1
    dict set kinds $kind 1
}
set units [concat [lsort [dict keys $units]] all]
set kinds [concat [lsort [dict keys $kinds]] all]

# Print the slow corner by unit and kind, then both corners by unit
set rows [list [concat unit $kinds]]
foreach unit $units {
    set row [list $unit]
    foreach kind $kinds {
        if {[info exists sums($unit,$kind,ss)]} {
            lappend row [format %.1f [expr {1e3 * $sums($unit,$kind,ss)}]]
        } else {
            lappend row -
        }
    }
    lappend rows $row
}
write_table "Leakage at SS by unit and kind (uW)" $out_dir/leakage_kinds.tsv $rows

set rows [list {unit tt_uw ss_uw ratio}]
foreach key [concat $units [lrange $kinds 0 end-1]] {
    set group [expr {$key in $units ? "$key,all" : "all,$key"}]
    set ratio -
    if {$sums($group,tt) > 0} { set ratio [format %.2f [expr {$sums($group,ss) / $sums($group,tt)}]] }
    lappend rows [list $key [format %.1f [expr {1e3 * $sums($group,tt)}]] [format %.1f [expr {1e3 * $sums($group,ss)}]] $ratio]
}
write_table "Leakage at TT and SS by unit, then by kind (uW)" $out_dir/leakage.tsv $rows

puts [format "\n%s: leakage %.3f mW at TT and %.3f mW at SS, of which the macros %.3f mW (%.1f%%) at both, from their typical view" \
    $script_name $sums(all,all,tt) $sums(all,all,ss) $sums(all,macro,ss) [expr {100.0 * $sums(all,macro,ss) / $sums(all,all,ss)}]]
puts "$script_name: done"
