# Sign-off of the one level, ogp

include = "signoff/ogp.limits.toml"
design = "design.json"

# The rtl check's last proof step has a wall-clock limit, which a loaded
# machine reached in signoff-8, leaving 270 compare points to random cycles
# where release-1 left 138. Four times the limit lets that step finish on a
# quarter of a core.
patience = 4

[files]
synth = "build/synth/ogp.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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

# Memories: the kit's views with the project's own models, which write plainly
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout scripts swap the flops for scan flops after the floorplan and stitch sixteen chains after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset port reaches no flop but the first stage of the two-stage reset synchronizer of its own domain, and otherwise only the gates that hold the ready and valid outputs in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "while the chains shift, the synchronizer stages take their scan inputs and the reset ports reach no flop"

# Handshakes between hclk and clk
# Register names end in a star because synthesis adds the kind of flop to them.
[[crossing]]
scheme = "synchroniser"
from = [
    "u_regs.u_bus.push_request_q*",
    "u_regs.u_bus.snapshot_request_q*",
    "u_regs.u_bus.notice_ack_q*",
]
reason = "four-phase requests and the reset-notice acknowledge from the bus side, each through a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_regs.u_core.push_ack_q*",
    "u_regs.u_core.snapshot_ack_q*",
    "u_regs.u_core.notice_request_q*",
    "u_regs.u_core.used_gray_q*",
]
reason = "acknowledges, the reset notice and the Gray-coded queue count from the core, each bit through a two-stage synchronizer into hclk"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bus.push_hold_q*"]
reason = "the configuration word is loaded before the push request rises and held until the acknowledge falls, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.counter_hold_q*"]
reason = "the counter copy is loaded as the acknowledge rises and held until the next request, and the bus side takes it only on the synchronized acknowledge"

# Unread and constant ports
[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every access is taken as a word access at haddr[11:2], whatever its size, burst and protection, and htrans[1] alone tells an active transfer"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave always answers OKAY"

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
