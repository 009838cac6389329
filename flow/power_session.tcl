# Power session on a sign-off run's activity

foreach name {POWER_RUN POWER_UNITS POWER_OUT} {
    if {![info exists ::env($name)]} {
        puts "$script_name: FAIL $name is not set"
        exit 1
    }
}
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/ogp_func.sdc"}]
set run_dir $::env(POWER_RUN)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
if {![file readable $tech_dir/kit.tcl]} {
    puts "$script_name: FAIL no technology set-up in $tech_dir"
    exit 1
}
source $tech_dir/kit.tcl

proc fail {message} {
    puts "$::script_name: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing input $path" }
    return $path
}

# Return the sign-off run's power figures
proc run_figures {} {
    package require json
    set channel [open [need $::run_dir/report.json]]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} { fail "cannot parse $::run_dir/report.json" }
    set figures {}
    foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw} {
        if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
            fail "$::run_dir/report.json has no $name"
        }
        dict set figures $name [dict get $report figures $name]
    }
    return $figures
}

# Load one corner's libraries, the layout, parasitics and constraints
# The parasitics are read again after the constraints, because the port
# budgets ask for arrivals and the timer then keeps the first wire models.
proc load_design {libraries spef} {
    set_thread_count 2
    suppress_message STA 1212
    foreach path $libraries { read_liberty [need $path] }
    read_lef $::tech_lef
    foreach path [concat $::cell_lefs $::macro_lefs] { read_lef $path }
    read_def [need $::layout_dir/final.def]
    read_spef [need $spef]
    set ::clock_tree_built 1
    set ::scan_en_value 0
    read_sdc [need $::sdc_file]
    read_spef $spef
    set_cmd_units -time ns -power mW
}

# Read the run's activity, one pin or port a line
# Densities are in toggles per second. The file ends with the sign-off's
# own loop, which is not run here, and a file without it is cut short.
proc read_activity {} {
    set path [need $::run_dir/activity/activity.tcl]
    set channel [open $path]
    set number 0
    set ended 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^foreach } $line]} {
            set ended 1
            break
        }
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
            || ![string is double -strict $density] || ![string is double -strict $duty]
            || $density < 0 || $duty < 0 || $duty > 1} {
            close $channel
            fail "$path line $number is not a pin activity: [string range $line 0 80]"
        }
        set ::activity([subst -nocommands -novariables $name]) [list $density $duty]
    }
    close $channel
    if {!$ended} { fail "$path ends at line $number without its closing loop, so it is cut short" }
    puts "$::script_name: [array size ::activity] activities read from $path"
}

# Find every annotated pin and input port, and which of them are on a clock network
proc find_annotated {} {
    set ::annotated_pins {}
    set missing 0
    set total 0
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[[$pin instance] liberty_cell] eq "NULL"} continue
        incr total
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::activity($name)]} {
            incr missing
            continue
        }
        lappend ::annotated_pins [list $pin {*}$::activity($name) [get_property $pin is_clock]]
    }
    # Skip the clock ports, whose activity the timer takes from the clocks
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set ::annotated_ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in $clock_ports || ![info exists ::activity($name)]} continue
        lappend ::annotated_ports [list $port {*}$::activity($name) 0]
    }
    puts "$::script_name: [llength $::annotated_pins] of $total pins and [llength $::annotated_ports] input ports annotated, $missing pins not"
    if {$total == 0 || $missing > 0.05 * $total} { fail "$missing of $total pins have no activity" }
}

# Annotate every pin, with the data held where asked
# Pins that share an activity are set together, which saves most of the calls.
proc annotate {held} {
    foreach {list option} [list $::annotated_pins -pins $::annotated_ports -input_ports] {
        array unset groups
        foreach entry $list {
            lassign $entry object density duty clock
            if {$held && !$clock} { set density 0 }
            lappend groups([expr {$density * 1e-9}],$duty) $object
        }
        foreach key [array names groups] {
            lassign [split $key ,] density duty
            set_power_activity $option $groups($key) -density $density -duty $duty
        }
    }
}

# Read each instance's unit and kind
proc read_units {} {
    set path [need $::env(POWER_UNITS)]
    set channel [open $path]
    gets $channel header
    if {$header ne "instance\tcell\tunit\tkind"} { fail "$path has the header $header" }
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name cell unit kind
        set ::unit_of($name) [list $unit $kind]
    }
    close $channel
}

# Return the power in mW of every instance, and add it up by unit and kind
proc instance_powers {} {
    set powers {}
    foreach instance [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $instance]]
        if {![info exists ::unit_of($name)]} { fail "$name has no unit: the units table belongs to another layout" }
        lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage
        dict set powers $name [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    }
    return $powers
}

proc power_totals {powers} {
    set totals {0 0 0}
    dict for {name parts} $powers {
        set totals [lmap total $totals part $parts {expr {$total + $part}}]
    }
    return $totals
}

# Print and write a table, the first row naming the columns
proc write_table {title path rows} {
    puts "\n$title"
    foreach row $rows {
        puts [format %-22s [lindex $row 0]][join [lmap value [lrange $row 1 end] {format %14s $value}] ""]
    }
    set channel [open $path w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}
