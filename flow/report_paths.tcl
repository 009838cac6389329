# Bank path and port timing report

set script [file normalize [info script]]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set def_file [expr {[info exists ::env(PATHS_DEF)] ? $::env(PATHS_DEF) : "build/layout/final.def"}]
set spef_file [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "build/views/ogp.spef"}]
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "build/figures/paths.txt"}]
set report_dir [file dirname $report]

proc fail {message} {
    puts stderr "paths: FAIL $message"
    exit 1
}

# Object groups
set store_macros {g_bank*.u_bank.g_set*.u_sram.u_macro}
set stage_macros {u_stage.u_*.u_macro}
set window {u_arbiter.* u_node_in.*}
set write_pins {addr_in* ce_in we_in wd_in*}

# Path classes
# A class is timed in one mode. Its start and end are a kind (cells,
# pins of a macro, ports or clock) and patterns, and an empty side is open.
set classes {}
proc path_class {name mode checks from to} {
    lappend ::classes $name $mode $checks $from $to
}

path_class address       func  {setup hold} "cells $window"       "pins $store_macros addr_in*"
path_class enable        func  {setup hold} "cells $window"       "pins $store_macros ce_in"
path_class read_lane     func  {setup hold} "cells $store_macros" "cells g_lane*.u_lane.*"
path_class read_builder  func  {setup hold} "cells $store_macros" "cells u_builder.*"
path_class lane_in       func  {setup hold} {}                    "cells g_lane*.u_lane.*"
path_class builder_write func  {setup hold} "cells u_builder.*"   "pins $store_macros $write_pins"
path_class clear_write   func  {setup hold} "cells u_tile_ctrl.*" "pins $store_macros $write_pins"
path_class stage_write   func  {setup hold} {}                    "pins $stage_macros $write_pins"
path_class stage_read    func  {setup hold} "cells $stage_macros" {}
path_class clk           func  {setup hold} {}                    "clock clk"
path_class hclk          func  {setup hold} {}                    "clock hclk"

path_class node_in       func  {setup hold} "ports node_valid node_data* node_mask* node_last" {}
path_class node_ready    func  {setup hold} {} "ports node_ready"
path_class context_ready func  {setup hold} "ports ctx_ready" {}
path_class context_out   func  {setup hold} {} "ports ctx_valid ctx_data* ctx_mask* ctx_last"
path_class point_in      func  {setup hold} "ports pt_valid pt_data*" {}
path_class point_ready   func  {setup hold} {} "ports pt_ready"
path_class bus_in        func  {setup hold} "ports hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready" {}
path_class bus_out       func  {setup hold} {} "ports hrdata* hreadyout hresp"
path_class reset_in      func  {setup}      "ports rst_n hresetn" {}

path_class scan_in       shift {setup hold} "ports scan_en scan_in*" {}
path_class scan_out      shift {setup hold} {} "ports scan_out*"
path_class shift_clk     shift {setup hold} {} "clock clk"
path_class shift_hclk    shift {setup hold} {} "clock hclk"

# Sessions, one mode and corner each
# Setup is judged at SS and hold at FF, and SS reports hold as well.
set sessions {
    func_ss  func  ss {setup hold}
    func_ff  func  ff {hold}
    shift_ss shift ss {setup hold}
    shift_ff shift ff {hold}
}
set sdc_files {func constraints/ogp_func.sdc shift constraints/ogp_shift.sdc}

# Return the figure names that a session writes
proc session_figures {mode corner checks} {
    set names {}
    foreach {name class_mode class_checks from to} $::classes {
        if {$class_mode ne $mode} continue
        foreach check $class_checks {
            if {$check in $checks} { lappend names ${name}_${check}_$corner }
        }
    }
    return $names
}

# Return the objects of one side of a class, failing on a pattern that matches nothing
proc resolve {name spec} {
    set patterns [lassign $spec kind]
    set objects {}
    if {$kind eq "pins"} {
        set patterns [lassign $patterns macro]
        set patterns [lmap pattern $patterns { string cat $macro / $pattern }]
    }
    foreach pattern $patterns {
        switch $kind {
            cells { set found [get_cells -quiet $pattern] }
            pins  { set found [get_pins -quiet $pattern] }
            ports { set found [get_ports -quiet $pattern] }
            clock { set found [get_clocks -quiet $pattern] }
            default { fail "$name: unknown object kind '$kind'" }
        }
        if {![llength $found]} { fail "$name: no $kind match $pattern" }
        lappend objects {*}$found
    }
    return $objects
}

# Return the routed length of a net by layer, in database units
proc net_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    set junctions {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set last [dict get $junctions [$decoder getJunctionValue]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $step
            }
            set last $point
            dict set junctions [$decoder getJunctionId] $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
            dict set junctions [$decoder getJunctionId] $last
        } elseif {$opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
            fail "net [$net getName] holds a short or virtual wire, which is not measured"
        }
    }
    return $lengths
}

# Return the data nets of a timing path, from its start to its end
# The pin list runs from the end back through the launch clock, so it is
# cut at the start point. A register's start is its output, whose net is
# data, while a macro's start is its clock pin, whose net is not.
proc path_nets {end} {
    set block [ord::get_db_block]
    set start [get_full_name [get_property $end startpoint]]
    set nets {}
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set is_start [expr {$name eq $start}]
        set is_port [$pin is_top_level_port]
        if {$is_start && !$is_port && [get_property $pin direction] ne "output"} break
        if {$is_port} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
        if {$is_start} break
    }
    return [dict values $nets]
}

# Run one session and write its figures
proc run_session {session mode corner checks} {
    global tech_dir def_file spef_file report_dir sdc_files classes
    set prefix "paths: $session:"
    set_thread_count 2
    suppress_message STA 1212

    # Read the corner's libraries and the layout
    source $tech_dir/kit.tcl
    set libraries [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
    foreach path [concat $libraries [list $tech_lef] $cell_lefs $macro_lefs] {
        if {![file readable $path]} { fail "$session: cannot read $path" }
    }
    puts "$prefix reading [llength $libraries] libraries and $def_file"
    foreach path $libraries { read_liberty $path }
    read_lef $tech_lef
    foreach path [concat $cell_lefs $macro_lefs] { read_lef $path }
    read_def $def_file

    # Find the objects of every class before the long reads
    set sides {}
    foreach {name class_mode class_checks from to} $classes {
        if {$class_mode ne $mode} continue
        foreach side {from to} spec [list $from $to] {
            if {[llength $spec] && [lindex $spec 0] ne "clock"} {
                dict set sides $name $side [resolve $name $spec]
            }
        }
    }

    # Read the parasitics on both sides of the constraints
    # The port budgets in the constraints take the mean clock arrival, which
    # needs the parasitics, and a load set after that is timed wrongly until
    # the SPEF is read again.
    puts "$prefix reading $spef_file and [dict get $sdc_files $mode]"
    read_spef $spef_file
    set ::clock_tree_built 1
    if {$mode eq "func"} { set ::scan_en_value 0 }
    read_sdc [dict get $sdc_files $mode]
    read_spef $spef_file

    # Match the sign-off timing settings
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set_operating_conditions -analysis_type on_chip_variation

    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set lines {}
    foreach {name class_mode class_checks from to} $classes {
        if {$class_mode ne $mode} continue
        foreach side {from to} spec [list $from $to] {
            if {[lindex $spec 0] eq "clock"} { dict set sides $name $side [resolve $name $spec] }
        }
        foreach check $class_checks {
            if {$check ni $checks} continue
            set figure ${name}_${check}_$corner

            # Find the worst path of the class
            set arguments [list -path_delay [dict get {setup max hold min} $check] \
                -group_path_count 1 -endpoint_path_count 1]
            foreach side {from to} {
                if {[dict exists $sides $name $side]} { lappend arguments -$side [dict get $sides $name $side] }
            }
            set worst ""
            foreach end [find_timing_paths {*}$arguments] {
                if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
            }
            if {$worst eq ""} { fail "$figure: the class has no constrained path" }
            set slack [expr {[$worst slack] * 1e12}]
            if {abs($slack) > 1e9} { fail "$figure: the worst path has no finite slack" }

            # Sum the routed wire of its nets by layer
            set layers {}
            foreach net [path_nets $worst] {
                dict for {layer length} [net_layers $net] { dict incr layers $layer $length }
            }
            set total 0
            set by_layer {}
            foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $layers] {
                set total [expr {$total + $length}]
                lappend by_layer [format %s:%.1f $layer [expr {$length / $micron}]]
            }
            if {![llength $by_layer]} { set by_layer - }

            set start [get_full_name [get_property $worst startpoint]]
            set endpoint [get_full_name [get_property $worst endpoint]]
            set line [format "%s %.1f %.1f %s %s %s" $figure $slack [expr {$total / $micron}] \
                [join $by_layer ,] $start $endpoint]
            puts "$prefix $line"
            lappend lines $line
        }
    }

    set channel [open $report_dir/paths_$session.txt w]
    puts $channel [join $lines \n]
    close $channel
}

# Session
if {[info exists ::env(PATHS_SESSION)]} {
    set session $::env(PATHS_SESSION)
    foreach {name mode corner checks} $sessions {
        if {$name ne $session} continue
        if {[catch { run_session $name $mode $corner $checks } message]} { fail "$session: $message" }
        exit 0
    }
    fail "unknown session $session"
}

# Check the inputs
foreach path [concat [list $tech_dir/kit.tcl $def_file $spef_file] [dict values $sdc_files]] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $report_dir
file delete $report

# Run the sessions two at a time, and stop after a pair that failed
# Each session loads one corner, because with two corners loaded the timer
# gives every macro the slow corner's clock-to-output. A session that runs
# past 20 minutes, about seven times its usual time, is stopped and fails.
set failed {}
foreach {first_name first_mode first_corner first_checks second_name second_mode second_corner second_checks} $sessions {
    set running {}
    foreach name [list $first_name $second_name] {
        set log $report_dir/paths_$name.log
        file delete $report_dir/paths_$name.txt
        puts "paths: running session $name, log in $log"
        set ::env(PATHS_SESSION) $name
        dict set running $name [open "|[list timeout 1200 [info nameofexecutable] -exit -no_init $script] >& $log" w]
    }
    unset ::env(PATHS_SESSION)
    dict for {name channel} $running {
        if {[catch { close $channel }]} {
            lappend failed $name
            puts "paths: session $name failed, the end of its log:"
            set log [open $report_dir/paths_$name.log r]
            puts [join [lrange [split [string trim [read $log]] \n] end-9 end] \n]
            close $log
        }
    }
    if {[llength $failed]} { fail "sessions [join $failed {, }] failed" }
}

# Read the figures back and check each line
set figures {}
set lines {}
foreach {name mode corner checks} $sessions {
    set path $report_dir/paths_$name.txt
    if {![file readable $path]} { fail "session $name wrote no $path" }
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(\S+) (-?[0-9]+\.[0-9]) ([0-9]+\.[0-9]) (\S+) (\S+) (\S+)$} $line -> figure slack length]} {
            fail "cannot read line '$line' of $path"
        }
        if {[dict exists $figures $figure]} { fail "$figure is written twice" }
        dict set figures $figure [list $slack $length]
        lappend lines $line
    }
    close $channel
    foreach figure [session_figures $mode $corner $checks] {
        if {![dict exists $figures $figure]} { fail "$figure is missing from $path" }
    }
}

# Write the report
set channel [open $report w]
puts $channel "# Bank path and port timing"
puts $channel "# layout $def_file, parasitics $spef_file"
puts $channel "# figure slack_ps length_um layers start end"
puts $channel [join $lines \n]
close $channel

# Print the summary
puts "paths: [llength $lines] figures in $report"
puts [format "paths: %-14s %10s %10s %10s %11s" class "setup SS" "hold SS" "hold FF" "length um"]
foreach {name mode checks from to} $classes {
    set row [list $name]
    foreach figure [list ${name}_setup_ss ${name}_hold_ss ${name}_hold_ff] {
        lappend row [expr {[dict exists $figures $figure] ? [lindex [dict get $figures $figure] 0] : "-"}]
    }
    set length [expr {[dict exists $figures ${name}_setup_ss] ? [lindex [dict get $figures ${name}_setup_ss] 1] : "-"}]
    puts [format "paths: %-14s %10s %10s %10s %11s" {*}$row $length]
}
