# ASAP7 technology set-up
#
# Run as: tclsh flow/setup.tcl OUT_DIR (default build/tech)

set kit $::env(FLOW_HOME)/platforms/asap7
set out [expr {[llength $argv] ? [lindex $argv 0] : "build/tech"}]
file mkdir $out

# Threshold flavours: library tag, cell suffix, LEF tag
# LVT carries the flops, clock tree, taps and fill. SLVT is for late logic and
# is held under the leakage budget, RVT gives the hold cells and the clock gate
# that the RTL instantiates.
set flavours {
    LVT  L  L
    SLVT SL SL
    RVT  R  R
}
set primary L
set synth_flavours {L SL}

set macros {fakeram_256x64 fakeram7_128x64}
set lib_dir $kit/lib/NLDM
set lef_dir $kit/lef

proc fail {message} {
    puts stderr "setup: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing kit file $path" }
    return $path
}

# Read the cell names of a Liberty file, packed or plain
proc liberty_cells {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto
    set cells {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { lappend cells $name }
    }
    close $channel
    if {![llength $cells]} { fail "no cell in $path" }
    return $cells
}

proc lef_macros {path} {
    set channel [open $path r]
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items { puts $channel $item }
    close $channel
    puts "setup: [format %5d [llength $items]] [file tail $path]"
}

# Find the Liberty files of each corner
set groups {AO INVBUF OA SIMPLE SEQ}
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach {tag suffix lef_tag} $flavours {
        foreach group $groups {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]
            set found [lsort [lsearch -all -inline -not $found *_250407*]]
            if {[llength $found] != 1} { fail "expected one $group $tag $corner library, found [llength $found]" }
            lappend libs($corner) [lindex $found 0]
        }
    }
}

# Macro views are typical only and serve every corner
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs [need $lib_dir/$macro.lib]
    lappend macro_lefs [need $lef_dir/$macro.lef]
}

set tech_lef [need $lef_dir/asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach {tag suffix lef_tag} $flavours {
    lappend cell_lefs [need $lef_dir/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef]
}

# Collect the logic cells by flavour
array set flavour_of {}
set logic_cells {}
foreach path $libs(SS) {
    foreach cell [liberty_cells $path] {
        if {![regexp {_ASAP7_75t_(L|SL|R)$} $cell -> suffix]} { fail "unexpected cell name $cell in $path" }
        set flavour_of($cell) $suffix
        lappend logic_cells $cell
    }
}
set physical_cells {}
foreach path $cell_lefs {
    foreach cell [lef_macros $path] {
        if {![info exists flavour_of($cell)]} { lappend physical_cells $cell }
    }
}

# Barred everywhere
# DFFHQx4 and DFFLQx4 have no scan twin and DFFASRHQNx1 has asynchronous pins.
# The weak xp and x1p cells are barred for pin access, as in the kit's own
# set-up, except the HB delay cells that hold repair needs.
set barred_patterns {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}
set freed_patterns {HB*xp67_ASAP7_75t_*}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set dont_use {}
foreach cell $logic_cells {
    if {[matches_any $cell $barred_patterns] && ![matches_any $cell $freed_patterns]} { lappend dont_use $cell }
}

# Synthesis cells
# Scan flops, clock gates, latches and negative-edge flops are placed by the
# RTL or the layout scripts, never chosen by synthesis. The kit's full and half
# adders are left out because their carry arcs are slow at this clock.
set synth_excluded {
    SDF* ICG* DHL* DLL* DFFL* HB* CKINVDC* FAx1_* HAxp5_*
}
set synth_cells {}
set synth_dont_use {}
foreach cell $logic_cells {
    set usable [expr {[lsearch -exact $dont_use $cell] < 0}]
    if {$usable && $flavour_of($cell) in $synth_flavours && ![matches_any $cell $synth_excluded]} {
        lappend synth_cells $cell
    } else {
        lappend synth_dont_use $cell
    }
}

# Clock tree cells
set cts_cells {}
foreach size {4 8 12 12f 16f} { lappend cts_cells BUFx${size}_ASAP7_75t_$primary }
set cts_inverters {}
foreach size {5p33 8 10 14 20} { lappend cts_inverters CKINVDCx${size}_ASAP7_75t_$primary }
set cts_root BUFx24_ASAP7_75t_$primary

# Hold repair cells
set hold_cells {}
foreach size {1 2 3 4} { lappend hold_cells HB${size}xp67_ASAP7_75t_R }
lappend hold_cells BUFx2_ASAP7_75t_R

set tie_cells [list TIEHIx1_ASAP7_75t_$primary H TIELOx1_ASAP7_75t_$primary L]
set tap_cell TAPCELL_ASAP7_75t_$primary
set fill_cells {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$primary
}

# Plain flop to scan twin, used by the scan swap after the floorplan
set scan_pairs {}
foreach {plain scan} {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3} {
    foreach {tag suffix lef_tag} $flavours {
        lappend scan_pairs ${plain}_ASAP7_75t_$suffix ${scan}_ASAP7_75t_$suffix
    }
}
set lockup_latch DLLx1_ASAP7_75t_$primary

# Check that every chosen cell exists in the kit
set known [concat $logic_cells $physical_cells]
foreach cell [concat $synth_cells $cts_cells $cts_inverters [list $cts_root] $hold_cells \
        [dict keys $tie_cells] [list $tap_cell] $fill_cells $scan_pairs [list $lockup_latch]] {
    if {[lsearch -exact $known $cell] < 0} { fail "cell $cell is not in the kit" }
}
foreach cell [concat $cts_cells $hold_cells [dict keys $tie_cells] [list $lockup_latch]] {
    if {[lsearch -exact $dont_use $cell] >= 0} { fail "cell $cell is chosen and barred" }
}

# Write the lists
write_list $out/dont_use.txt $dont_use
write_list $out/synth_cells.txt $synth_cells
write_list $out/synth_dont_use.txt $synth_dont_use
write_list $out/cts_cells.txt [concat $cts_cells $cts_inverters]
write_list $out/hold_cells.txt $hold_cells
write_list $out/fill_cells.txt $fill_cells
write_list $out/tap_cells.txt [list $tap_cell]
write_list $out/tie_cells.txt [list [lrange $tie_cells 0 1] [lrange $tie_cells 2 3]]
write_list $out/scan_cells.txt [lmap {plain scan} $scan_pairs { list $plain $scan }]
write_list $out/libs_slow.txt [concat $libs(SS) $macro_libs]
write_list $out/libs_typical.txt [concat $libs(TT) $macro_libs]
write_list $out/libs_fast.txt [concat $libs(FF) $macro_libs]
write_list $out/lefs.txt [concat [list $tech_lef] $cell_lefs $macro_lefs]

# Write the same as Tcl variables for the flow
set channel [open $out/kit.tcl w]
puts $channel "set kit_dir [list $kit]"
puts $channel "set tech_lef [list $tech_lef]"
puts $channel "set cell_lefs [list $cell_lefs]"
puts $channel "set macro_lefs [list $macro_lefs]"
puts $channel "set slow_libs [list [concat $libs(SS) $macro_libs]]"
puts $channel "set typical_libs [list [concat $libs(TT) $macro_libs]]"
puts $channel "set fast_libs [list [concat $libs(FF) $macro_libs]]"
puts $channel "set macro_libs [list $macro_libs]"
puts $channel "set macro_cells [list $macros]"
puts $channel "set dont_use_cells [list $dont_use]"
puts $channel "set synth_dont_use_cells [list $synth_dont_use]"
puts $channel "set cts_buffers [list $cts_cells]"
puts $channel "set cts_inverters [list $cts_inverters]"
puts $channel "set cts_root_buffer [list $cts_root]"
puts $channel "set hold_cells [list $hold_cells]"
puts $channel "set tie_high [list [lrange $tie_cells 0 1]]"
puts $channel "set tie_low [list [lrange $tie_cells 2 3]]"
puts $channel "set tap_cell [list $tap_cell]"
puts $channel "set fill_cells [list $fill_cells]"
puts $channel "set scan_pairs [list $scan_pairs]"
puts $channel "set lockup_latch [list $lockup_latch]"
puts $channel "set site asap7sc7p5t"
close $channel
puts "setup: wrote $out/kit.tcl"
