# Wire RC for estimates before routing
# Resistance in kohm per um, capacitance in fF per um, as the kit's Liberty units.
#
# M2 to M7 and V1 to V6 are fitted by flow/fit_rc.py to OpenROAD's extraction
# (OpenRCX with the kit's rules) of the final layout of checkout fd74a14.
# Capacitance is fitted to the global routes that the estimate prices, not to
# the routed wires, because the router moves about a third of each long net
# to another layer of the same direction.
#
# M1 resistance, V7 and V8 are the kit's own correlation figures. M1
# capacitance and the M8 and M9 rows come from the kit's extraction rules at
# one empty track of spacing, because signals carry no M1 wire and M8 and M9
# hold only the supply.

# Signal layers
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.45E-01
set_layer_rc -layer M2 -resistance 2.97121E-02 -capacitance 1.92471E-01
set_layer_rc -layer M3 -resistance 3.12614E-02 -capacitance 1.36847E-01
set_layer_rc -layer M4 -resistance 1.80166E-02 -capacitance 1.65821E-01
set_layer_rc -layer M5 -resistance 1.89804E-02 -capacitance 1.42623E-01
set_layer_rc -layer M6 -resistance 1.18808E-02 -capacitance 1.60623E-01
set_layer_rc -layer M7 -resistance 1.25081E-02 -capacitance 1.39738E-01

# Supply layers
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.51E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.55E-01

# Vias
set_layer_rc -via V1 -resistance 1.76335E-02
set_layer_rc -via V2 -resistance 1.77651E-02
set_layer_rc -via V3 -resistance 1.76195E-02
set_layer_rc -via V4 -resistance 1.22333E-02
set_layer_rc -via V5 -resistance 1.22532E-02
set_layer_rc -via V6 -resistance 8.57771E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimates
# Signal wires take the kit's fitted mix of layers. Clock wires are taken on
# M5, where the tree is routed, because the kit's mixed clock figure is about
# two and a half times too resistive for a tree on M5 and M6.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5

# Estimate model of the router
# A make include may name a file of the router's own estimate settings, which
# is read last so that the values above stay as the fallback.
if {[info exists ::env(ESTIMATE_SETTINGS)]} { source $::env(ESTIMATE_SETTINGS) }
