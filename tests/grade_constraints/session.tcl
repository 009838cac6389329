# Constraints of one mode and grade as the timer reads them

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
foreach name {GRADE_DEF GRADE_SPEF GRADE_SDC GRADE_MODE GRADE_OUT} {
    if {![info exists ::env($name)]} {
        puts "grade_session: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(GRADE_MODE)
set out $::env(GRADE_OUT)

# Read the slow corner and the layout
source $tech_dir/kit.tcl
set_thread_count 4
suppress_message STA 1212
foreach path $slow_libs { read_liberty $path }
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] { read_lef $path }
read_def $::env(GRADE_DEF)

# Read the constraints between two reads of the parasitics, as sign-off does
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
if {$mode eq "func"} { set ::scan_en_value 0 }
if {[info exists ::env(GRADE_VALUE)]} { set ::grade $::env(GRADE_VALUE) }
puts "grade_session: reading $::env(GRADE_SDC)"
read_sdc $::env(GRADE_SDC)
read_spef $::env(GRADE_SPEF)
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# Write the constraints and the slack figures
write_sdc -digits 4 $out.sdc
set channel [open $out.figures w]
foreach side {max min} {
    puts $channel [format "%s worst %.4f total %.4f" $side \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $channel
report_checks -path_delay min_max -group_path_count 3 -digits 3 > $out.paths
puts "grade_session: wrote $out.sdc, $out.figures and $out.paths"
