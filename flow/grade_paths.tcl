# Path classes at a speed grade

set script [file normalize [info script]]
set flow_dir [file dirname $script]
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1600}]
set layout_file [expr {[info exists ::env(GRADE_PATHS_LAYOUT)] ? $::env(GRADE_PATHS_LAYOUT) : "build/layout/final.def"}]
set parasitics [expr {[info exists ::env(GRADE_PATHS_PARASITICS)] ? $::env(GRADE_PATHS_PARASITICS) : "build/views/ogp.spef"}]
set out_dir [expr {[info exists ::env(GRADE_PATHS_OUT)] ? $::env(GRADE_PATHS_OUT) : "build/figures/grade_$grade"}]

proc fail {message} {
    puts stderr "grade_paths: FAIL $message"
    exit 1
}

# Derates of the constraints on every cell and net
set early_derate 0.95
set late_derate 1.05

# Object groups
set store_macros {g_bank*.u_bank.g_set*.u_sram.u_macro}
set window {u_arbiter.* u_node_in.*}
set write_pins {addr_in* ce_in we_in wd_in*}
set gates {*_gate.u_icg}

# Path classes
# A side is a kind (cells, pins of instances, ports, clock or registers)
# and its patterns, and an empty side is open. A class bounded by two
# periods meets at the grade's period less half its slack. The classes on
# scan_en are timed with scan_en free, as the layout flow times them, and
# every other class with scan_en held at 0, as sign-off does.
set classes {}
proc path_class {name mode checks from to {periods 1} {scan held}} {
    lappend ::classes $name [dict create mode $mode checks $checks from $from to $to periods $periods scan $scan]
}

# Bank paths
path_class address          func  {setup hold} "cells $window"          "pins $store_macros addr_in*"
path_class enable           func  {setup hold} "cells $window"          "pins $store_macros ce_in"
path_class read_lane        func  {setup hold} "cells $store_macros"    "cells g_lane*.u_lane.*"
path_class lane_in          func  {setup hold} {}                       "cells g_lane*.u_lane.*"
path_class builder_write    func  {setup hold} "cells u_builder.*"      "pins $store_macros $write_pins"
path_class builder_read     func  {setup hold} {}                       "cells u_builder.rmw*.u_pipe.modify_rdata*"
path_class clear_write      func  {setup hold} "cells u_tile_ctrl.*"    "pins $store_macros $write_pins"

# Hash rounds and the lookup side
path_class node_hash        func  {setup hold} {}                       "cells u_node_in.g_slot*.u_hash.*"
path_class builder_hash     func  {setup hold} {}                       "cells u_builder.key_slot*.u_hash.*"
path_class window           func  {setup hold} "cells $window"          "cells $window"
path_class node_register    func  {setup hold} {}                       "cells u_node_in.main_* u_node_in.skid_*"
path_class reorder          func  {setup hold} {}                       "cells u_reorder.*"
path_class context          func  {setup hold} {}                       "cells u_context.*"

# Other units
path_class builder_queue    func  {setup hold} {}                       "cells u_builder.rmw*.u_pipe.u_queue*.*"
path_class builder          func  {setup hold} "cells u_builder.*"      "cells u_builder.*"
path_class motion           func  {setup hold} {}                       "cells u_mc.*"
path_class tile_control     func  {setup hold} {}                       "cells u_tile_ctrl.*"
path_class stage            func  {setup hold} {}                       "cells u_stage.*"

# Ports
path_class node_in          func  {setup hold} "ports node_valid node_data* node_mask* node_last" {}
path_class node_ready       func  {setup hold} registers                "ports node_ready"
path_class context_out      func  {setup hold} registers                "ports ctx_valid ctx_data* ctx_mask* ctx_last"
path_class context_ready    func  {setup hold} "ports ctx_ready"        {}
path_class point_in         func  {setup hold} "ports pt_valid pt_data*" {}
path_class point_ready      func  {setup hold} registers                "ports pt_ready"
path_class scan_in_ports    func  {setup hold} "ports scan_in*"         {}
path_class scan_out_ports   func  {setup hold} registers                "ports scan_out*"

# Clock gates, resets and scan enable
path_class clock_gating     func  {setup hold} {}                       "pins $gates ENA"
path_class reset_in         func  {setup}      "ports rst_n"            "cells u_core_reset.*"
path_class scan_enable      func  {setup hold} "ports scan_en"          {} 1 free
path_class gate_test_enable func  {setup hold} "ports scan_en"          "pins $gates SE" 1 free

# Shift mode
path_class scan_in          shift {setup hold} "ports scan_en scan_in*" {}
path_class scan_out         shift {setup hold} registers                "ports scan_out*"
path_class shift_clk        shift {setup hold} {}                       "clock clk"
path_class shift_hclk       shift {setup hold} {}                       "clock hclk"

# Sessions, one mode and corner each
# Setup is judged at SS and hold at FF.
set sessions {
    func_ss  func  ss setup
    func_ff  func  ff hold
    shift_ss shift ss setup
    shift_ff shift ff hold
}
if {[info exists ::env(GRADE_PATHS_SESSIONS)]} {
    set chosen {}
    foreach {name mode corner check} $sessions {
        if {$name in $::env(GRADE_PATHS_SESSIONS)} { lappend chosen $name $mode $corner $check }
    }
    if {![llength $chosen]} { fail "no session of $::env(GRADE_PATHS_SESSIONS)" }
    set sessions $chosen
}
set sdc_files {func constraints/ogp_func.sdc shift constraints/ogp_shift.sdc}

# Return the objects of one side of a class, failing on a pattern that matches nothing
proc resolve {name spec} {
    set patterns [lassign $spec kind]
    if {$kind eq "registers"} {
        set found [all_registers]
        if {![llength $found]} { fail "$name: the layout holds no register" }
        return $found
    }
    if {$kind eq "pins"} {
        set patterns [lassign $patterns instance]
        set patterns [lmap pattern $patterns { string cat $instance / $pattern }]
    }
    set objects {}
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

# Return the path options of a class
proc class_arguments {name} {
    set arguments {}
    foreach side {from to} {
        if {[dict exists $::sides $name $side]} { lappend arguments -$side [dict get $::sides $name $side] }
    }
    return $arguments
}

# Return the failing endpoints of a search as a dict of slack and start
proc failing_ends {side arguments} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0] {
        set slack [expr {[$end slack] * 1e12}]
        if {$slack >= 0} continue
        set pin [get_full_name [$end pin]]
        if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} continue
        dict set ends $pin [list $slack [get_full_name [get_property $end startpoint]]]
    }
    return $ends
}

# Return the length of a net in um, routed where it has wires
proc net_length {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} { return 0.0 }
        set net [$term getNet]
    }
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set box [$net getTermBBox]
        return [expr {([$box dx] + [$box dy]) / $micron}]
    }

    # Add up the wire's segments, each from the last point or junction
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    set junctions {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            set last {}
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set last [dict get $junctions [$decoder getJunctionValue]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
            dict set junctions [$decoder getJunctionId] $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict set junctions [$decoder getJunctionId] $last
        }
    }
    return [expr {$length / $micron}]
}

# Read one path of a full_clock_expanded report into its figures
# Every line must be one that the report is known to write, so that a new
# form stops the run rather than passing unread.
proc parse_path {text period} {
    set table 0
    set start ""
    set end ""
    set rows {}
    set section launch
    set edges {}
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} continue
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {^(Path Group|Path Type): } $line]} continue
        if {[regexp {^\s+\([^)]*\)$} $line]} continue
        if {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
            set table 1
            continue
        }
        if {!$table} { error "unparsed line before the table: '$line'" }

        # Take the numbers from the right, because a wide time pushes the
        # columns out of line
        if {![regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)*)(?:[\^v] )?(\S.*)$} $line -> numbers description]} {
            error "unparsed line '$line'"
        }
        set numbers [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $numbers]
        if {[llength $numbers] > 5} { error "unparsed line '$line'" }
        set values {}
        foreach value [lreverse $numbers] column {Time Delay Slew Cap Fanout} {
            if {$value ne ""} { dict set values $column $value }
        }
        set description [string trim $description]
        set row [dict create values $values description $description section $section]
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock]} {
            lappend edges [dict get $values Time]
            dict set row kind edge
        } elseif {[regexp {^(clock source latency|clock network delay \((propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism)$} $description]} {
            dict set row kind clock
        } elseif {[regexp {^(library|clock gating) (setup|hold|recovery|removal) time$} $description]} {
            dict set row kind check
        } elseif {[regexp {^(input|output) external delay$} $description -> direction]} {
            dict set row kind external_$direction
        } elseif {[regexp {^(max|min)_delay$} $description]} {
            dict set row kind bound
        } elseif {$description eq "data arrival time"} {
            if {$section eq "launch"} { set section capture }
            dict set row kind arrival
        } elseif {$description eq "data required time"} {
            if {$section eq "capture"} { set section summary }
            dict set row kind required
        } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $description]} {
            dict set row kind slack
            set slack [dict get $values Time]
        } elseif {[regexp {^(\S+) \(net\)$} $description -> net]} {
            dict set row kind net
            dict set row name $net
        } elseif {[regexp {^(\S+) \((in|out)\)$} $description -> port direction]} {
            dict set row kind port_$direction
            dict set row name $port
        } elseif {[regexp {^(\S+)/(\S+) \((\S+)\)$} $description -> instance pin cell]} {
            dict set row kind [expr {[dict exists $values Fanout] ? "output" : "input"}]
            dict set row name $instance/$pin
            dict set row instance $instance
            dict set row cell $cell
        } else {
            error "unparsed line '$line'"
        }
        lappend rows $row
    }
    if {$start eq "" || $end eq "" || $section ne "summary" || ![info exists slack]} {
        error "unparsed report: no start, end, required time or slack"
    }
    set launch_edge [expr {[llength $edges] ? [lindex $edges 0] : 0.0}]

    # Find where the data starts: a register's clock pin or the input's external delay
    set first -1
    set launch_latency ""
    set launch_derate $::late_derate
    set outside 0.0
    set index 0
    foreach row $rows {
        set kind [dict get $row kind]
        if {[dict get $row section] ne "launch"} break
        if {$kind eq "input" && [dict get $row instance] eq $start} {
            set first $index
            set launch_latency [expr {[dict get $row values Time] - $launch_edge}]
            break
        }
        if {$kind eq "external_input"} {
            set first $index
            set outside [dict get $row values Delay]
            set launch_latency [expr {[dict get $row values Time] - $outside - $launch_edge}]
            break
        }
        if {$kind eq "port_in" && [dict get $row name] eq $start} {
            set first $index
            set launch_latency [expr {[dict get $row values Time] - [dict get $row values Delay] - $launch_edge}]
            break
        }
        incr index
    }
    if {$first < 0} { error "unparsed report: the start $start is not on the path" }

    # Sum the cells and wires of the data path
    set start_time [dict get [lindex $rows $first] values Time]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set slow_delay 0.0
    set slow_cells 0
    set net ""
    set net_delays {}
    foreach row [lrange $rows $first+1 end] {
        if {[dict get $row section] ne "launch"} break
        set kind [dict get $row kind]
        if {$kind eq "output" || $kind eq "port_in"} {
            set delay [dict get $row values Delay]
            set cell_delay [expr {$cell_delay + $delay}]
            incr cells
            if {$kind eq "output" && [regexp {(_R$|xp[0-9]+_)} [dict get $row cell]]} {
                incr slow_cells
                set slow_delay [expr {$slow_delay + $delay}]
            }
        } elseif {$kind eq "input" || $kind eq "port_out"} {
            set delay [dict get $row values Delay]
            set wire_delay [expr {$wire_delay + $delay}]
            if {$net ne "" && (![dict exists $net_delays $net] || [dict get $net_delays $net] < $delay)} {
                dict set net_delays $net $delay
            }
        } elseif {$kind eq "net"} {
            set net [dict get $row name]
        } elseif {$kind eq "arrival"} {
            set arrival [dict get $row values Time]
        }
    }
    if {![info exists arrival]} { error "unparsed report: no data arrival time" }

    # Find the capture clock's latency and the outside delay at an output
    set capture_latency ""
    set capture_derate $::early_derate
    set allowances 0.0
    set capture_edge [expr {[llength $edges] > 1 ? [lindex $edges 1] : ""}]
    foreach row $rows {
        if {[dict get $row section] ne "capture"} continue
        set kind [dict get $row kind]
        if {$kind eq "input" && $capture_edge ne ""} {
            set capture_latency [expr {[dict get $row values Time] - $capture_edge - $allowances}]
        } elseif {$kind eq "clock" && [regexp {^clock (uncertainty|reconvergence)} [dict get $row description]]} {
            set allowances [expr {$allowances + [dict get $row values Delay]}]
        } elseif {$kind eq "clock" && [string match "clock network delay*" [dict get $row description]] && $capture_edge ne ""} {
            set capture_latency [expr {[dict get $row values Time] - $capture_edge - $allowances}]
        } elseif {$kind eq "external_output"} {
            set capture_derate $::late_derate
            set outside [expr {$outside - [dict get $row values Delay]}]
        }
    }

    # Find the longest net by length
    set longest_net -
    set longest_length 0.0
    set longest_delay 0.0
    dict for {name delay} $net_delays {
        set length [net_length $name]
        if {$length > $longest_length} {
            set longest_net $name
            set longest_length $length
            set longest_delay $delay
        }
    }

    # Name the causes that the path shows
    # The skew is taken between the arrivals without their derates, which
    # part every launch and capture by about 24 ps on a tree of 240 ps. The
    # timer takes a port's reference arrival late in both roles.
    set data_delay [expr {$arrival - $start_time}]
    set skew 0.0
    if {$launch_latency ne "" && $capture_latency ne ""} {
        set skew [expr {$capture_latency / $capture_derate - $launch_latency / $launch_derate}]
    }
    set causes {}
    if {$outside != 0.0} { lappend causes port }
    if {$skew < -15.0} { lappend causes clock }
    if {$longest_length >= 60.0 || $wire_delay >= 0.25 * $data_delay} { lappend causes wire }
    if {$cell_delay > 0 && $slow_delay >= 0.25 * $cell_delay} { lappend causes cells }
    if {$cells >= 8 && $cell_delay >= 0.7 * $data_delay} { lappend causes depth }
    if {![llength $causes]} { lappend causes depth }

    return [dict create slack $slack start $start end $end cells $cells data [format %.1f $data_delay] \
        cell_share [format %.2f [expr {$data_delay > 0 ? $cell_delay / $data_delay : 0}]] \
        wire [format %.1f $wire_delay] slow_cells $slow_cells slow [format %.1f $slow_delay] \
        net $longest_net net_um [format %.1f $longest_length] net_ps [format %.1f $longest_delay] \
        launch [expr {$launch_latency eq "" ? "-" : [format %.1f $launch_latency]}] \
        capture [expr {$capture_latency eq "" ? "-" : [format %.1f $capture_latency]}] \
        skew [format %.1f $skew] \
        outside [format %.1f $outside] cause [join $causes ,]]
}

# Time the classes of one scan_en view and write their figures
proc time_classes {session mode check period view lines_name classified_name} {
    upvar $lines_name lines $classified_name classified
    global classes sides out_dir
    set side [dict get {setup max hold min} $check]
    foreach {name class} $classes {
        if {[dict get $class mode] ne $mode || [dict get $class scan] ne $view} continue
        if {$check ni [dict get $class checks]} continue
        set arguments [class_arguments $name]
        puts "grade_paths: $session: timing $name"

        # Find the worst three endpoints
        set worst {}
        foreach end [find_timing_paths -path_delay $side {*}$arguments -group_path_count 3 \
                -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_full_name [$end pin]]
            if {[dict exists $worst $pin]} continue
            dict set worst $pin [list [$end slack] [$end pin]]
        }
        if {![dict size $worst]} { fail "$session $name: the class has no constrained path" }
        set worst [lrange [lsort -stride 2 -index {1 0} -real $worst] 0 5]
        set slack [expr {[lindex $worst 1 0] * 1e12}]
        if {abs($slack) > 1e9} { fail "$session $name: the worst path has no finite slack" }

        set failing [failing_ends $side $arguments]
        foreach pin [dict keys $failing] { dict set classified $pin $name }
        set line [format "%s\t%s\tworst=%.1f\tfailing=%d" $name $check $slack [dict size $failing]]
        if {$check eq "setup" && $mode eq "func"} { append line [format "\tmeets=%.1f" [expr {$period - $slack / [dict get $class periods]}]] }

        # Report the worst endpoints and read the worst path
        if {$check eq "setup"} {
            set report $out_dir/reports/${session}_$name.rpt
            set channel [open $report w]
            set figures {}
            set from [expr {[dict exists $::sides $name from] ? [list -from [dict get $::sides $name from]] : {}}]
            foreach {pin found} $worst {
                sta::redirect_string_begin
                report_checks -path_delay max {*}$from -to [lindex $found 1] -format full_clock_expanded \
                    -fields {capacitance slew fanout net input_pin} -digits 1 -sort_by_slack
                set text [sta::redirect_string_end]
                if {[string first Startpoint $text] < 0} { fail "$session $name: no report for $pin" }
                puts $channel $text

                # Read the first path, which is the worst of the endpoint's path groups
                set next [string first Startpoint: $text 1]
                if {$next > 0} { set text [string range $text 0 $next-1] }
                if {![llength $figures]} {
                    if {[catch { parse_path $text $period } figures]} { fail "$session $name: $figures, in $report\n$::errorInfo" }
                    if {abs([dict get $figures slack] - $slack) > 0.15} {
                        fail "$session $name: the report of $pin gives [dict get $figures slack] ps against the class's [format %.1f $slack] ps"
                    }
                }
            }
            close $channel
            dict unset figures slack
            dict for {key value} $figures { append line "\t$key=$value" }
        } else {
            append line "\tend=[lindex $worst 0]"
        }
        puts "grade_paths: $session: [string map {\t " "} $line]"
        lappend lines $line
    }
}

# Run one session and write its figures
proc run_session {session mode corner check} {
    global tech_dir flow_dir layout_file parasitics out_dir sdc_files grade classes sides
    set_thread_count 4
    suppress_message STA 1212

    # Keep the reports free of the warning that 727 and 2,000 ps share no
    # short common period, which is expected of the two asynchronous clocks.
    suppress_message STA 1010

    # Read the corner's libraries and the layout
    source $tech_dir/kit.tcl
    set libraries [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
    puts "grade_paths: $session: reading [llength $libraries] libraries and $layout_file"
    foreach path $libraries { read_liberty $path }
    if {[file extension $layout_file] eq ".odb"} {
        read_db $layout_file
    } else {
        read_lef $tech_lef
        foreach path [concat $cell_lefs $macro_lefs] { read_lef $path }
        read_def $layout_file
    }

    # Find the objects of every class before the long reads
    set sides {}
    foreach {name class} $classes {
        if {[dict get $class mode] ne $mode} continue
        foreach side {from to} {
            set spec [dict get $class $side]
            if {[llength $spec] && [lindex $spec 0] ne "clock"} { dict set sides $name $side [resolve $name $spec] }
        }
    }

    # Read the constraints of the grade with the parasitics
    # The port budgets take the mean clock arrival, which needs the
    # parasitics, and a load set after that is timed wrongly until the SPEF
    # is read again. Before the clock tree the budgets count from the ideal
    # clock, and the wires are estimated as the placement stage does.
    set ::grade $grade
    if {$mode eq "func"} { set ::scan_en_value 0 }
    if {$parasitics eq "placement"} {
        puts "grade_paths: $session: reading [dict get $sdc_files $mode] at grade $grade, estimating placed wires"
        read_sdc [dict get $sdc_files $mode]
        source $flow_dir/settings.tcl
        source $flow_dir/layer_rc.tcl
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -placement
    } else {
        puts "grade_paths: $session: reading $parasitics and [dict get $sdc_files $mode] at grade $grade"
        read_spef $parasitics
        set ::clock_tree_built 1
        read_sdc [dict get $sdc_files $mode]
        read_spef $parasitics
    }
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    set_operating_conditions -analysis_type on_chip_variation
    set period [get_property [get_clocks clk] period]
    puts [format "grade_paths: %s: clk period %.1f ps" $session $period]

    foreach {name class} $classes {
        if {[dict get $class mode] ne $mode} continue
        foreach side {from to} {
            set spec [dict get $class $side]
            if {[lindex $spec 0] eq "clock"} { dict set sides $name $side [resolve $name $spec] }
        }
    }

    # Time every endpoint, then each class with scan_en held
    set side [dict get {setup max hold min} $check]
    set all [failing_ends $side {}]
    set lines {}
    set classified {}
    set worst_all [expr {[sta::time_sta_ui [sta::worst_slack_cmd $side]]}]
    lappend lines [format "all\t%s\tworst=%.1f\tfailing=%d" $check $worst_all [dict size $all]]
    time_classes $session $mode $check $period held lines classified

    # List the failing endpoints that no class holds
    set channel [open $out_dir/${session}_unclassified.txt w]
    set unclassified 0
    foreach {pin figures} [lsort -stride 2 -index {1 0} -real $all] {
        if {[dict exists $classified $pin]} continue
        incr unclassified
        puts $channel [format "%.1f %s %s" [lindex $figures 0] $pin [lindex $figures 1]]
    }
    close $channel
    lappend lines [format "unclassified\t%s\tfailing=%d" $check $unclassified]

    # Time the scan_en classes with scan_en free
    if {$mode eq "func"} {
        unset_case_analysis [get_ports scan_en]
        time_classes $session $mode $check $period free lines classified
    }

    set channel [open $out_dir/$session.txt w]
    puts $channel [join $lines \n]
    close $channel
}

# Session
if {[info exists ::env(GRADE_PATHS_SESSION)]} {
    set session $::env(GRADE_PATHS_SESSION)
    foreach {name mode corner check} $sessions {
        if {$name ne $session} continue
        if {[catch { run_session $name $mode $corner $check } message]} { fail "$session: $message" }
        exit 0
    }
    fail "unknown session $session"
}

# Check the inputs
if {$grade ni {1375 1600}} { fail "unknown grade '$grade', which takes 1375 or 1600" }
set inputs [concat [list $tech_dir/kit.tcl $layout_file] [dict values $sdc_files]]
if {$parasitics ne "placement"} { lappend inputs $parasitics }
foreach path $inputs {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $out_dir/reports
puts "grade_paths: grade $grade, layout $layout_file, parasitics $parasitics, figures in $out_dir"

# Run the sessions two at a time
# A session that runs past 40 minutes is stopped and fails.
set names [lmap {name - - -} $sessions { set name }]
for {set first 0} {$first < [llength $names]} {incr first 2} {
    set running {}
    foreach name [lrange $names $first $first+1] {
        set log $out_dir/$name.log
        file delete $out_dir/$name.txt
        puts "grade_paths: running session $name, log in $log"
        set ::env(GRADE_PATHS_SESSION) $name
        dict set running $name [open "|[list timeout 2400 [info nameofexecutable] -exit -no_init $script] >& $log" w]
    }
    unset ::env(GRADE_PATHS_SESSION)
    set failed {}
    dict for {name channel} $running {
        if {[catch { close $channel }]} {
            lappend failed $name
            puts "grade_paths: session $name failed, the end of its log:"
            set log [open $out_dir/$name.log r]
            puts [join [lrange [split [string trim [read $log]] \n] end-9 end] \n]
            close $log
        }
    }
    if {[llength $failed]} { fail "sessions [join $failed {, }] failed" }
}

# Read the figures back and check each line
set rows {}
foreach {session mode corner check} $sessions {
    set path $out_dir/$session.txt
    if {![file readable $path]} { fail "session $session wrote no $path" }
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        lassign $fields name line_check
        if {![regexp {^[a-z_]+$} $name] || $line_check ne $check} { fail "cannot read line '$line' of $path" }
        set figures {}
        foreach field [lrange $fields 2 end] {
            if {![regexp {^([a-z_]+)=(\S+)$} $field -> key value]} { fail "cannot read '$field' in $path" }
            dict set figures $key $value
        }
        if {![dict exists $figures failing]} { fail "no failing count in line '$line' of $path" }
        dict set rows $mode $name $check $figures
    }
    close $channel
}

# Write the table by class
set channel [open $out_dir/classes.txt w]
puts $channel "# grade $grade, layout $layout_file, parasitics $parasitics"
set header [format "%-17s %-5s %9s %7s %8s %9s %7s  %s" class mode "setup SS" failing meets "hold FF" failing cause]
puts $channel $header
puts "grade_paths: $header"
foreach mode {func shift} {
    if {![dict exists $rows $mode]} continue
    dict for {name checks} [dict get $rows $mode] {
        set row [list $name $mode]
        foreach check {setup hold} keys {{worst failing meets} {worst failing}} {
            foreach key $keys {
                lappend row [expr {[dict exists $checks $check $key] ? [dict get $checks $check $key] : "-"}]
            }
        }
        lappend row [expr {[dict exists $checks setup cause] ? [dict get $checks setup cause] : ""}]
        set text [format "%-17s %-5s %9s %7s %8s %9s %7s  %s" {*}$row]
        puts $channel $text
        puts "grade_paths: $text"
    }
}
close $channel
puts "grade_paths: done, table in $out_dir/classes.txt"
