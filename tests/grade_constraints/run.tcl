# Speed grade constraints against release 1.3's

set def_file [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/layout/final.def"}]
set spef_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/views/ogp.spef"}]
set base [expr {[llength $argv] > 2 ? [lindex $argv 2] : "e925495"}]
set work_dir build/figures/grade_constraints
set script [file join [file dirname [file normalize [info script]]] session.tcl]
set passed 0
set failed 0

proc result {ok message} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts "grade_constraints: [expr {$ok ? "PASS" : "FAIL"}] $message"
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

foreach path [list $def_file $spef_file] {
    if {![file readable $path]} {
        puts "grade_constraints: cannot read $path"
        incr failed
        finish
    }
}

# Take the base commit's constraints into the work folder
file delete -force $work_dir
file mkdir $work_dir/base
foreach mode {func shift} {
    set channel [open $work_dir/base/ogp_$mode.sdc w]
    puts -nonewline $channel [exec git show $base:constraints/ogp_$mode.sdc]
    close $channel
}
puts "grade_constraints: base constraints from $base in $work_dir/base"

# Sessions: name, mode, constraints and grade, where one is set
set sessions {
    func_base       func  base {}
    func_default    func  tree {}
    func_1375       func  tree 1375
    func_1600       func  tree 1600
    shift_base      shift base {}
    shift_default   shift tree {}
    shift_1375      shift tree 1375
    shift_1600      shift tree 1600
    func_unknown    func  tree 1500
    shift_unknown   shift tree 1500
}

# Run the sessions two at a time
set status {}
foreach {first_name first_mode first_source first_grade second_name second_mode second_source second_grade} $sessions {
    set running {}
    foreach name [list $first_name $second_name] mode [list $first_mode $second_mode] \
            source [list $first_source $second_source] grade [list $first_grade $second_grade] {
        set sdc [expr {$source eq "base" ? "$work_dir/base/ogp_$mode.sdc" : "constraints/ogp_$mode.sdc"}]
        set environment [list GRADE_DEF=$def_file GRADE_SPEF=$spef_file GRADE_SDC=$sdc GRADE_MODE=$mode \
            GRADE_OUT=$work_dir/$name]
        if {$grade ne ""} { lappend environment GRADE_VALUE=$grade }
        puts "grade_constraints: session $name, $sdc, grade [expr {$grade eq "" ? "unset" : $grade}]"
        dict set running $name [open "|env $environment openroad -exit -no_init $script >& $work_dir/$name.log" w]
    }
    dict for {name channel} $running {
        dict set status $name [expr {[catch { close $channel }] ? "failed" : "ran"}]
    }
}

# Return a written file's lines without its comments
proc written {path} {
    set channel [open $path r]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#}]
    close $channel
    return $lines
}

# Compare the base with the tree at the default and at 1375
# The writer lists the derates of the two macro cells in either order from
# one session to the next, and each names a cell of its own, so the lines
# are compared sorted and their order is reported apart.
foreach mode {func shift} {
    foreach name [list ${mode}_base ${mode}_default ${mode}_1375 ${mode}_1600] {
        if {[dict get $status $name] ne "ran" || ![file readable $work_dir/$name.sdc]} {
            result 0 "$name: the session failed, see $work_dir/$name.log"
            finish
        }
    }
    set base_lines [written $work_dir/${mode}_base.sdc]
    puts "grade_constraints: $mode: the base writes [llength $base_lines] constraint lines"
    foreach name [list ${mode}_default ${mode}_1375] {
        set lines [written $work_dir/$name.sdc]
        set same [expr {[lsort $base_lines] eq [lsort $lines]}]
        set moved 0
        foreach old $base_lines new $lines { if {$old ne $new} { incr moved } }
        result $same "$name.sdc holds the lines of ${mode}_base.sdc, $moved of [llength $lines] in another order"
        foreach kind {figures paths} {
            set same [expr {[written $work_dir/${mode}_base.$kind] eq [written $work_dir/$name.$kind]}]
            result $same "$name.$kind equals ${mode}_base.$kind"
        }
    }

    # List what the 1.6 GHz grade changes
    set grade_lines [lsort [written $work_dir/${mode}_1600.sdc]]
    set sorted_base [lsort $base_lines]
    foreach line $sorted_base {
        if {$line ni $grade_lines} { puts "grade_constraints: $mode 1600: - $line" }
    }
    foreach line $grade_lines {
        if {$line ni $sorted_base} { puts "grade_constraints: $mode 1600: + $line" }
    }
}

# An unknown grade must stop the read
foreach mode {func shift} {
    set name ${mode}_unknown
    set channel [open $work_dir/$name.log r]
    set log [read $channel]
    close $channel
    set stopped [expr {[dict get $status $name] eq "failed" && [string match "*unknown speed grade '1500'*" $log]}]
    result $stopped "$name: an unknown grade stops the $mode constraints"
}

finish
