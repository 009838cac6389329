# Kit views and design inputs

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
if {![file readable $tech_dir/kit.tcl]} {
    error "no technology set-up in $tech_dir: run the set-up first"
}
source $tech_dir/kit.tcl

# Read the layouts
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Read the slow corner
# Every stage before routing times at SS, 0.63 V, 100 C.
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_cells

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ogp.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/ogp_func.sdc"}]
file mkdir $layout_dir

# Pin the thread count so that runs repeat exactly
set_thread_count 8
