# Wire RC for estimates before routing
# Resistance in kohm per um, capacitance in fF per um, as the kit's Liberty units.
#
# M2 to M7 and V1 to V6 are fitted by flow/fit_rc.py to the extraction of
# the seven-lane routed run of checkout 3f54b46. Capacitance is fitted to the
# global routes that the estimate prices, not to the routed wires, because
# the router moves about a third of each long net to another layer of the
# same direction, mostly from M7 to M5 and from M6 to M4.
#
# M1 resistance, V7 and V8 are the kit's own correlation figures. M1
# capacitance and the M8 and M9 rows come from the kit's extraction rules at
# one empty track of spacing, because signals carry no M1 wire and M8 and M9
# hold only the supply.

# Signal layers
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.45E-01
set_layer_rc -layer M2 -resistance 2.96826E-02 -capacitance 2.14127E-01
set_layer_rc -layer M3 -resistance 3.12686E-02 -capacitance 1.62709E-01
set_layer_rc -layer M4 -resistance 1.80319E-02 -capacitance 1.82565E-01
set_layer_rc -layer M5 -resistance 1.89906E-02 -capacitance 1.63695E-01
set_layer_rc -layer M6 -resistance 1.18758E-02 -capacitance 1.60406E-01
set_layer_rc -layer M7 -resistance 1.25050E-02 -capacitance 1.50018E-01

# Supply layers
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.51E-01
set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.55E-01

# Vias
set_layer_rc -via V1 -resistance 1.71520E-02
set_layer_rc -via V2 -resistance 1.70060E-02
set_layer_rc -via V3 -resistance 1.70523E-02
set_layer_rc -via V4 -resistance 1.16650E-02
set_layer_rc -via V5 -resistance 1.16572E-02
set_layer_rc -via V6 -resistance 8.09578E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Placement estimates
# Signal wires take the kit's fitted mix of layers. Clock wires are taken on
# M5, where the tree is routed, because the kit's mixed clock figure is about
# two and a half times too resistive for a tree on M5 and M6.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5
