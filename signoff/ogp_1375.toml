# Sign-off of the one level, ogp, at the 1.375 GHz grade

include = ["signoff/ogp.limits.toml", "signoff/ogp_block.toml"]

# Release 1.5 from this checkout
# make grade-1375 builds the netlist and layout in build/grade-1375, and
# design.json already runs clk at 0.727 ns.
design = "design.json"

[files]
synth = "build/grade-1375/synth/ogp.v"
def = "build/grade-1375/layout/final.def"
gds = "build/grade-1375/layout/final.gds"

# Modes
# The 1.375 GHz grade in both modes, whatever GRADE the shell holds
[[mode]]
name = "func"
sdc = ["constraints/ogp_func.sdc"]
vars = { scan_en_value = "0", grade = "1375" }

[[mode]]
name = "shift"
sdc = ["constraints/ogp_shift.sdc"]
vars = { grade = "1375" }

# Release 1.5 inside release 1.3's boundary
# The start is release 1.3's final DEF, which make release-1.3 builds from
# its copy in the same checkout.
[frozen]
start = "build/release-1.3/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 at the 1.375 GHz grade is laid out again by the whole flow inside release 1.3's outline, core and pins, which chip integration has placed and routed to"

# Power goals on the locked workload
# Release 1.2 drew 33.697 mW in its standard cells and 2.4806 mW of leakage
# at TT (signoff-11). The 1.375 GHz grade keeps 85% of the first and no more
# of the second.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.642

[[goal]]
figure = "leakage_power_mw"
max = 2.4806
