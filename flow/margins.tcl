# Setup margins by stage before routing, in ps
# Each is the slack that the stage's timing is expected to show over the
# extracted routed result. Repair at a stage aims at its margin, and the
# correlation report holds each stage's slack less its margin against the
# extracted slack of the same run.

set stage_margin(floorplan) 120
set stage_margin(placement) 45
set stage_margin(clock_tree) 20
set stage_margin(global_route) 5
