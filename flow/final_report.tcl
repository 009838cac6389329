# Timing of the final layout

set stage_input final
source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set top [[ord::get_db_block] getName]

# Time the extracted wires
read_spef $view_dir/$top.spef
report_stage final

# Record the clock arrivals for the figures
source $flow_dir/clock_arrivals.tcl
write_clock_arrivals $report_dir/final_arrivals.tsv {ss ff}
write_gate_arrivals $report_dir/final_gates.tsv {ss ff}
