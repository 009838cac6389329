# Hand-off constraints of one mode

set flow_dir [file dirname [file normalize [info script]]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
source $tech_dir/kit.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set mode $::env(VIEW_MODE)
set constraint_dir [expr {[info exists ::env(CONSTRAINT_DIR)] ? $::env(CONSTRAINT_DIR) : "constraints"}]
set sdc_file $constraint_dir/ogp_$mode.sdc
set_thread_count 4

# Load the three corners and the final layout
define_corners ss tt ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $typical_libs { read_liberty -corner tt $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]

# Read the parasitics into each corner
# Read once for all corners, they left hold at FF 0.8 ps below sign-off's.
foreach corner {ss tt ff} { read_spef -corner $corner $view_dir/$top.spef }

# Read the mode's constraints as sign-off reads them
# Sign-off holds scan_en at 0 in the functional mode. With the three corners
# loaded, the port delays take as reference the register whose clock arrival
# lies nearest the mean at every corner.
set ::clock_tree_built 1
if {$mode eq "func"} { set ::scan_en_value 0 }
read_sdc $sdc_file

# Write them with every value resolved
set resolved $layout_dir/reports/${top}_${mode}_resolved.sdc
write_sdc $resolved

# Leave the library out of the driving cells
# The written driving cells name the slow corner's library, which a session
# at another corner does not hold. The list of the session's libraries goes
# for the same reason.
set channel [open $resolved r]
set text [read $channel]
close $channel
regsub -line {^# libraries: .*\n} $text {} text
set dropped [regsub -all -line { -library \S+} $text {} text]
set references {}
foreach {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { dict set references $pin 1 }

set channel [open $view_dir/${top}_$mode.sdc w]
puts $channel "# $top $mode mode, resolved from $sdc_file on the final layout by flow/view_sdc.tcl"
puts $channel "# Times in ps, capacitances in fF."
puts -nonewline $channel $text
close $channel
puts "view_sdc: wrote $view_dir/${top}_$mode.sdc, $dropped driving cells without their library, reference pins:"
foreach pin [dict keys $references] { puts "view_sdc:   $pin" }
