# Liberty view of one mode at one corner

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output.
set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_thread_count 4

# Apply the layout tool's own settings for the views
# The make include names them, so that this script keeps to OpenROAD's
# commands.
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
    source $::env(VIEW_HOOK)
}

# Load the corner's libraries
set libraries [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
foreach lib $libraries { read_liberty $lib }
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]

# Drop the driving cells from the mode's hand-off constraints
# The clock port's driving cell would be counted into every arc of the
# model, so the view is written from a copy without set_driving_cell.
set sdc_file $view_dir/${top}_$mode.sdc
set channel [open $sdc_file r]
set command ""
set kept ""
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
set model_sdc $layout_dir/reports/${top}_${mode}_${corner}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $kept
close $channel
puts "timing_model: $dropped set_driving_cell commands left out of $model_sdc"
if {$dropped == 0} { error "timing_model: $sdc_file sets no driving cell, which the hand-off constraints do" }

# Time the extracted layout
read_sdc $model_sdc
read_spef $view_dir/$top.spef

# Write the view
set name ${top}_${mode}_$corner
write_timing_model -library_name $name -cell_name $top $view_dir/$name.lib
puts "timing_model: wrote $view_dir/$name.lib"
report_checks -path_delay min_max -format end -group_path_count 3
