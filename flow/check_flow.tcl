# Routed layout check

set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set pending_files [expr {[info exists ::env(PENDING_FILES)] ? $::env(PENDING_FILES) : "signoff/pending tb/pending"}]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "check_flow: PASS $name: $detail"
    } else {
        puts "check_flow: FAIL $name: $detail"
        incr failures
    }
}

# Read the open items
# A miss passes only when a row of the pending lists names its check.
set pending {}
foreach file $pending_files {
    if {![file exists $file]} continue
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)\s+\S} $line -> key]} { lappend pending $key }
    }
    close $handle
}

proc listed {check} {
    global pending
    foreach key $pending {
        if {[string match $key "ogp:$check"]} { return 1 }
    }
    return 0
}

# Read a figures file, one name and value a line
proc read_figures {file} {
    if {![file exists $file]} {
        puts "check_flow: FAIL figures: $file is missing"
        exit 1
    }
    set figures {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> name value]} {
            puts "check_flow: FAIL figures: unreadable line '$line' in $file"
            exit 1
        }
        dict set figures $name $value
    }
    close $handle
    return $figures
}

# Read the final stage's figures
set figure_file $layout_dir/reports/final.figures
set figures [read_figures $figure_file]
foreach name {setup_ss_wns hold_ss_wns setup_ff_wns hold_ff_wns} {
    if {![dict exists $figures $name]} {
        puts "check_flow: FAIL figures: $name is missing from $figure_file"
        exit 1
    }
}

# Judge slack
set worst [tcl::mathfunc::min {*}[dict values [dict filter $figures key *_wns]]]
result [expr {$worst >= 0 || [listed slack]}] slack "worst setup or hold slack $worst ps"

# Find the router count of the final layout
# The final layout carries the wires of the stage that the finish read
# (FINISH_INPUT). The ECO and recovery stages route only when they change
# cells and write routed 0 when they did not, so the count is taken from the
# last stage up to the finish's input that routed.
set stages {route eco recover}
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco"}]
set last [lsearch -exact $stages $finish_input]
if {$last < 0} {
    puts "check_flow: FAIL routing: the finish input '$finish_input' is none of $stages"
    exit 1
}
foreach stage [lreverse [lrange $stages 0 $last]] {
    set stage_file $layout_dir/reports/$stage.figures
    set stage_figures [read_figures $stage_file]
    if {$stage ne "route" && [dict exists $stage_figures routed] && ![dict get $stage_figures routed]} continue
    if {![dict exists $stage_figures router_violations]} {
        puts "check_flow: FAIL routing: no router_violations line in $stage_file"
        exit 1
    }
    break
}
set violations [dict get $stage_figures router_violations]
result [expr {$violations == 0 || [listed routing]}] router_violations "$violations markers after the $stage stage"

# Read the final layout
source $tech_dir/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $layout_dir/final.def
set block [ord::get_db_block]

# Check placement legality, macros included
set placement_ok [expr {![catch {check_placement} message]}]
result [expr {$placement_ok || [listed placement]}] placement [expr {$placement_ok ? "legal" : $message}]

# Check that every supply pin is connected
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
result [expr {$unconnected == 0 || [listed grid]}] supply "$unconnected supply pins on no net"

# Check that every signal net with a load is routed
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} { puts "check_flow: unrouted net [$net getName]" }
    }
}
result [expr {$unrouted == 0 || [listed routing]}] unrouted "$unrouted signal nets without wires"

if {$failures} {
    puts "check_flow: $failures checks failed"
    exit 1
}
puts "check_flow: all checks passed"
