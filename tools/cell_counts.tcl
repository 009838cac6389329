# Cell counts by unit and by threshold flavour
#
# Run as: tclsh tools/cell_counts.tcl FLAT_CELLS UNIT_CELLS
# Both are cell usage reports of synthesis, of the flat netlist and of the run
# that keeps the units apart.

lassign $argv flat_report unit_report

proc fail {message} {
    puts stderr "cell_counts: $message"
    exit 1
}

# Read a report into own cells, cell kinds and submodules by module
proc read_report {path} {
    if {![file readable $path]} { fail "missing report $path" }
    set channel [open $path r]
    set module ""
    set modules {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^=== (.+) ===$} $line -> module]} {
            set own($module) 0
            set kinds($module) {}
            set subs($module) {}
        } elseif {$module eq ""} {
            continue
        } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+cells$} $line -> count]} {
            set own($module) $count
        } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count sub] && $sub ni {ports submodules}} {
            lappend subs($module) $sub $count
        } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count kind]} {
            lappend kinds($module) $kind $count
        }
    }
    close $channel
    foreach name [array names own] {
        dict set modules $name [dict create own $own($name) kinds $kinds($name) subs $subs($name)]
    }
    if {![dict exists $modules ogp]} { fail "no module ogp in $path" }
    return $modules
}

proc subtree {modules name} {
    set total [dict get $modules $name own]
    foreach {sub count} [dict get $modules $name subs] {
        incr total [expr {$count * [subtree $modules $sub]}]
    }
    return $total
}

# Count the flat netlist by kind of cell
set flat [read_report $flat_report]
set total [dict get $flat ogp own]
set registers 0
set macros 0
array set flavour {L 0 SL 0 R 0}
foreach {kind count} [dict get $flat ogp kinds] {
    if {[regexp {^(DFF|SDF)} $kind]} { incr registers $count }
    if {[regexp {^fakeram} $kind]} { incr macros $count; continue }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $kind -> suffix]} { fail "unknown cell kind $kind" }
    incr flavour($suffix) $count
}
puts [format "%-24s %8d" "cells" $total]
puts [format "%-24s %8d" "registers" $registers]
puts [format "%-24s %8d" "macros" $macros]
foreach suffix {L SL R} {
    puts [format "%-24s %8d  %5.1f%%" "flavour $suffix" $flavour($suffix) [expr {100.0 * $flavour($suffix) / $total}]]
}

# Count the units, which are the modules that the top instantiates
set units [read_report $unit_report]
puts ""
puts [format "%-24s %5s %8s" unit copies cells]
array set unit_cells {}
array set unit_copies {}
foreach {sub count} [dict get $units ogp subs] {
    regsub {\$\d+$} $sub {} base
    if {![info exists unit_cells($base)]} {
        set unit_cells($base) 0
        set unit_copies($base) 0
    }
    incr unit_cells($base) [expr {$count * [subtree $units $sub]}]
    incr unit_copies($base) $count
}
set glue [dict get $units ogp own]
foreach base [lsort [array names unit_cells]] {
    puts [format "%-24s %5d %8d" $base $unit_copies($base) $unit_cells($base)]
}
puts [format "%-24s %5s %8d" "top level" "" $glue]
puts [format "%-24s %5s %8d" "all, units kept apart" "" [subtree $units ogp]]
