# Synthesis of ogp
#
# Run as: gatesyn tools/synth.tcl OUT_DIR [LANES] [units]

set out [lindex $argv 0]
set lanes [lindex $argv 1]
set units [expr {[lindex $argv 2] eq "units"}]
file mkdir $out

source build/tech/kit.tcl

# Read the slow corner, macros last because the first library sets the units
set_thread_count 4
read_liberty -dont_use $synth_dont_use_cells {*}$slow_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source flow/layer_rc.tcl

# Keep every register of the RTL under its own name and polarity, so that the
# netlist pairs register by register with the RTL in the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# Count cells by unit in a run that keeps the units apart
if {$units} {
    set_keep_hierarchy -in_place [lmap path [glob rtl/ogp_*.v] { file rootname [file tail $path] }]
}

# Read the RTL in the order of the design description
set channel [open design.json r]
set description [read $channel]
close $channel
set files [regexp -all -inline {"rtl/[^"]+\.v"} $description]
set files [lmap file $files { string trim $file \" }]

# Take the RTL from another folder, for a release rebuilt from a patched copy
if {[info exists ::env(RTL_DIR)]} {
    set files [lmap file $files { regsub {^rtl/} $file "$::env(RTL_DIR)/" }]
}
if {$lanes ne ""} {
    read_rtl -top ogp -parameter LANES=$lanes {*}$files
} else {
    read_rtl -top ogp {*}$files
}
read_sdc -read_dir /opt/signoff [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ogp_func.sdc"}]

# Build the netlist, with the stages that guide the equivalence check
# High effort took 3.7% off the estimate of the medium build for twice the time.
if {$units} {
    synthesize -effort high
} else {
    synthesize -effort high -stages $out/stages
}

# Write reports and the netlist
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
if {!$units} {
    write_netlist $out/ogp.v
}
