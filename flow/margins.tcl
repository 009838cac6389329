# Setup margins by stage before routing, in ps
# Each is the slack that the stage's timing is expected to show over the
# extracted routed result. Repair at a stage aims at its margin, and the
# correlation report holds each stage's slack less its margin against the
# extracted slack of the same run.
#
# Placement and clock tree come from the run with the forecast estimate and
# the bank buses on M6 and M7 (commit 5e7e711 with those changes), whose
# stages read 36.5 and 12.3 ps over the OpenRCX slack at SS, rounded up to
# 5 ps. The global route read 6.8 ps under it, so its margin stays at the
# 5 ps that the ECO stage is left. The floorplan has no wires to judge.

set stage_margin(floorplan) 120
set stage_margin(placement) 40
set stage_margin(clock_tree) 15
set stage_margin(global_route) 5
