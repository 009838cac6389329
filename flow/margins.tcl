# Setup margins by stage before routing, in ps
# Each is the slack that the stage's estimate is expected to gain over the
# extracted routed result. Repair at a stage aims at its margin, and the
# correlation report checks each stage's slack less its margin against the
# extracted slack of the same run.

set stage_margin(synthesis) 80
set stage_margin(floorplan) 80
set stage_margin(placement) 50
set stage_margin(clock_tree) 25
set stage_margin(global_route) 10
