=========================================
Alpamayo-OGP plan: structure and layout
=========================================

Alpamayo-OGP is hardened as one flat level, ``ogp``, in ASAP7. The 18 SRAM
macros stand in one row along the south edge, the lookup logic lies in a band
north of them, and the pins of all three streams are on the north edge. Two
paths cross the macro field in one cycle, from the bank
arbitration to a macro's address and from a macro's read data to a lane, and
the floorplan and the timing budget are both built around them. What each
unit computes is in the specification, and what is seen at the ports is in
the interface description.

``LANES`` is 7, the lane count whose synthesized netlist comes nearest the
87,000 instances of the estimate. A figure from a flow stage names that stage
and the run it comes from. Unless another run is named, the figures come from
route-3, the layout that ``make`` builds from a clean checkout of commit
``170629b``, and from signoff-3, the whole sign-off run on it. Signoff-2 is
the previous whole run, on an identical layout. A figure that rests on the
macros' typical-only timing or power view is marked (est.).

Units
=====

Every unit is one module file in ``rtl/``. The cell counts come from the
synthesis run that keeps the units apart, so they add up to slightly more
than the flat netlist (63,491 against 60,221). They include the macros. Both
runs belong to the build of route-3, whose flat netlist is the one of the
seven-lane synthesis record (synth-2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Instances
     - Cells (synthesis)
     - Plan estimate
   * - ``ogp_node_in``
     - input register and skid buffer, tile hold, eight two-stage hashers
     - 1
     - 8,916
     - 10,000
   * - ``ogp_arbiter``
     - lookup window, oldest requester per bank, address trees, lane choice,
       tile activation and release
     - 1
     - 7,598
     - 4,000
   * - ``ogp_lane``
     - return select of its banks, return register, two-way tag compare
     - 7
     - 1,950 (279 each)
     - 24,500 (3,500 each)
   * - ``ogp_bank``
     - set select of address, control and read data for its two macros
     - 8
     - 2,330 (291 each)
     - 6,400 (800 each)
   * - ``ogp_reorder``
     - reorder buffer of eight beats, released whole and in order
     - 1
     - 6,791
     - 8,000
   * - ``ogp_context``
     - context former for 64 children, skid buffer, output register
     - 1
     - 2,532
     - 6,000
   * - ``ogp_mc``
     - configuration queue, point input, three multipliers over three
       cycles, rounding, saturation, output queue
     - 1
     - 7,669
     - 10,000
   * - ``ogp_stage``
     - staging FIFO of 256 words over the two 128x64 macros
     - 1
     - 910
     - 1,000
   * - ``ogp_builder``
     - tile queue, quantization, Morton code, path compare, four hashers,
       four read-modify-write pipes (``ogp_builder_pipe``,
       ``ogp_builder_queue``)
     - 1
     - 20,472
     - 14,000
   * - ``ogp_tile_ctrl``
     - set states, clear sweep, six counters
     - 1
     - 1,322
     - 2,500
   * - ``ogp_regs``
     - AHB-Lite slave (``ogp_regs_bus``), core side (``ogp_regs_core``),
       eight bit synchronizers
     - 1
     - 2,976
     - 5,000
   * - ``ogp_reset_sync``
     - two-stage reset synchronizer
     - 2
     - 6
     -
   * - top level
     - wiring, core reset retiming register
     - 1
     - 19
     -
   * - total, units kept apart
     -
     -
     - 63,491
     - 91,400
   * - total, flat netlist
     - 12,701 registers, 18 macros
     -
     - 60,221
     -

At seven lanes the flat netlist is 69% of the 87,000 instances of the plan
estimate, mainly because the lanes and banks came out far smaller than
estimated. It is 91.4% LVT and 8.6% SLVT by cell count (synthesis), and its
only RVT cells are the six clock gates. After placement repair SLVT is 14.3%
of the logic cells, and in the routed layout it is 12.2% of 69,654 cells
(route-3), against the 35% allowed.

Lookup pipeline
---------------

The table follows one node beat from the edge at which ``node_ready`` and
``node_valid`` are both high (edge 0). Each row names what is registered at
that edge and the logic in the cycle before it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
     - Logic in the cycle before
   * - 0
     - input register of ``ogp_node_in`` (or its skid register)
     - port handshake
   * - 1
     - hasher stage 1, beat flags, reorder entry marked used
     - tile hold, seed chosen by tile parity, hash rounds 0 and 1
   * - 2
     - hash, window request bits
     - hash rounds 2 and 3
   * - 3
     - macro address and enable (sampled by the macro), granted banks, lane
       requests
     - bank decode, oldest requester per bank, address tree, set select in
       ``ogp_bank``, wire to the macro
   * - 4
     - lane return register (word, tag, beat and slot)
     - macro read (218 ps), set select, lane select
   * - 5
     - reorder buffer (hit, occupancy, done)
     - tag compare of both ways, write decode by beat and slot
   * - 6
     - output register, ``ctx_valid`` high
     - release of the head beat, context former
   * - 7
     - context beat accepted with ``ctx_ready`` high
     -

A beat with at most ``LANES`` lookups that meets no bank conflict therefore
leaves at edge 7. A full beat of eight needs two grant cycles at seven lanes
and leaves at edge 8. The testbench's latency run (``test=latency``) measures
7 and 8, against the bound of 10 in the specification, so one return register
beside the banks still fits if routed timing needs it. The workload run
sustains 5.036 nodes per cycle against the 4.67 required (signoff-3).

At seven lanes the window holds three beats. The two older are kept in the
arbiter with their bank decode and same-bank pairs registered, and the
youngest is the hasher output itself, so a beat requests in the cycle after
its hash is registered. At three to six lanes the window holds two beats. In
each cycle every bank with a requester is read, granted or not, so that the
lane limit stays off the enable path. A read that gets no lane is dropped
and its node asks again. A bank's oldest requester is granted when fewer
than ``LANES`` banks have an older requester.

Lane ``k`` serves banks ``k`` to ``k+SPAN-1``, with ``SPAN`` = 9 - ``LANES``
(two at seven lanes). In the cycle after the grant, bank ``b`` goes to lane
``b`` less the number of ungranted banks below it, capped at ``SPAN-1``.
Because at most ``LANES`` banks are granted, the assignment is one to one.
The return select is therefore 2:1 and each lane sits near its own banks.

The oldest beat leaves the window when its set is ACTIVE and every pending
node of it can be granted in the cycle. This is worked out from the
registered pair flags and not from the grants, because it enables the
hashers and the window shift. Node tiles are activated in order, each as
soon as its set is BUILT, without waiting for the tile's beats or for the
release of the tile before it, so both sets can be ACTIVE at once. Each bank
read therefore carries its node's set. Each tile's set is released two
cycles after the last grant of its last beat, once that read has returned.

Point pipeline
--------------

Motion compensation takes a point beat into its point register and issues
one row of the rotation a cycle (x, y, then z), so ``pt_ready`` admits one
beat in three cycles. Each row passes four registered stages:

#. operands (row coefficients, translation and point),
#. three 18x6 partial products for each of the three multipliers,
#. the three 38-bit products,
#. sum with the shifted translation, rounding and saturation.

The z row completes the staging word, which enters a three-word output queue
read by pointer. The two configuration entries and the active entry load
through gated clocks, once per push and once per tile, and the stages stop
while no point is in them.

The staging FIFO keeps even entries in one 128x64 macro and odd entries in
the other, so a write and a read proceed in the same cycle unless they meet
on one macro, where the read waits a cycle. A write that gave way to a read
would stall motion compensation, which has no cycle to spare. Reads run
ahead into a three-word queue, so the builder can take one word a cycle.

The builder passes each staged point through a two-word input buffer, then
subtracts the tile origin, checks the bounds, shifts and interleaves the
Morton code into one register. The bounds check reads the difference against
a mask of ``N + S`` bits made when the tile starts, so it does not wait for
the shifter. The path compare feeds a level generator that issues up to
four levels a cycle straight into the first round of four hashers of four
stages. The generator holds the code shifted by the levels already issued,
so each hasher takes its key at fixed bits. The hashers read the tile's seed
from the builder's own register, which is loaded only when a tile starts.
A tile starts only after the previous one has drained, and the drain counts
every hash stage, so no key in the hashers sees a second seed. A hashed
group enters the bank queues only when all of its entries fit. Pipe ``p``
owns banks ``2p`` and ``2p+1``, with a queue of six entries for each bank,
and runs four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - one of the two queue heads, alternating between the banks, drives its
       macro's address, never on the bank that the write stage holds
   * - return
     - the macro reads, the pipe compares its address with the two writes the
       read cannot see
   * - modify
     - takes the read word, or the forwarded word of the write stage or of the
       write before it, and merges the child bit
   * - write
     - writes the word back, and skips the write when the word is unchanged

Register interface and crossings
--------------------------------

The bus side (``ogp_regs_bus``) runs on ``hclk`` and the core side
(``ogp_regs_core``) on ``clk``. The push, the snapshot and the notice of a
core reset are four-phase request and acknowledge handshakes, with every bit
through a two-stage ``ogp_sync_bit``, and the queue count crosses in Gray
code. A sender loads its holding
register before it raises the request, and no holding register is cleared by
a reset. After its own reset a requester waits for the acknowledge to be low
before it raises a new request.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Request
     - Acknowledge
     - Data
   * - push
     - ``push_request``, ``hclk`` to ``clk``
     - ``push_ack``, one cycle after ``cfg_push`` so that the queue count
       moves first
     - ``push_hold_q`` (335 bits), in ``hclk``
   * - snapshot
     - ``snapshot_request``, ``hclk`` to ``clk``
     - ``snapshot_ack``
     - ``counter_hold_q`` (192 bits) in ``clk``, then the snapshot
       registers in ``hclk``
   * - core reset notice
     - ``notice_request``, ``clk`` to ``hclk``
     - ``notice_ack``
     - none
   * - free entries
     - ``used_gray[1:0]``, ``clk`` to ``hclk``
     -
     - queue count in Gray code (00, 01, 11), moved one step a cycle

Three synchronizers lead into ``clk`` and five into ``hclk``. Until the notice
of a core reset has been acknowledged, the core answers neither a push nor a
snapshot and shows a full queue.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup, hold uncertainty
     - Insertion at SS, with derates (route-3)
     - Sinks
   * - ``clk``
     - 727 ps
     - 10 ns
     - 25 ps, 8 ps
     - 122 to 256 ps
     - 11,798 scan flops, 18 macros, 4 clock gates
   * - ``hclk``
     - 2,000 ps
     - 10 ns
     - 60 ps, 8 ps
     - 55 to 117 ps
     - 893 scan flops, 2 clock gates

Each reset port enters no register but an ``ogp_reset_sync`` of its own clock.
Both stages sample the active-low level as data, with no gate ahead of the
first stage, and the synchronized reset is the inverse of the second stage. In
the core that output clears only the port ready and valid registers, and a
plain register copy of it resets the rest, so the core reset reaches the logic
three to four cycles after ``rst_n`` changes. Every flop that needs a reset
resets synchronously, because the kit's scan flops have no reset pin.
``node_ready``, ``pt_ready`` and ``ctx_valid`` come straight from the port
registers, so they switch only on a ``clk`` edge and no path runs from
``rst_n`` to an output. Besides its synchronizer, ``hresetn`` drives the two
gates that hold ``hreadyout`` high while it is low, which make ``hreadyout``
equal to ``!(data_phase && bus_reset && hresetn)``. The constraints bound
``rst_n`` by one ``clk`` period and ``hresetn`` by one ``hclk`` period, with
no hold check on either, because only a synchronizer samples them. The path
from ``hresetn`` to ``hreadyout`` is bounded by two ``hclk`` periods with both
port budgets counted. The bound counts from the launching edge, and
``hresetn`` can fall as late as its input delay after it. What it guarantees
is therefore a time from the fall at the pin until ``hreadyout`` is high at
the master, with the master's budget counted: ``2 x 2,000 - 1,000 = 3,000``
ps. That is the second edge after the fall when ``hresetn`` falls no later
than its input delay after an edge, and the third otherwise. The gates switch
``hreadyout`` between edges only while ``hresetn`` is low, or at the release
for a transfer addressed during the reset. ``hresetn`` must therefore be the
reset of every master on the bus. Every master is then in reset and drives
IDLE whenever the gates can switch, so no transfer waits at the release and
the path reaches no master out of reset.

Between the clocks, every path is bounded by one period of the receiving
clock, with clock latency ignored and no hold check. A held word is stable
for at least two receiving cycles before the synchronized request that reads
it, so the bound keeps each word ahead of its request.

The clock gates are the kit's ICG cell behind ``ogp_clock_gate``, with
their test enable tied to ``scan_en`` so that every gated flop shifts. Each
gate is fed from its clock port's tree, and none from another gate. There
are 43, which stop the clock of a register group while it holds, either on
the group's own load (group gates) or while its whole unit is idle (idle
gates).

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
   * - ``u_mc.u_entry0_gate``, ``u_mc.u_entry1_gate``
     - ``clk``
     - push into that entry
     - configuration entries, 335 bits each
   * - ``u_mc.u_active_gate``
     - ``clk``
     - pop at a tile's first point
     - active configuration entry
   * - ``u_mc.u_queue0_gate`` to ``u_queue2_gate``
     - ``clk``
     - staging word completed into that slot
     - output queue word, 64 bits each
   * - ``u_mc.u_pipeline_gate``
     - ``clk``
     - a point in the point input or in a stage, or core reset
     - stages ``s1`` to ``s4`` with their valids, word assembly
   * - ``u_stage.u_queue0_gate`` to ``u_queue2_gate``
     - ``clk``
     - read into that slot, or a pop for the lower two
     - output queue word, 64 bits each
   * - ``u_builder.u_tile_entry0_gate`` to ``u_tile_entry3_gate``
     - ``clk``
     - tile pushed into that entry
     - tile queue entry, 101 bits each
   * - ``u_builder.u_parameters_gate``
     - ``clk``
     - tile start
     - origin, shift, levels, level mask and seed of the tile
   * - ``u_builder.u_buffer0_gate``, ``u_builder.u_buffer1_gate``
     - ``clk``
     - word accepted into that slot, or a pop for ``buffer0``
     - input buffer word, 63 bits each
   * - ``u_builder.rmw[p].u_pipe.u_queue0.u_slots_gate``,
       ``u_queue1.u_slots_gate``
     - ``clk``
     - group entered with an entry for that bank, or a dequeue
     - the queue's six slots, 204 bits each
   * - ``u_builder.u_busy_gate``
     - ``clk``
     - builder not idle, or core reset
     - every other builder register, the pipes' and queue counts among them
   * - ``u_tile_ctrl.g_set[s].u_start_gate``
     - ``clk``
     - build started on that set, or core reset
     - seed and level count of the set
   * - ``u_lookup_gate``
     - ``clk``
     - lookup side not idle, or core reset
     - node input but its input register and ``ready``, window and
       arbitration, lanes, reorder buffer but its results, and the context
       former's skid valid and counts
   * - ``u_node_in.u_skid_gate``
     - ``clk``
     - input register full and not taken, skid buffer empty, ``ready`` high
     - skid buffer
   * - ``u_reorder.g_result[e].u_result_gate``
     - ``clk``
     - a lane writes a slot of that entry
     - hit and occupancy of the entry's eight slots
   * - ``u_context.u_skid_gate``
     - ``clk``
     - beat taken while the output register holds one
     - skid buffer
   * - ``u_regs.u_core.u_hold_gate``
     - ``clk``
     - snapshot taken
     - counter holding register
   * - ``u_regs.u_bus.u_push_hold_gate``
     - ``hclk``
     - push accepted
     - push holding register
   * - ``u_regs.u_bus.u_snapshot_gate``
     - ``hclk``
     - snapshot captured, or bus reset
     - snapshot registers
   * - ``u_regs.u_bus.u_config_gate``
     - ``hclk``
     - write to a configuration address, or bus reset
     - configuration registers

Every enable is made from registers. A gate's clock pin sits ahead of its
flops in the tree, and an input's delay counts from the tree's mean
arrival, so a port in an enable would leave that path little time. Where a
group's load needs a port (``node_valid`` for the node skid buffer,
``ctx_ready`` for the context skid buffer), the gate opens on the load
without that term and the register keeps its own load condition inside,
which synthesis maps as an enable. The registers that take a port beat
(the node input register, the point register and the point input's
control) stay on the ungated clock. A group with a synchronous reset has
that reset in its gate's enable, so that it resets while otherwise idle.

The builder and lookup idle gates also stop registers that release 1.2
loaded with new values at idle edges: the builder's generator index, keys
and hashers (which follow ``hash_advance``) and its pipes' return, modify
and write words, the node input's hashers and hashed beat, the window's
held hashes, tags and requests, and the lanes' return registers. These now
keep their last value while the unit is idle. The difference shows only
inside the block, because each of them is read only beside a valid that is
low while the unit is idle, and the edge that raises that valid loads them
too. No output changes in any cycle. ``ctx_data``, ``ctx_mask`` and
``ctx_last`` come from the context output register, which stays on ``clk``
and loads from registers that hold release 1.2's values in every cycle.

A unit's idle condition is exact: at an edge where it holds, no register
behind the gate would have changed but those above. The builder is idle in
state ``IDLE`` with no tile queued or offered and its set not building, every
stage and queue empty, no write or overflow left in a pipe and no count
pending. The lookup side is idle with its input register, skid buffer,
hashed beat, window, lanes, reorder buffer and context skid buffer empty
and no count pending. A beat that the input register takes at an idle edge
changes no gated register at that edge, and the lookup side runs from the
next. Motion compensation's pipeline is idle with no point in the point
input or in a stage.

The block has two modes, each with its own constraints. In the functional
mode (``constraints/ogp_func.sdc``) sign-off holds ``scan_en`` at 0, while
the layout leaves it free so that the shift paths get hold repair. In the
shift mode (``constraints/ogp_shift.sdc``) ``scan_en`` is 1, both clocks run
at 100 MHz and every port has 3 ns outside the block.

Scan chains
-----------

The floorplan swaps every flop for its scan twin except the first stages of
the ten synchronizers. The placement stage places once, orders the flops by
location and stitches the chains, then places again for timing.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (route-3)
     - Order
   * - 0 to 14
     - ``clk``
     - 786 or 787 each, 11,798 in all
     - one serpentine of 30 bands of equal count from south to north, two
       bands a chain, so each chain starts and ends at the west edge
   * - 15
     - ``hclk``
     - 893
     - a serpentine of two bands

The kit's scan flop has only an inverting output, so every stage inverts and
a chain of N flops inverts a bit N times. A buffer at the last flop drives
each ``scan_out``. The ``scan_en`` tree is built by the placement repair and
reaches 12,697 scan enables through 13 levels, with at most 64 loads a net
(route-3).

Floorplan
=========

Core size
---------

``flow/floorplan.tcl`` sizes the core from the synthesized netlist, so that
cells, scan twins, taps and macros fill 62% of it, twice as wide as high. The
figures below are from the floorplan of route-3.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - logic cell area
     - 8,951 um2
     - floorplan
   * - growth of 12,691 flops into scan twins
     - 925 um2
     - floorplan
   * - macro area, 16 x 16.72 x 42.0 plus 2 x 16.72 x 21.6
     - 11,958 um2
     - macro LEF
   * - tap share, one 0.108 um tap every 25 um of row
     - 0.43%
     - ``flow/settings.tcl``
   * - core area, (8,951 + 925 + 11,958) / (0.62 - 0.0043)
     - 35,463 um2
     - derived here
   * - core height, the root of area / 2 in rows of 0.27 um
     - 493 rows, 133.11 um
     - floorplan
   * - core width, area / height in sites of 0.054 um
     - 4,934 sites, 266.44 um
     - floorplan
   * - die, with a 2.16 um margin on each side
     - 270.76 x 137.43 um
     - ``flow/settings.tcl``
   * - utilization at floorplan, placement and clock tree
     - 62.1%, 63.7%, 64.2%
     - floorplan, placement, clock tree

The margin of 2.16 um is eight rows and 45 M4 tracks, so macros set flush with
the core edge land their pins on tracks. The macros take 34% of the core.

Macros
------

Nine columns of macro and channel sit on the south edge, flush with the
core's south and east edges, so no short row is left beside them. The column
pitch is the macro width plus 10 um, rounded to sites, which gives 26.73 um
and a channel of 10.01 um on the west side of every macro. The remaining
25.9 um of width lies west of column 0.

.. list-table::
   :header-rows: 1

   * - Column
     - Macro x (um)
     - Channel x (um)
     - Upper macro, y (um)
     - Lower macro, y (um)
   * - 0 (staging)
     - 38.04 to 54.76
     - 28.03 to 38.04
     - even entries, 66.72 to 88.32
     - odd entries, 44.64 to 66.24
   * - 1 to 8 (bank ``b`` = column - 1)
     - 64.77 + 26.73 ``b``
     - 54.76 + 26.73 ``b``, 10.01 wide
     - set 0, 44.64 to 86.64
     - set 1, 2.16 to 44.16

Set 1 is placed on the core edge first and set 0 above where set 1 landed,
because the macro placer can move a macro by a fraction of a track to put its
pins on M4 tracks. Stacked macros keep a gap of 0.48 um, because their edge
supply pins on M4 would otherwise be closer than the spacing rule allows.
Every macro has a halo of 1 um.

All macros are in R0, with their M4 pins on the west edge facing the column's
own channel. In R0 a macro's address pins are 38.2 to 40.2 um above its
bottom edge and its read data 0.05 to 18.2 um above it. The address path is
the tighter of the two bank paths, so R0 keeps the lower macro's address pins
at the top, nearest the arbitration. In signoff-3 the address paths have
48.8 ps of worst slack, against at least 112.9 ps into the lane return
registers (est.). Set 1 in MX placed within the spread between placements
(``flow/settings.tcl``), so no row is mirrored.

A soft blockage covers each bank channel beside the lower macro, to keep
unrelated logic out of the place of the set selects and the macros' hold
buffers. Legalization and repair can still use it.

Band and regions
----------------

The band north of the macros is 48.6 um high (86.64 to 135.27 um) and the
west strip is 25.9 um wide. No region is fenced, so the timing-driven placer
arranges the logic. The placed registers of each unit lie as follows
(middle 80% of each unit's registers, route-3).

.. list-table::
   :header-rows: 1

   * - Unit
     - x (um)
     - y (um)
   * - ``ogp_mc``
     - 6 to 37
     - 23 to 99
   * - ``ogp_regs``
     - 5 to 19
     - 56 to 101
   * - ``ogp_builder`` front end
     - 24 to 59
     - 84 to 127
   * - ``ogp_builder`` pipes 0 to 3
     - 63 to 194
     - 63 to 118
   * - ``ogp_node_in``
     - 90 to 186
     - 108 to 133
   * - ``ogp_arbiter``
     - 150 to 202
     - 90 to 119
   * - ``ogp_lane`` 0 to 6
     - 111 to 217
     - 49 to 90
   * - ``ogp_reorder``
     - 211 to 252
     - 91 to 126
   * - ``ogp_context``
     - 181 to 246
     - 121 to 134

The point side and the register interface therefore sit at the west end,
the node input under the node pins, the reorder buffer and context former
under the context pins, and the arbitration at the bottom of the band,
centered over the bank columns. The return register of each lane lies in a
bank channel (y 48 to 61) beside its own banks, except that most of lane 2's
lies in the channel of bank 4, on the east side of bank 3's macros. The
other registers of the lanes lie at the bottom of the band beside the
arbitration. The read and write word registers of each builder pipe lie in
the channel of one of its two banks, while its bank queues stay near the
builder's front end, so the queue outputs of pipes 2 and 3 run about 100 um
east along the band.

Pins
----

``flow/pins.tcl`` places every port by name. The spans below are from
route-3. The north edge carries the three
streams, which alternate between M5 and M7. The west edge carries the bus,
clocks, resets and scan, alternating between M4 and M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
     - Span (um)
   * - north
     - point stream, 58
     - ``pt_data`` bit 0 to 55, ``pt_valid``, ``pt_ready``
     - x 2.2 to 20.1
   * - north
     - node in, 331
     - bit 0 of slots 0 to 7, then bit 1, up to bit 39, the mask as bit 40,
       then ``node_valid``, ``node_ready``, ``node_last``
     - x 20.4 to 124.2
   * - north
     - context out, 459
     - the same with 56 bits a slot and the mask as bit 56, then
       ``ctx_valid``, ``ctx_ready``, ``ctx_last``
     - x 124.5 to 268.6
   * - west
     - AHB-Lite, 93
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``,
       ``hresp``, from north to south
     - y 135.1 to 71.6
   * - west
     - clocks and resets, 4
     - ``hresetn``, ``hclk``, ``clk``, ``rst_n``, 1 um apart
     - y 70.2 to 67.2
   * - west
     - scan, 33
     - ``scan_en``, then each ``scan_in`` beside its ``scan_out``
     - y 65.5 to 43.4

The 848 north pins share the die width less 2 um at each corner, so the
pitch is 266.76 / 848 = 0.315 um. Pins on one layer are then 0.629 um apart,
well above the two tracks needed (0.096 um on M5, 0.128 um on M7). The bus
pins take the upper half of the west edge at 64.22 / 93 = 0.690 um.

Power grid
----------

``flow/pdn.tcl`` builds the grid from the macro columns it finds. The table
gives the grid as committed. Route-3 and signoff-3 were built with sparser
straps over the macros (M5 every 4.8 um, M8 0.24 um wide every 10.8 um).

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - cell rails, following the rows
     - 0.018
   * - M5
     - straps over every macro to its M4 supply pins
     - 0.216, 0.216, 2.4
   * - M8
     - horizontal straps over the macros only, joining M5 to M9
     - 0.4, 0.56, 2.7
   * - M9
     - one VDD and VSS pair centered over every channel, and over the west
       strip, which are the block's supply pins
     - 0.4, 0.56, 26.73
   * - M9
     - a second pair over the middle of every macro column
     - 0.4, 0.56, 26.73

The M9 pitch equals the column pitch, so every channel has its own pair and
no channel's rails are left unfed. Via stacks join M2 to M9 where the pairs
cross the rails, with a cut pitch of 0.114 um above M5 to keep the deck's via
spacing. M8 stays over the macros, because a horizontal strap over the rows
would run along a rail and cut it off from its via stacks. The chip
therefore connects the block on M9 only.

The channel pairs are as narrow as the pairs over the macros, because each
via stack leaves a pad on M3 to M8 as wide as its strap. At 0.8 um the M7
pads broke the 0.64 um width rule (M7.W.2, route-1), and at 0.6 um the M5
pads came out at 0.48 um, an even multiple of the minimum width (M5.W.3,
signoff-1). At 0.4 um signoff-3 finds no marker beyond the rules that stock
blocks also break.

Signoff-3 measured a static drop of 3.5% on VDD and 3.7% on VSS (est.) at
the even staging macro, against the 2% of the specification. The drop lay in
the macro grid, where each macro draws its current through the resistive M5
straps. With the macros' current alone, the sparse straps dropped 10.9 mV
and those in the table drop 1.7 mV, so the grid was tightened to the table.
The sign-off run of the tightened grid (commit ``596a7f1``) measures 0.85% on
VDD and 0.89% on VSS (est.), and its IR check passes. Its layout places and
routes differently from route-3, and its other figures are not used here.

Taps and routing layers
-----------------------

Taps are placed every 25 um of row, with margin under the 30 um allowed
between taps, and at both ends of every row piece, so the short rows of the
channels are covered. The floorplan placed 1,128 taps and 5,424 end cells
(route-3), and no cell in signoff-3 lies more than 12.42 um from a tap.

Signals route on M2 to M7 and the clock on M4 to M7. Over the bank row M6 is
the only horizontal signal layer, about 1,320 tracks over its 84.5 um, and
the router keeps all of them there (``flow/route.tcl``). The global route of
the placement stage uses 20.7% of M6 and leaves no overflow. Its tightest
spot lies over the lower edge of bank 3's upper macro, at 118% of what
detailed routing can fill, and 1.2% of the die is above 100%. The routing
stage's global route, with M2 derated by 10% and the other layers by 5%,
leaves no gcell edge over the derated capacity. Detailed routing ends with
no violation in 564,859 um of wire and 800,596 vias. Only 23.9 mm of it is
on M7, against 96.5 mm on M5 (route-3).

Clock tree
----------

``flow/cts.tcl`` takes the macros off the clock nets and builds one tree for
the registers of each clock, from a BUFx24 root to leaf buffers of at most 20
sinks within 40 um. In route-3 the ``clk`` tree has 934 buffers in six or
seven levels and the ``hclk`` tree 50 buffers in three. Each macro then gets
a leaf buffer of its own, copied from the nearest leaf of the same root and
placed at its clock pin, so it sits at the depth of the flops. Each such
buffer takes the size whose larger offset from the lane flops' mean arrival,
at SS or at FF, is the smaller. A macro never lands behind a clock gate.

The clock tree stage of route-3 puts every macro within 4.5 ps of the lane
flops' mean arrival at both SS and FF, inside the 15 ps that the bank paths
allow. Signoff-3 measures a mean latency of 233 ps at SS, 18.0 ps of skew,
5.8 ps of skew at the port registers and a clock slew of 26.4 ps at the
registers. The tree is not balanced across the block, however. With
derates, its latest sinks (the lanes, 256 ps) are 134 ps later than its
earliest (the counter holding register behind its clock gate, 122 ps), and
only the root and the first levels are shared. Release 1.2's tree stage
balances the branches behind its gates, and every gated group lies within
3.0 ps of its clock's ungated registers (section Power).

Hold repair at FF keeps 5 ps of margin and leaves the 2,280 nets from the
arbitration to the 160 macro address and enable pins alone. A macro pin that
still misses hold gets a delay cell where its path leaves those nets, on the
builder and clear side of the set select, and the stage stops if any cell
joins the arbitration-to-address path (``flow/hold_repair.tcl``). In route-3
the clock tree stage added 1,178 hold buffers and two such delay cells.

Spare cells
===========

Releases 1.0 and 1.1 hold no spare cells, so every fix after their base
layers were frozen needed new base layers. From release 1.2 the placement
stage puts groups of unused gates and flops on a grid over the standard-cell
area, so that a later fix can be made in the metal layers alone. Each group
is a row of thirteen cells whose inputs are tied low, on the die, core and
macro places of release 1.1.

Where fixes are likely
----------------------

Later fixes are most likely where control logic meets an interface or
decides between requesters: the register interface at the west edge, where
the one functional ECO so far (release 1.1) landed, the port logic of the
three streams under the north pins, the bank arbitration and lane control,
the builder's front end and tile control, and the context former. Only
registers keep their RTL names in the flat netlist, so each unit was found
by its register names in the placement of commit ``480d6a6``
(``make build/layout/place.odb``, the middle 80% of each unit's registers).

.. list-table::
   :header-rows: 1

   * - Region
     - Registers placed (x, y in um)
     - Box x (um)
     - Box y (um)
     - Flop clock
   * - ``registers``
     - ``ogp_regs`` bus side 4.5 to 22.5, 48.9 to 83.4, and the eight
       synchronizers at y 81 to 91
     - 2.16 to 26.0
     - 44.0 to 94.0
     - ``hclk``
   * - ``context``
     - ``ogp_context`` 179.3 to 243.3, 123.1 to 134.5
     - 176.0 to 248.0
     - 108.0 to 135.27
     - ``clk``
   * - ``arbitration``
     - ``ogp_arbiter`` 150.8 to 202.3, 89.6 to 118.0, and the lanes 110.6 to
       218.9, 48.1 to 89.1
     - 108.0 to 220.0
     - 46.0 to 120.0
     - ``clk``
   * - ``builder``
     - ``ogp_builder`` front end 28.2 to 59.1, 74.2 to 125.5, and the part
       of ``ogp_tile_ctrl`` (14.2 to 122.0, 37.8 to 122.6) beside it
     - 24.0 to 62.0
     - 70.0 to 127.0
     - ``clk``
   * - ``ports``
     - the port registers of the three streams under the north pins, with
       ``ogp_node_in`` at 79.3 to 175.1, 106.4 to 133.4
     - 2.16 to 268.6
     - 121.0 to 135.27
     - ``clk``

The bus side of the register interface holds the block's only ``hclk``
logic, so the spare flops of that region are clocked by ``hclk`` and all
others by ``clk``. Where boxes overlap,
a grid point belongs to the first region of the table, so that the small
context region is not taken by the ports strip.

Cell mix
--------

Each group holds the cells that the usual fixes are built from: an inverted
or added term, a changed enable, a swapped polarity, a buffer for a long new
wire and one register. Every cell is LVT, as 91% of the synthesized logic is,
and none is on the layout's don't-use list, so that a repaired ECO net can be
resized with the same cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Width (um)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.324
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.324
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 0.432
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 0.432
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 0.648
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 0.216
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 0.378
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 1.080
   * - ``tie_low``, ``tie_high``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - 0.162 each

A group is 5.022 um wide in one row of 0.27 um, so its cells cover
1.356 um2. Every gate input and the flop's data input are tied to the group's
TIELO. The TIEHI drives nothing and is there for an ECO that needs a high
level, for example to turn a NAND2 into an inverter.

Grid and area
-------------

The grid's columns are one column pitch (26.73 um) apart and run through the
centre of every bank channel, so that every channel has a column of groups
and no column falls on a bank macro. A last column stands at the east edge
of the core, because the bank macros end flush with it and the band above
them would otherwise be 21.7 um from the nearest column. The rows are
22.18 um apart, six to the core height of 133.11 um, the first half a pitch
above the core's south edge. Inside the five regions the grid is halved in
both directions (13.365 by 11.09 um), which puts four times as many groups
there. A point over a macro or in its 1 um halo is left out.

The cell area of release 1.1 is about 10,845 um2, and 1% to 2% of it is 108
to 217 um2, or 80 to 160 groups. The grid above gives 121 groups, 91 of them
in the regions, and 164.1 um2 of cells: 1.51% of release 1.1's cell area and
1.49% of the final cell area of run spares-1 (commit ``13bc556``), spares
included.

Distance bound
--------------

The distance is Manhattan, from the centre of a logic cell to the centre of
the nearest spare of a kind, since every kind is in every group. On a
rectangular grid of pitches p and q the farthest point from the nearest
grid point lies at the centre of a grid cell, (p + q) / 2 away, which is
(26.73 + 22.18) / 2 = 24.46 um on the coarse grid. A cell of the group lies
at most half a group (2.51 um) from the group's centre, and the placement
may move a group by up to 2 um along a row and into the next row (0.27 um)
to clear taps and halos. The bound is therefore 24.46 + 2.51 + 2.27 =
29.24 um, taken as 30 um for every kind over the whole core. Inside a region
the same sum gives 12.23 + 4.78 = 17.0 um, which is reported but not held as
a bound, because a region's edge cuts its grid.

Insertion and the later stages
------------------------------

``flow/spares.tcl`` runs in the placement stage after the timing-driven
global placement, before port buffering and repair, and writes
``spares.odb``. Every instance and net it makes is named ``spare_N_KIND``
under the prefix ``spare_`` (``spare_17_nand2_1``, ``spare_17_low``), so an
ECO finds a group with ``get_cells spare_17_*`` and the nearest by location.
Each group is placed on legal sites clear of taps, end caps and halos, and
locked (``FIXED`` in the DEF), so that legalization moves the other cells
round it. The gates, the ties and the tie nets are dont_touch, which keeps
every repair off them. An ECO must clear dont_touch on the cells it takes.

The flops are not dont_touch, because the tree builder stops on a dont_touch
sink (ODB-0370). Their clock pins join the root net of their clock (``clk``
or ``hclk``, the net of the port) before the tree is built, so every spare
flop is clocked and sign-off finds no unclocked register. They are plain
flops and stay outside the scan chains, which are stitched before the spares
exist: an ECO that takes one then leaves every chain as it is, and the
floorplan check accepts a plain flop only as a synchronizer first stage or as
a spare whose data input is tied.

The placement stage records every spare's cell, location and orientation in
a property of the block, which travels with the database, and in
``place_spares.tsv`` for reading. The clock tree, route, ECO and finish
stages each fail if a spare is missing, added, resized, moved, turned or
unlocked, and a database without the record must hold no spare.
``SPARE_CELLS=0`` in the environment leaves the stage out, and the placed
DEF is then byte for byte the DEF of the flow without it, as release 1.0's
rebuild needs. Equivalence of the final netlist with the synthesized one
leaves out only the spares that still drive nothing (implementation flow,
section Spare cells).

Timing budget
=============

All budgets are at SS, 0.63 V, 100 C, where setup is judged. Cell delays
carry a late derate of 5% and the macros' delays 10%, because their view is
typical only. Hold is judged at FF.

Register to register
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - period
     - 727
     - ``constraints/ogp_func.sdc``
   * - setup uncertainty
     - -25
     - ``constraints/ogp_func.sdc``
   * - flop setup, at the slews seen
     - -25 to -37
     - timing reports
   * - 5% derate on both clock paths of about 233 ps (launch 11.6 ps late,
       capture 11.6 ps early), less the credit for their shared part (up to
       15 ps)
     - -8 to -23
     - signoff-3, route-3
   * - left for clock-to-output, logic and wire
     - 642 to 669
     - derived here

Skew between unrelated sinks comes on top of this. Route-3 shows 134 ps
between the counter holding register and the lanes, which matters only on
the paths between such groups.

Bank paths
----------

Neither bank path can be registered without breaking the latency bound.
The wire lengths below are derived from the macro coordinates and the LEF
pins, with the window at the bottom of the band centered over the bank
columns (x 161.7, y 87.6) and each lane centered over its two banks.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Manhattan length (um)
   * - address, west end
     - window
     - bank 0 set 1 ``addr_in`` (64.8, 40.3)
     - 96.9 + 47.3 = 144
   * - address, east end
     - window
     - bank 7 set 1 ``addr_in`` (251.9, 40.3)
     - 90.2 + 47.3 = 138
   * - read data, lower macro
     - set 1 ``rd_out[0]`` (y 2.2)
     - lane, half a column pitch away
     - 85.4 + 13.4 = 99
   * - read data, upper macro
     - set 0 ``rd_out[0]`` (y 44.7)
     - lane, half a column pitch away
     - 42.9 + 13.4 = 56

In route-3 the arbitration registers lie up to 31 um higher than assumed
(y 90 to 119), so the address runs are longer than derived. The lane return
registers lie in the channels at y 48 to 61, so the read runs are shorter.

The address path carries the window register, the oldest-requester search,
the address tree, the set select in ``ogp_bank``, the wire and the macro's
50 ps setup. The read path carries the macro's 218 ps clock-to-output,
derated by 10%, the set select, the wire and the 2:1 lane select. The nets on
the store macros' pins are held to M6 and M7 by the route stage. ``make
paths`` gives the worst path of each kind from the final layout and its
OpenRCX extraction. On the signed-off layout they are as follows: closure-4
(commit ``1d25338``), built again from an empty build folder and signed off
as signoff-6 (``09d52be``) and signoff-7 (``774381a``), whose ``make paths``
gave the same figures:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst end
     - Start
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Routed (um)
     - Longest layers (um)
   * - address
     - bank 3 set 0 ``addr_in[6]``
     - ``u_arbiter.held_banks[91]``
     - 22.8 (est.)
     - 30.7 (est.)
     - 82.7
     - M3 38.6, M4 23.3, M2 10.8
   * - enable
     - bank 0 set 1 ``ce_in``
     - ``u_arbiter.held_banks[72]``
     - 50.3 (est.)
     - 45.4 (est.)
     - 189.2
     - M6 65.4, M7 43.1, M4 32.1
   * - read data, macro to lane
     - ``g_lane[0].u_lane.word[50]``
     - bank 1 set 0 ``rd_out[50]``
     - 160.2 (est.)
     - 178.1 (est.)
     - 75.3
     - M2 24.4, M6 19.2, M5 11.3
   * - into the lane return register, any start
     - ``g_lane[0].u_lane.word[19]``
     - ``u_arbiter.granted_bank[1]``, through the lane select
     - 85.7
     - 10.1, a scan path
     - 233.8
     - M6 98.6, M5 48.3, M3 31.4
   * - write, builder side
     - bank 7 set 1 ``ce_in``
     - ``u_builder.rmw[3].u_pipe.u_queue0.count[1]``
     - 47.5 (est.)
     - 14.1 (est.)
     - 258.2
     - M6 108.1, M4 53.8, M7 46.2
   * - write, clear side and set state
     - bank 5 set 1 ``ce_in``
     - set 1 state in ``ogp_tile_ctrl``
     - 44.1 (est.)
     - 24.1 (est.)
     - 227.5
     - M6 69.8, M4 65.9, M5 45.3
   * - staging write and read
     - ``u_stage.u_even`` ``wd_in[26]``, ``u_stage.queue1[1]``
     - ``u_mc.queue_read[0]``, ``u_stage.u_odd`` ``rd_out[1]``
     - 58.6 and 202.1 (est.)
     - 15.4 and 199.3 (est.)
     - 155.3 and 69.2
     - M3 54.8, M5 53.4

Lengths count the whole nets of the path, branches to other loads included.
Figures marked (est.) rest on the macros' typical-only timing views. The
address path stays the tightest bank path. Its worst path is short (83 um,
mostly on M2 to M4), so the logic of the search and the address tree, not
the wire, sets its slack. Signoff-5, before the layer range and the refitted
estimate, had 56.3 ps on the address path, with 158 um of wire of which a
third was on M7.

Ports
-----

Port budgets count from the mean clock arrival at the registers. What is left
inside is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - External (ps)
     - Inside (ps)
     - Worst setup slack, signoff-7 (ps)
     - Worst hold slack, signoff-7 (ps)
   * - node in
     - 290
     - 412
     - 86.4, ``node_data`` to the main register
     - 4.4, ``node_data`` to the skid register
   * - context out
     - 290
     - 412
     - 83.9 at ``ctx_data``, 37.6 from ``ctx_ready``
     - 59.6 at ``ctx_data``, 27.3 from ``ctx_ready``
   * - ``node_ready``
     - 290
     - 412
     - 193.6, from its own register
     - 72.7
   * - point stream
     - 360
     - 342
     - 40.8, ``pt_valid`` to the register that holds the inverse of
       ``pt_ready``
     - 10.6
   * - ``pt_ready``
     - 360
     - 342
     - 113.9
     - 89.0
   * - AHB-Lite
     - 1,000 on ``hclk``
     - 940
     - 479.9 at ``hrdata``, 582.4 from ``hwdata``
     - 57.5 at ``hrdata``, 6.8 from ``hwdata``
   * - ``scan_en``, functional mode
     - 290 on both clocks
     - 412
     - held at 0 by sign-off, +6.5 in the flow's own timing of the routed
       layout, into the hasher key registers
     -

``pt_ready``, ``node_ready`` and ``ctx_valid`` are driven by registers of
their own, which the synchronized core reset clears, so no port path runs
through the reset net. ``scan_en`` reaches every scan flop through 13 levels
and is timed against both clocks in the layout flow. At the clock tree stage
of route-3 it and ``rst_n`` made up the failing slack (-43.1 ps worst on
``rst_n`` into the first synchronizer stage, -1,088.7 ps total), and the
repair on the global routes mended both. ``rst_n`` is bounded by one period
with no port budget, and signoff-3 gives it 118.5 ps.

Stage margins
-------------

Each stage before routing reads its slack against a margin
(``flow/margins.tcl``), for the reasons given in the specification (section
Timing margins). The specification requires each stage's slack, less its
margin, to be at most 15 ps better than the extracted slack of the same run.
The extracted slack is OpenRCX's extraction of the routed layout, timed in
OpenROAD with ``scan_en`` free as the flow times it. In closure-4 (commit
``1d25338``) it gives +6.5 ps of setup slack at SS, and so does signoff-7,
which rebuilt that layout; sign-off, with ``scan_en`` held at 0, reads
+14.2 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Setup WNS at SS (ps)
     - Less margin, over extracted (ps)
     - Hold WNS at FF (ps)
   * - synthesis estimate
     -
     - 0
     -
     -
   * - floorplan
     - 120
     -
     -
     -
   * - placement
     - 40
     - +40.4
     - -6.2
     - 0.0
   * - clock tree
     - 15
     - +16.5
     - -5.0
     - +5.4
   * - global route
     - 5
     - +0.9
     - -10.6
     - +6.9
   * - routed, extracted
     -
     - +6.5
     -
     - +2.5
   * - final layout, after the ECO stage
     -
     - +6.5
     -
     - +2.5

The timing correlation holds at every stage. The floorplan margin assumes
bank runs of 265 to 305 um and is not measured, because the floorplan places
no wires.

The per-layer resistance and capacitance in ``flow/layer_rc.tcl`` are fitted
to OpenRCX, capacitance to the global routes that the estimate prices and
resistance to the routed wires and vias, and the router's estimate forecasts
extraction from the kit's rules. On closure-4 the median difference of the
global-route capacitance from OpenRCX is +1.20%, within the 3% required, but
only 60.3% of the 8,360 nets over 20 um are within 10%, against 90% (64.7% on
closure-3). That target is open and stands in the sign-off pending list. The
run record Closure against the sign-off extraction gives the attempts.

Power
=====

Release 1.3 recovers power from release 1.2 without a change of function or
boundary. The baseline is release 1.2's final layout on the testbench's
workload, a serial run: it builds one tile of 800 points (edges 165 to 2690),
then streams 384 node beats (edges 2694 to 3304) in a run of 3,900 ``clk``
cycles. The lookup side is idle for 83% of the run, and the builder is idle
throughout the stream. Every figure is therefore given for the whole run and
for the node-stream window (``signoff/ogp_stream.toml``). The run record
Power has the full baseline by part, unit and kind of cell.

.. list-table:: Release 1.2 at TT, mW (signoff-11 and power-stream-1, commit ``3c81358``)
   :header-rows: 1

   * - Part
     - Whole run
     - Stream window
   * - total (``power_mw``)
     - 170.64
     - 179.26
   * - macros
     - 136.94
     - 137.02
   * - standard cells (total less macros)
     - 33.70
     - 42.24
   * - of which registers (sequential)
     - 19.69
     - 21.92
   * - of which clock tree and gates
     - 7.70
     - 7.70
   * - of which logic (combinational)
     - 6.30
     - 12.62
   * - leakage, macros included
     - 2.48
     - 2.48

The registers and the clock tree hold 81% of the standard-cell power of the
run. An idle register of the lookup side draws about 1.65 uW on its clock pin
alone (the arbiter's 1,004 flops average 1.77 uW over the run and 2.44 uW in
the stream), and the tree's leaves add about 0.45 uW for each register they
clock. The builder's registers draw as much while the builder is idle
(1.89 uW in the stream window), because its key and hash registers load on
every edge. The goal of release 1.3 is at most 85% of release 1.2's
standard-cell power over the run, 28.64 mW, and no more leakage at TT than
release 1.2's 2.481 mW. Both are goals of ``signoff/ogp.toml`` on the
command's own figures (``power_mw - macro_power_mw`` and
``leakage_power_mw``). The stream window's standard-cell power and the
leakage at SS, 0.63 V and 100 C are figures of the project's own
(``make power``), with release 1.2's beside them, and the SS leakage may not
rise. These are the figures of a serial workload.

Clock gates
-----------

Every gate is an ``ogp_clock_gate`` (the kit's ICG) with ``scan_en`` on its
test enable, so that every chain shifts on an open clock. A group gate uses
the load condition that the RTL already has. A unit gate closes while its
unit is idle, where the idle condition is made from registers and no control
or enabled register behind it takes a new value while it holds (run
enable-duty-1 saw none at any idle edge). Registers that release 1.2 loads on
every edge (the builder's keys and hash rounds, the lanes' return registers)
keep their last value instead, which is read only beside a valid that is low
while the unit is idle. The proof of no function change is therefore a
lock-step run, not the equivalence check, whose reference is the gated RTL:
``make compare-ports`` runs release 1.2's and release 1.3's RTL side by side
on all twelve testbench runs in four states and compares every output after
every ``clk`` and ``hclk`` edge. It does not compare the macros' pins. A register with a synchronous reset takes the reset in its gate's
enable (enable = load or reset), so that it resets while otherwise gated. The
context output registers (``ctx_data``, ``ctx_mask``, ``ctx_last``) stay
ungated, so that the outputs are those of release 1.2 in every cycle, valid
or not. Duty is the share of edges at which the enable is high, in the
unit's working phase, the stream window and the whole run (run
enable-duty-1).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Duty working, stream, run (%)
     - Reset in enable
   * - G1, per queue
     - builder bank queue slots
     - 1,632
     - the queue's load or dequeue
     - 18.4, 0.0, 12.0
     - no
   * - G2, per entry
     - builder tile queue
     - 404
     - ``tile_push & (tile_write == k)``
     - 0.0, 0.0, 0.1
     - no
   * - G3
     - builder tile parameters
     - 111
     - ``start_tile``
     - 0.0, 0.0, 0.1
     - no
   * - G4, per entry
     - reorder lookup results
     - 576
     - a write into one of the entry's slots
     - 31.4, 31.4, 5.0
     - no
   * - G5
     - node input skid buffer
     - 329
     - the skid load
     - 25.4, 25.4, 4.0
     - no
   * - G6
     - context skid buffer
     - 129
     - the skid load
     - 0.0, 0.0, 0.0
     - no
   * - G7, per word
     - builder input buffer, motion compensation and staging output queues,
       set seeds and levels
     - 582
     - the word's load
     - 10.6 to 30.9, 0.0, 0.0 to 20.1
     - core reset, for the set seeds and levels
   * - G8 (``hclk``)
     - configuration registers
     - 335
     - a configuration write
     - 1.3, 0.0, 1.3
     - bus reset
   * - U1
     - builder registers outside G1 to G3 and G7
     - about 1,960
     - builder busy
     - 95.9, 0.0, 63.4
     - core reset
   * - U2
     - lookup side outside G4 to G6, the node input register and the
       context output registers
     - about 3,300
     - lookup side busy
     - 100, 100, 17.0
     - core reset
   * - U3
     - motion compensation outside its three existing gates
     - about 870
     - motion compensation busy
     - 95.4, 0.0, 64.8
     - core reset

The node input register stays outside U2, so that it takes the first beat of
a stream while the lookup side sleeps, and U2 opens on the next edge from
its valid bit. A gate's saving is estimated as its registers times 2.1 uW
(clock pin and leaf) times the share of edges at which it is closed. Over
the run that is about 4.1 mW for G1 to G3 and G7, 7.1 mW for U2 with G4 to
G6, 1.5 mW for U1 and 0.6 mW for U3, and more in logic that stops toggling,
about 13 mW (39%) in all. In the stream window G1 to G3, G7 and U1 close the
whole builder, about 8.7 mW.

Each gate's clock pin sits ahead of its registers in the tree, so its enable
has less than a period. The budget of an enable path is
727 - 25 - 1.05 (t_registers - t_gate) - t_setup ps, where 25 ps is the
setup uncertainty, t_registers - t_gate the gate's own depth in the tree at
SS with the 5% late derate, and t_setup the gate's setup time. In release
1.2's tree a 335-flop gate sits 73 ps ahead of its registers at SS, which
leaves about 600 ps from the launching register's clock. At about 36 ps a
level, a unit gate of 2,000 to 3,300 registers (about 165 leaves) sits 140 to
180 ps deep and keeps about 480 to 520 ps. Every enable is made from
registers, none from a port, so every gating check is expected to close at
SS. The tree stage and the final report write each gate's depth
(``clock_tree_gates.tsv``, ``final_gates.tsv``), and sign-off times each
gating check in the functional mode. In the shift mode ``scan_en`` holds
every gate open, so what is timed there is the shift paths of the gated
registers.

``scan_en`` also reaches each gate's test enable. The flow leaves it free
with 290 ps outside the block, so each test enable has about
727 - 290 - 25 - depth - t_setup ps, about 250 ps for a unit gate, against
some 400 ps that ``scan_en`` took through its buffer tree to the furthest
flops of release 1.2. The test enables must be driven from the upper levels
of that tree; the placement and route reports show whether they are, and
sign-off does not time them, because it holds ``scan_en`` constant in both
modes.

Clock tree through the gates
----------------------------

The tree builder balances the branches behind each gate against the rest of
its tree. In release 1.2's tree stage the six gated groups lie within 3.0 ps
of their clock's ungated registers at SS and FF. Every gated group's mean
arrival must lie within 36 ps of the mean of all its clock's registers at SS
and at FF, which is the reference that the port budgets follow
(``at_mean_arrival`` in the constraints), and within 15 ps where it holds
lane flops, which are the macros' reference for the bank paths. The groups
that write or read the macros (builder, motion compensation, staging, tile
control and the lookup side) must also lie within 15 ps of the macros' mean,
because a bank or staging write path has 47.5 ps of setup and 14.1 ps of
hold (est.), which two bounds of 36 ps in a row could take. 36 ps is 5% of
the period, which the tree's own skew limit (30 ps) and its routing reserve
already take. A group within it moves the paths that enter or leave it by no
more than the tree's own skew, and setup and hold of those paths are then
judged by sign-off. The
tree stage and the final report write every gate's offsets, and
``make check-gates`` fails on a group over a bound, on a gate of the
netlist without a group and on a register whose clock leads to no port. Should a group miss it,
the gate is copied down to the leaves by the tree builder or given a
latency by buffers on its gated net.

Each macro keeps a leaf of its own on the ungated tree, because the banks
are written while the lookup side sleeps and the staging macros are read
while motion compensation sleeps. With most registers behind gates, the
nearest ungated leaf can lie far from a macro, and the macro check
(``flow/check_clock.py``, within 15 ps of the lane flops at SS and FF) shows
whether the leaf buffer still lands in time.

In release 1.3 a macro may also be fed: a feed buffer stands beside the
driver of an ungated tree net whose arrival leaves room for it and a leaf
buffer, takes only its own input pin from that net and drives the long wire
to the macro's leaf buffer. A leaf buffer hung straight on a far net had
put its wire on the net and slowed the net's register leaves with the macro
(release-1.3-3: three macros on one BUFx4 net, up to 38.3 ps late). Each
macro takes, one at a time, whichever of its nearest leaf's net, the net
above it or a feed from one of the three nearest such nets, at every size,
lies nearest the lane flops' mean at SS and FF, judged on the clock wire
model with which the tree is built, since the router's estimate read the
feed wires short (``runs/release_1.3.rst``, release-1.3-4).

The tree keeps release 1.2's cells and settings: LVT buffers give the
shortest insertion, on which every port budget rests, and the sizes are the
tree builder's choice by load. The leaves that a gate holds stop with it, so
the tree's power falls with the gated registers. The counter holding register,
which route-3's tree clocked at 122 ps against the lanes' 256 ps, lies
within 2.8 ps of the ungated registers in release 1.2's tree stage.

Operand isolation
-----------------

Logic draws 6.30 mW over the run and 12.62 mW in the stream window. The
datapaths that toggle while their valid is low are the builder's key and
hash registers while the builder is idle and the lookup side's between
beats. U1 and U2 hold those registers while their units are idle. In a
working phase the remaining candidates (the builder's read-modify-write
stages, valid 20% of the build, and the lanes' return registers, 72% of the
stream) would need a new enable on registers that the RTL loads every cycle.
Release 1.3 adds no operand isolation, because the unit gates take the idle
phases that dominate the serial workload, and a new load rule on those
registers is a function change that the plan does not need.

Recovery after routing
----------------------

``flow/recover.tcl`` runs after the ECO stage, on the routed database timed
with its extraction. Cells with at least 20 ps of setup slack at SS and the
hold margin (5 ps) at FF go from LVT and SLVT to RVT of the same footprint
(SLVT to LVT where RVT breaks the floor), so no wire moves. Downsizing
(the next smaller drive of a cell's family, no wider, with its nets routed
again) is written but off, because its reroute cost a path under the floor
2.1 ps in release-1.3-3. Cells change in batches from
the most slack down, and a changed cell that falls under a floor steps back.
Spares, macros, the clock network, registers, port buffers, ties and
physical cells never change. ``doc/flow.rst`` derives the floor. On release
1.2's ECO database the threshold step changed 10,748 cells and kept setup
at +13.3 ps and hold at +3.5 ps.

1.6 GHz grade
=============

The 1.6 GHz grade runs ``clk`` at 625 ps, twice the 800 MHz command clock of
LPDDR5-6400, with release 1.3's function, ports, pins and outline, on the
locked testbench. Its limits differ from the 1.375 GHz grade's only in the
period and in the macro powers of the static drop. The outside delays stay
times, so the time inside the block falls by the whole 102 ps: 310 ps on
the node and context buses and 240 ps on the point stream (period less
outside delay less the 25 ps uncertainty). Every other target holds at
625 ps where it is a time: the skew bound at the port registers becomes
31 ps (5% of the period), and the latency, rate, builder, area and SLVT
limits are unchanged.

Starting point
--------------

Two runs measured where release 1.3 stands (run record Speed grade).
grade-baseline-1 timed release 1.3's own layout with the grade's
constraints: every register class but the macro reads misses by 65 to
92 ps, because release 1.3 was closed to 727 ps and its recovery stage
raised every path with 20 ps to spare. grade-trial-1 synthesized and laid
out release 1.3's RTL again at 625 ps, with the flow as it stands, and
shows what cells and placement alone reach. It ended at -92.5 ps with
``scan_en`` free (-87.4 ps with ``scan_en`` at 0, as sign-off times it),
9.4% SLVT and 62.1% utilization at the floorplan. The classes of that run
decide the plan:

.. list-table::
   :header-rows: 1
   :widths: 18 10 30 28 14

   * - Class
     - grade-trial-1, routed (ps)
     - Cause, from the worst path
     - Fix
     - Expected, placed / routed (ps)
   * - hash rounds, node side
     - -87.4
     - logic depth: two rounds, 20 cells, 650 ps of cell delay
     - one round a stage (H1)
     - +200 / +170
   * - hash rounds, builder
     - -74.4
     - logic depth: 19 cells
     - one round a stage, cycles taken back in the front end (H2)
     - +200 / +170
   * - motion compensation, product stage
     - -72.7
     - logic depth: the 18 x 7 partial products, 15 cells
     - partial products kept in carry-save form (M1)
     - +60 / +30
   * - bank address
     - -59.4
     - logic depth, 12 cells, and 61 um of wire; the macro's clock 8 ps early
     - bank decode in the last hash stage, set state decoded beside each
       bank (A1, A2)
     - +45 / +20
   * - ``pt_valid`` into motion compensation, and its gate
     - -67.8, -32.1
     - port budget: 10 cells to ``ready_n`` in 240 ps, capture 30 ps early
     - point input register (P1)
     - +110 / +90
   * - ``rst_n`` to its synchronizer
     - -76.6
     - port budget: about 43 ps from the pin to the first stage once the
       outside delay counts from the mean clock arrival, 70 um of wire
     - first stage placed at the pin (R1)
     - +10 / +5
   * - ``scan_en`` and the gates' test enables (flow only)
     - -97.1
     - port budget and tree depth at the functional period
     - held at 0 in the functional scene, timed in a shift scene (T1)
     - not timed at 625 ps; several ns in the shift scene
   * - bank queues, context former, node input, tile control
     - -11.9 to -2.8
     - cell choice and skew, 16 to 18 ps early capture
     - SLVT on the worst paths, registers placed at the north pins (C1)
     - +15 / +5
   * - reorder, staging, builder writes and reads, lane return, enable
     - +3.1 to +69.7
     - met
     - none
     - as now
   * - every hold class
     - +5.4 at FF
     - met
     - none
     - as now

Logic depth sets the grade: the two hash classes and the product stage are
cell delay (98% to 99%), and no resizing takes 75 to 90 ps out of 650 ps
paths. The port classes lose the 102 ps that the fixed outside delays take.
Wire is no class's main cause, and every hold class meets.

Pipeline changes
----------------

H1. The node side's eight hashers run one round a stage in four stages
instead of two rounds in each of two. A round is an exclusive-or with the
round key, a 17-bit add and an exclusive-or with the left half, about
10 cells and 325 ps at SS, against about 560 ps that a stage has at 625 ps.
The round keys are no longer registered in each hasher (``key2_q``,
``key3_q``): each stage takes its key from the set's seed by a tile parity
bit that travels with the beat. The seed of a set changes only when the
builder starts a new tile in it, which needs the set EMPTY, so every beat
that used the old seed has left the hashers by then. Before the RTL, the
set-ownership model checks the seed where a beat leaves the hashers, with
four hash stages (a copy with that check passed at depths 2, 3 and 4).

The eight reorder entries are taken when a beat enters the hashers and are
now held two cycles longer. A cycle model of the window, grants and
in-order release gives a sustained rate 4.0% to 6.0% lower (median 4.8%
over 60 seeds), about 4.79 nodes a cycle against the 4.67 required. The
workload run on the grade's RTL measures it first. If the margin is too
thin, the entry is taken at the last hash stage (about 62 um2) or the buffer
holds ten entries (about 107 um2), both within the area left below.

H2. The builder's four hashers take the same four stages. Its one-bank
worst case of ``4P + 16`` cycles (specification, section Builder rate)
counts two hash stages among the 8 cycles from the first staging word to
the first read, so the builder must take two cycles back. The origin
subtraction and the shift and interleave are joined into one stage, and the
level generator drives the first round without the key registers in
between. Both joined stages have room at 625 ps by grade-trial-1 (the
builder's other classes meet within 12 ps), and placement must show it
before the RTL is kept. The read-modify-write pipes are unchanged, so the
forwarding, the protocol model of the builder pipe and the specification's
rules stay as they are. The builder counts itself drained only when the
new hash stages are empty too. No other change keeps ``4P + 16``: a stage
added anywhere from the first staging word to the first read makes it
``4P + 17`` (1,041 cycles for 256 points), so if a joined stage misses,
the grade misses the builder's bound and is reported so.

A1. The arbitration decodes the youngest beat's bank and its same-bank
pairs with the older beats in the cycle in which it requests. That decode
moves into the last hash stage, which has about 230 ps to spare after one
round, and is registered with the hash. The address path then starts at the
oldest-requester search, so it is shorter by the decode (3 to 4 cells,
about 80 ps) and the bank is still won and its address driven in one cycle.

A2. ``ogp_bank`` steers each macro's address, enable and write data by the
set's state, which comes from ``ogp_tile_ctrl`` through a 44-load tree and
sits on the address, clear and lane paths. Each bank gets registers of its
own that hold the decoded state of its two sets (active, building,
clearing), loaded from the same next-state logic as the state register, so
they equal it at every edge. The address multiplexer then takes a
registered select beside the bank, about 20 ps less. Both sets can be
ACTIVE at once, so a lookup also carries its node's set from the address
tree, which enables only that set's macro, and the bank returns the read
data by a registered copy of that set.

M1. Motion compensation's second stage keeps each 18 x 7 partial product as
a sum and a carry vector, leaving out the carry-propagate adder (about 7 of
the 15 cells). The third stage adds six vectors in place of three. The
point rate does not change, and the point path is one stage no longer.

P1. ``pt_valid`` and ``pt_data`` enter a point input register beside the
north pins, which loads a beat when ``pt_valid`` and the ``pt_ready``
register are both high. A one-beat buffer behind it takes a beat that was
transferred in the cycle before ``pt_ready`` could fall, and a beat offered
while ``pt_ready`` is low is never taken. The admission rules that today
decide ``pt_ready`` at the port (room in the three-word output queue, a
configuration entry and tile-queue room at a tile's first beat, read from
``pt_data[55]``) move to the point where the point register takes a beat
from the input register or the buffer, and ``pt_ready`` is driven from the
free input slots and falls after every accept unless a configuration entry
and tile-queue room exist. Keeping the rule at the port instead would cost
one point in three (3.333 cycles a point in a cycle model) or lose a
staging word. A cycle model of the new rule gave 2.996 cycles a point and
no lost word, and it is written before the RTL. The input register's and
the buffer's valid bits are cleared by ``core_reset``, so a beat offered
across the fall of ``rst_n`` and not transferred is not built after the
reset. Motion compensation's gate then follows the registered beat.

R1. The first stage of the core's reset synchronizer is placed within
15 um of the ``rst_n`` pin. The bound of one period counts the outside
delay from the mean clock arrival (about 261 ps), so about 43 ps remain
from the pin to the flop on release 1.3's tree, and a short wire and the
port buffer take 30 to 35 ps. The margin is thin and follows the tree's
mean arrival, so the placed class is read before the tree stage is
judged.

T1. Sign-off holds ``scan_en`` constant in both modes (0 in the functional
mode, 1 in the shift mode), so it times no path from it. The layout flow
today times ``scan_en`` free at the functional period, which its 16-level
tree cannot meet at 625 ps. In the grade's flow the functional scene holds
``scan_en`` at 0, as sign-off does, and a second scene of the flow times
the shift mode with ``scan_en`` free at 10 ns, so that its tree to every
scan enable and test enable keeps a setup and a hold check and hold
repair. The scan flops' SI pins stay timed for hold in the functional
scene, where the hold arc does not depend on the scan enable.

C1. The remaining classes are within 12 ps. The node input and skid
registers and the context output registers are placed in the band under
the north pins, the hold buffers of the node ports go to the register side
of the net, and the repair may use SLVT on those paths up to the share
below.

Latency
-------

The lookup path has two spare cycles today (8 of 10 for a full beat of
eight at seven lanes). H1 takes both, and no other change adds a register
to it: A1 moves logic into a stage that H1 adds, P1 lies on the point path
and C1 adds none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered, release 1.3
     - Registered, 1.6 GHz grade
   * - 0
     - input register
     - input register
   * - 1
     - hash rounds 0 and 1
     - hash round 0
   * - 2
     - hash rounds 2 and 3
     - hash round 1
   * - 3
     - macro address and enable
     - hash round 2
   * - 4
     - lane return register
     - hash round 3, bank decode and same-bank pairs
   * - 5
     - reorder buffer
     - macro address and enable
   * - 6
     - output register, ``ctx_valid`` high
     - lane return register
   * - 7
     - context beat accepted
     - reorder buffer
   * - 8
     - accepted, full beat
     - output register, ``ctx_valid`` high
   * - 9
     -
     - context beat accepted
   * - 10
     -
     - accepted, full beat

A full beat therefore leaves at edge 10, the bound, and the testbench's
latency run is expected to read 10. This holds at four to seven lanes: at
three lanes a full beat needs three grant cycles and would leave at edge
11, so the grade is built and judged at seven lanes only. The point rate
does not change (P1), and the sustained rate falls by about 5% (H1).
The builder's worst case stays ``4P + 16`` by H2. A core reset discards the
beats in the deeper pipe, so in ``test=core_reset`` the grade can take one
node beat more, or give one context beat fewer, before the reset than
release 1.3 (design review, point S3).

Clock
-----

No deliberate offset of the macros' clock is planned. The address path
(A1, A2) is expected to meet with the macros within 15 ps of the lane
flops, the bound of release 1.3, which ``make check-clock`` keeps. An
offset d later at SS gains 0.95d on the address side and costs 1.05d on
the read side (+69.7 ps in grade-trial-1), with the 5% derates. At FF the
tree's delay is about 0.64 of its SS value, so the address and write pins
lose about 1.05 x 0.64d of hold, against +16.5 ps (builder writes) and
+23.2 ps (address) in grade-trial-1. The checks of release 1.3 allow about
8 ps of it (section Attempts and fallback).

The gated groups keep release 1.3's rules, with the bound to their clock's
registers at 31 ps (5% of 625 ps) instead of 36 ps, and 15 ps to the macros
on macro paths. ``make check-gates`` takes the bound from the grade. An
enable's budget is 625 - 25 - 1.05 (t_registers - t_gate) - t_setup ps,
448 to 478 ps for a 335-flop gate 73 ps deep (gate setup 45 to 75 ps), and
337 to 375 ps for a unit gate 140 to 180 ps deep behind a gate cell with a
75 to 95 ps setup. The derate term is more exactly 1.05 t_registers -
0.95 t_gate, less the credit for the shared clock path. In grade-trial-1 every enable made from registers
met, and the one from a port (``pt_valid`` to motion compensation's gate)
missed by 32.1 ps, which P1 removes.

Area
----

The floorplan check holds the starting utilization to 62% plus or minus
1.5 points, and one point is 355 um2 of the 35,465 um2 core. Release 1.3
starts at 61.7%, and the resynthesis at 625 ps alone brings the grade to
62.1% (grade-trial-1), which leaves 497 um2 up to 63.5%. Flops are counted
as scan flops (0.365 um2). Release 1.5 used the budget up: 63.45% at 1.6 GHz
before the mend of the seven-lane latency, and 63.50% after it (63.53% at
1.375 GHz), so the check's utilization miss is waived up to 63.6% with that
reason (flow description, section Releases).

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Area (um2)
   * - H1: two more stages of 34 bits in each of eight hashers, less the
       per-hasher round keys (272), plus the tile parity and beat fields
       (17 bits a stage)
     - +310
     - +113, with the key multiplexers +125
   * - H2: two more stages in each of four hashers and the group's
       fields, less the key row (152) and the origin difference row (67)
       that the joined stages remove
     - about -51
     - -19
   * - A1: bank decode (64) and same-bank pairs (28) of eight slots
     - +92
     - +34
   * - A2: decoded set state, two sets in each of eight banks
     - +48
     - +18
   * - M1: a carry vector for each of nine partial products
     - +225
     - +82, with the wider adder +95
   * - P1: point input register and one-beat buffer
     - +114
     - +42
   * - total
     - about 740
     - about 295, 0.83 point: 62.95% at the floorplan

The grade fits with about 200 um2 to spare, which repair at 625 ps, the
reorder fallback of H1 (62 to 107 um2) and any other fallback must stay
within. If the floorplan check misses, the outline is not grown: the grade
is reported as not fitting.

Cells and margins
-----------------

grade-trial-1 used 21.0% SLVT at placement and 9.4% at the end. The grade
is planned at no more than 25% of instances, which leaves 10 points under
the 35% limit. The stage margins (40, 15 and 5 ps at placement, clock tree
and global route) measure the estimate's error against extraction, not a
share of the period, so they stay. So does the recovery stage's floor of
20 ps setup and 5 ps hold, which covers the extraction's spread between the
recovered layout and sign-off. The clock gates of release 1.3 and the
recovery stage stay in force for the grade.

Attempts and fallback
---------------------

Each attempt is a change of RTL, floorplan, clock or cells taken from the
paths of the one before. The first is the whole plan above. The second and
third are taken from the first's paths. A later macro clock is worth about
8 ps at most under the present checks (bank 4 set 0 at +6.3 ps against the
15 ps of ``make check-clock``, and the builder's queue group at -10.1 ps at
FF against the 15 ps of ``make check-gates``), so a larger offset needs the
reference of both checks moved to it with a written reason, and the
address pins' hold (+23.2 ps at FF in grade-trial-1, 5 ps margin, no cell
allowed on those nets) caps it near 29 ps. If 625 ps is missed after
three, the grade's timing stands in the pending list with its best worst
slack and period, and release 1.3 stays the signed-off release.

Outcome
-------

The first attempt met 625 ps, so no second or third was made and M1 was
not built. Against the plan's stage targets, grade-layout-1 placed at
+49.3 ps (margin 40 ps), ended the tree stage at +1.1 ps (13.9 ps under
its 15 ps margin, which release 1.3's tree stage also missed), reached +13.2 ps at global route and +13.4 ps
routed, with +4.3 ps of hold at FF. SLVT was 17.5% at placement and 7.0%
at the end, under the planned 25%. The floorplan started at 63.0%, inside
the check's band. Every path class met, the closest being the point
stream's input into motion compensation at +10.3 ps (run record Speed
grade).

What was run
============

.. list-table::
   :header-rows: 1

   * - Step
     - State
   * - synthesis, with and without the units kept apart
     - run, 60,221 cells, the estimate meets 727 ps with 0 ps to spare
       (signoff-7)
   * - floorplan, pins, power grid, scan swap
     - run (signoff-7), no design rule violation in grid, pins and macros,
       16 chains, 12,691 scan flops
   * - placement, clock tree, global route, routing, ECO, final layout
     - run (closure-4, rebuilt in signoff-6 and signoff-7): +6.5 ps setup at
       SS and +2.5 ps hold at FF with ``scan_en`` free, no overflow, no
       router violation; the ECO stage found no miss and kept the routed
       database
   * - whole sign-off
     - signoff-6 with ``--record`` and signoff-7 by ``make signoff`` from an
       empty build folder: SIGNOFF PASS, 29 checks in signoff-7 with the
       record check, +14.2 ps setup at SS, +4.4 ps hold at FF, static drop
       1.00% on VDD and 1.12% on VSS (est.), die 37,210 um2 against the goal
       of at most 37,300
   * - release 1.0 (``c186fd2``)
     - signoff-8 by ``make signoff`` from an empty build folder and
       release-1 by ``signoff run --release``: SIGNOFF PASS, 29 checks each,
       every figure equal to signoff-7's; the correlation stays missed
   * - spare cells (spares-1, commit ``13bc556``, the release 1.1 netlist)
     - run through the final layout: 121 groups, 1,573 cells, 1.49% of the
       final cell area, every logic cell within 24.3 um of each kind against
       the bound of 30 um, no spare touched by a later stage, no router
       violation; the final netlist is proved equal to the synthesized one
       with 1,573 unused spares left out (run record Spare cells)
   * - testbench latency and workload runs
     - run (signoff-7), 8 cycles, 5.036 nodes per cycle, 2.998 cycles per
       point
   * - capacitance correlation
     - run (signoff-7), 60.3% within 10% of OpenRCX against 90%, missed;
       median +1.20%
   * - bank paths and port groups
     - ``make paths`` (signoff-7), tables above
   * - earlier whole runs
     - signoff-2 to signoff-5, in the run record Whole sign-off runs: the
       grid's filler pins, the static drop of the sparse macro grid (3.7%,
       est.) and a broken scan chain were found and fixed there

RTL freeze
==========

The RTL is frozen at commit ``4343e74``, the last change to ``rtl/``. Every
seven-lane layout named here, route-3 included, was built from it. After the
freeze an RTL change needs a reason taken from a report, a review or a
failing test, and its commit message gives that reason.
