# Block settings that every grade's sign-off shares

# The rtl check's last proof step has a wall-clock limit, which a loaded
# machine reached in signoff-8, leaving 270 compare points to random cycles
# where release-1 left 138. Four times the limit lets that step finish on a
# quarter of a core.
patience = 4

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
reason = "each reset port reaches no flop but the first stage of the two-stage reset synchronizer of its own domain, and hresetn otherwise only the two gates that hold hreadyout high while it is low"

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
