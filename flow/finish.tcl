# Final layout and hand-off views

set stage_input eco
source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1
read_sdc $sdc_file

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
file mkdir $view_dir
set top [[ord::get_db_block] getName]
set_thread_count 4

# Save the final database
check_placement -verbose
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Merge the cell layouts into the GDS
# Each kit LEF of the cells names its GDS, and the macros have none, so
# they stay black boxes drawn as their pins.
if {![info exists ::env(PYTHON_EXE)]} { error "finish: PYTHON_EXE names no Python with the klayout module" }
set merge [list $::env(PYTHON_EXE) $flow_dir/merge_gds.py --def $layout_dir/final.def \
    --lyt $kit_dir/KLayout/asap7.lyt --top $top --out $layout_dir/final.gds]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { lappend merge --lef $lef }
foreach lef $cell_lefs {
    lappend merge --gds $kit_dir/gds/[regsub {_1x_(\d+a)\.lef$} [file tail $lef] {_\1.gds}]
}
foreach macro $macro_cells { lappend merge --black-box $macro }
exec {*}$merge >@ stdout 2>@ stderr

# Write the netlist and the abstract
write_verilog -remove_cells [fill_masters] $layout_dir/final.v
file copy -force $layout_dir/final.v $view_dir/$top.v
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
write_sdc $view_dir/$top.sdc
