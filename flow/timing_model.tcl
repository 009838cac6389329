# Liberty view of one corner

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output.
set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ogp_func.sdc"}]
set corner $::env(VIEW_CORNER)
set_thread_count 4

# Load the corner's libraries
set libraries [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libraries { read_liberty $lib }
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]

# Drop the driving cells from the constraints
# The clock port's driving cell would be counted into every arc of the
# model, so the view is written from a copy without set_driving_cell.
set channel [open $sdc_file r]
set command ""
set kept {}
set dropped 0
foreach line [split [read $channel] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_driving_cell\s} $command]} {
        incr dropped
    } else {
        append kept $command
    }
    set command ""
}
close $channel
set model_sdc $layout_dir/reports/${top}_[string tolower $corner]_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $kept
close $channel
puts "timing_model: $dropped set_driving_cell commands left out of $model_sdc"

# Time the extracted layout
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $view_dir/$top.spef

# Write the view
set name ${top}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $top $view_dir/$name.lib
report_checks -path_delay min_max -format end -group_path_count 3
