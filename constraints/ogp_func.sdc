# ogp functional mode
# Times in ps, capacitances in fF.

# Speed grade
source [file join [file dirname [file normalize [info script]]] grade.sdc]

# Core clock, 1.375 or 1.6 GHz by grade
set clk_period $grade_period
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, 500 MHz, asynchronous to clk
set hclk_period 2000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {
    rst_n hresetn
    node_valid node_data[*] node_mask[*] node_last ctx_ready
    pt_valid pt_data[*]
    hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready
    scan_en scan_in[*]
}]
set_load 4 [get_ports {node_ready ctx_valid ctx_data[*] ctx_mask[*] ctx_last}]
set_load 10 [get_ports {pt_ready hrdata[*] hreadyout hresp scan_out[*]}]

# Scan enable
# The layout flow leaves scan_en free, so that the shift paths get hold repair
# at this mode's period.
if {[info exists ::scan_en_value]} {
    # Sign-off holds scan_en at 0 here, because the chains shift only in the
    # shift mode.
    set_case_analysis $::scan_en_value [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Node in and context out, abutting geometry coder
set node_inputs [get_ports {node_valid node_data[*] node_mask[*] node_last ctx_ready}]
set node_outputs [get_ports {node_ready ctx_valid ctx_data[*] ctx_mask[*] ctx_last}]
set_input_delay {*}$clk_outside -max $port_delay $node_inputs
set_input_delay {*}$clk_outside -min 0 $node_inputs
set_output_delay {*}$clk_outside -max $port_delay $node_outputs
set_output_delay {*}$clk_outside -min 0 $node_outputs

# Point stream, frame reader
set_input_delay {*}$clk_outside -max $point_delay [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$clk_outside -max $point_delay [get_ports pt_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports pt_ready]

# AHB-Lite on hclk
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max $bus_delay $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set_output_delay {*}$hclk_outside -max $bus_delay $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# Scan ports
# Chains 0 to 14 are clocked by clk and chain 15 by hclk, and scan_en reaches
# both domains, so it is timed against both clocks.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max $port_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max $port_delay -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -max $port_delay $core_scan_in
set_input_delay {*}$clk_outside -min 0 $core_scan_in
set_output_delay {*}$clk_outside -max $port_delay $core_scan_out
set_output_delay {*}$clk_outside -min 0 $core_scan_out
set_input_delay {*}$hclk_outside -max $port_delay [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max $port_delay [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable at the 1.6 GHz grade, layout flow only
# scan_en changes only in the shift mode, where clk runs at 10 ns, and is 0
# throughout the functional mode, so sign-off holds it in both. Its tree to
# about 12,700 scan enables cannot meet 625 ps and need not. Where the flow
# leaves it free, its paths to clk, from either clock's input delay, are
# bounded by the shift period instead, and keep their hold checks and hold
# repair.
if {$speed_grade == 1600 && ![info exists ::scan_en_value]} {
    set shift_period 10000
    set_max_delay $shift_period -from [get_ports scan_en] -to [get_clocks clk]
}

# Asynchronous resets
set_input_delay {*}$clk_outside -max $port_delay [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$hclk_outside -max $bus_delay [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]

# rst_n enters no flop but the core's two-stage reset synchronizer, which
# resolves any arrival, so its path is bounded by one clk period and has no
# hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, as above
set_false_path -hold -from [get_ports rst_n]
# hresetn enters only the bus side's reset synchronizer, bounded by one hclk
# period for the same reason.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# No hold check on hresetn, as above
set_false_path -hold -from [get_ports hresetn]
# hresetn also reaches hreadyout through two gates, which hold it high while
# hresetn is low. Only the falling hresetn, which is asynchronous, switches
# that path. Masters drive IDLE in reset, so the data phase is clear when
# hresetn rises, and the testbench asserts at every release that hreadyout
# stays high. A bound of two hclk periods with both port budgets counted
# holds hreadyout high at the master from two periods less the input delay
# of hresetn after its fall at the pin (3,000 ps in the functional mode).
# That is the second hclk edge after a fall no later than the input delay
# after an edge, and the third after a later fall.
set_max_delay [expr {2 * $hclk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_ports hreadyout]

# Crossings between clk and hclk
# Every crossing is a request or acknowledge through a two-stage synchronizer,
# or a held word that is read only after its synchronized request. A bound of
# one destination period keeps each held word ahead of its request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from hclk to clk, because held words are stable while read
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Counter snapshots and acknowledges from clk to hclk, bounded as above
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from clk to hclk, because held words are stable while read
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
