# ogp speed grades
# Times in ps.

# Grade
# A reader that sets no ::grade times the 1.375 GHz grade, release 1.3's.
set speed_grade [expr {[info exists ::grade] ? $::grade : 1375}]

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
