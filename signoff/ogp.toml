# Sign-off of the one level, ogp, at the 1.375 GHz grade

include = ["signoff/ogp.limits.toml", "signoff/ogp_block.toml"]

# Release 1.3 on its own copies
# make release-1.3 builds them from eco/release-1.3.patch, and the design
# list names the copied RTL.
design = "build/release-1.3/design.json"

[files]
synth = "build/release-1.3/synth/ogp.v"
def = "build/release-1.3/layout/final.def"
gds = "build/release-1.3/layout/final.gds"

# Modes
# The 1.375 GHz grade in both modes, whatever GRADE the shell holds
[[mode]]
name = "func"
sdc = ["build/release-1.3/constraints/ogp_func.sdc"]
vars = { scan_en_value = "0", grade = "1375" }

[[mode]]
name = "shift"
sdc = ["build/release-1.3/constraints/ogp_shift.sdc"]
vars = { grade = "1375" }

# Release 1.3, laid out again by the whole flow
# Chip integration has placed and routed to release 1.2's boundary, which
# release 1.1 set and this layout keeps while every cell and wire inside it
# may change.
[frozen]
start = "build/release-1.2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is laid out again by the whole flow inside release 1.2's outline, core and pins"

# Power goals of release 1.3 on the locked workload
# Release 1.2 drew 33.697 mW in its standard cells and 2.4806 mW of leakage
# at TT (signoff-11). The goal keeps 85% of the first and no more of the
# second.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.642

[[goal]]
figure = "leakage_power_mw"
max = 2.4806
