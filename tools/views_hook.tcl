# Liberty view settings of laypnr

# Time the inputs of a gate one by one, as the sign-off timer does
# By default laypnr takes inputs that carry one signal as switching together.
# The SS view then read the AHB-Lite outputs 6 ps and the context stream's
# hold 5 ps worse than flat timing of the block, through single arcs of
# OA332x1 and AO32x1 that it timed up to 7.5 ps slower.
set_joint_inputs 0
