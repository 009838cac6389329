# Extraction of a routed layout

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
if {![file readable $tech_dir/kit.tcl]} {
    error "no technology set-up in $tech_dir: run the set-up first"
}
source $tech_dir/kit.tcl
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
    if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ogp_func.sdc"}]
if {![file readable $def_file]} { error "extract: no layout $def_file" }
set_thread_count 4

# Load both corners and the layout
define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

# Give the cut layers the kit's via resistance
# The technology LEF holds no cut resistance, so the extractor would take
# every via as a short. The kit's wire RC script lists each via's figure in
# kohm, and the extractor wants ohm.
set channel [open $kit_dir/setRC.tcl r]
set vias 0
foreach {- layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
}
close $channel
if {$vias == 0} { error "extract: no via resistance found in $kit_dir/setRC.tcl" }
puts "extract: $vias cut layers given the kit's via resistance"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract: wrote $spef_file"

# Time the extracted layout
if {![info exists ::env(EXTRACT_FIGURES)]} { exit 0 }
# Read the parasitics into each corner, because read once they reach the
# slow corner alone and the fast corner's hold reads about 1 ps low.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner {ss ff} { read_spef -corner $corner $spef_file }
set figures [open $::env(EXTRACT_FIGURES) w]
foreach {name corner side} {setup_ss ss max hold_ss ss min setup_ff ff max hold_ff ff min} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $figures [format "%s_wns %.2f" $name $wns]
    puts $figures [format "%s_tns %.2f" $name $tns]
    puts [format "extract: %s worst slack %.1f ps, total negative %.1f ps" $name $wns $tns]
}
close $figures
set report [file rootname $::env(EXTRACT_FIGURES)]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > ${report}_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > ${report}_hold_ff.rpt
