# ogp speed grades
# Times in ps.

# Grade
# Sign-off sets ::grade in each mode. The layout flow and synthesis take
# GRADE from the environment, which make exports. A reader with neither
# times the 1.375 GHz grade, release 1.3's.
if {[info exists ::grade]} {
    set speed_grade $::grade
} elseif {[info exists ::env(GRADE)]} {
    set speed_grade $::env(GRADE)
} else {
    set speed_grade 1375
}

# Core clock period of the grade
switch -exact -- $speed_grade {
    1375 { set grade_period 727 }
    1600 { set grade_period 625 }
    default { error "grade.sdc: unknown speed grade '$speed_grade' in ::grade, which takes 1375 or 1600" }
}

# Delays outside the block
# Both grades keep the neighbours' delays as fixed times, so the 1.6 GHz
# grade takes its whole 102 ps from the inside budget of every port.
set port_delay 290
set point_delay 360
set bus_delay 1000
set shift_share 0.3
