# Wire RC for estimates before routing
# Resistance in kohm per um, capacitance in fF per um, as the kit's Liberty units.
#
# This is the first table, to be fitted to OpenRCX extraction of this block once
# it routes. M2 to M7 and the vias are the kit's own correlation figures. M1
# capacitance and the M8 and M9 rows come from the kit's extraction rules at one
# empty track of spacing, because the correlation gives M1 no capacitance and
# M8 and M9 nothing at all.

# Signal layers
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.45E-01
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# Supply layers
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.51E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.55E-01

# Vias
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimates
# Signal wires take the kit's fitted mix of layers. Clock wires are taken on
# M5, where the tree is routed, because the kit's mixed clock figure is about
# two and a half times too resistive for a tree on M5 and M6.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5
