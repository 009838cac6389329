# Sign-off of the one level, ogp, at the 1.6 GHz grade

include = ["signoff/ogp_1600.limits.toml", "signoff/ogp_block.toml"]

# Release 1.5 from this checkout
# The design list is design.json with clk at 0.625 ns, which make writes, so
# that the testbench's workload, the activity and the static drop are at
# 1.6 GHz.
design = "build/design_1600.json"

[files]
synth = "build/synth/ogp.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes
# The 1.6 GHz grade in both modes, whatever GRADE the shell holds
[[mode]]
name = "func"
sdc = ["constraints/ogp_func.sdc"]
vars = { scan_en_value = "0", grade = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/ogp_shift.sdc"]
vars = { grade = "1600" }

# Release 1.5 inside release 1.4's boundary
# The start is release 1.4's final DEF, which make release-1.4 builds from
# its copy in the same checkout.
[frozen]
start = "build/release-1.4/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 at the 1.6 GHz grade is laid out again by the whole flow inside release 1.4's outline, core and pins, which chip integration has placed and routed to"
