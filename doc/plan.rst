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

A figure from a flow stage names that stage. These figures come from
synthesis, floorplan, placement and clock tree runs of the committed RTL at
``LANES`` = 6, which ``make synth``, ``make place`` and ``make cts`` rebuild. Routing, extraction and sign-off have not yet run on the full
design, so every slack here is a pre-route figure. A figure that rests on the
macros' typical-only timing view is marked (est.).

Units
=====

Every unit is one module file in ``rtl/``. The cell counts come from the
synthesis run that keeps the units apart, so they add up to slightly more
than the flat netlist. They include the macros.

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
     - 8,846
     - 10,000
   * - ``ogp_arbiter``
     - lookup window, oldest requester per bank, address trees, lane choice,
       tile activation and release
     - 1
     - 4,764
     - 4,000
   * - ``ogp_lane``
     - return select of its banks, return register, two-way tag compare
     - 6
     - 1,676 (279 each)
     - 21,000 (3,500 each)
   * - ``ogp_bank``
     - set select of address, control and read data for its two macros
     - 8
     - 2,337 (292 each)
     - 6,400 (800 each)
   * - ``ogp_reorder``
     - reorder buffer of eight beats, released whole and in order
     - 1
     - 6,738
     - 8,000
   * - ``ogp_context``
     - context former for 64 children, skid buffer, output register
     - 1
     - 2,525
     - 6,000
   * - ``ogp_mc``
     - configuration queue, point input, three multipliers over three
       cycles, rounding, saturation, output queue
     - 1
     - 7,615
     - 10,000
   * - ``ogp_stage``
     - staging FIFO of 256 words over the two 128x64 macros
     - 1
     - 990
     - 1,000
   * - ``ogp_builder``
     - tile queue, quantization, Morton code, path compare, four hashers,
       four read-modify-write pipes (``ogp_builder_pipe``,
       ``ogp_builder_queue``)
     - 1
     - 20,411
     - 14,000
   * - ``ogp_tile_ctrl``
     - set states, clear sweep, six counters
     - 1
     - 1,310
     - 2,500
   * - ``ogp_regs``
     - AHB-Lite slave (``ogp_regs_bus``), core side (``ogp_regs_core``),
       eight bit synchronizers
     - 1
     - 2,970
     - 5,000
   * - ``ogp_reset_sync``
     - two-stage reset synchronizer
     - 2
     - 6
     -
   * - top level
     - wiring
     - 1
     - 27
     -
   * - total, units kept apart
     -
     -
     - 60,215
     - 87,000
   * - total, flat netlist
     - 12,240 registers, 18 macros
     -
     - 57,267
     -

At six lanes the flat netlist is 66% of the 87,000 instances of the plan
estimate, mainly because the lanes and banks came out far smaller than
estimated. It is 91.1% LVT and 8.8% SLVT by cell count (synthesis), and
its only RVT cells are the six clock gates. After placement repair SLVT is
18.1% of the logic cells, against the 35% allowed.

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
leaves at edge 7. A full beat of eight needs two grant cycles at six lanes
and leaves at edge 8. The testbench's latency run (``test=latency``) measures
7 and 8, against the bound of 10 in the specification, so one return register
beside the banks still fits if routed timing needs it.

At six lanes the window holds two beats. The older is kept in the arbiter
with its bank decode and same-bank pairs registered, and the younger is the
hasher output itself, so a beat requests in the cycle after its hash is
registered. At seven lanes a third position is added. In each cycle every
bank with a requester is read, granted or not, so that the lane limit stays
off the enable path. A read that gets no lane is dropped and its node asks
again. A bank's oldest requester is granted when fewer than ``LANES`` banks
have an older requester.

Lane ``k`` serves banks ``k`` to ``k+SPAN-1``, with ``SPAN`` = 9 - ``LANES``
(three at six lanes). In the cycle after the grant, bank ``b`` goes to lane
``b`` less the number of ungranted banks below it, capped at ``SPAN-1``.
Because at most ``LANES`` banks are granted, the assignment is one to one.
The return select is therefore 3:1 and each lane sits near its own banks.

The oldest beat leaves the window when every pending node of it can be
granted in the cycle. This is worked out from the registered pair flags and
not from the grants, because it enables the hashers and the window shift. A
tile is activated from the oldest position and released two cycles after the
last grant of its last beat, once that read has returned.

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
through gated clocks, once per push and once per tile.

The staging FIFO keeps even entries in one 128x64 macro and odd entries in
the other, so a write and a read proceed in the same cycle unless they meet
on one macro, where the read waits a cycle. A write that gave way to a read
would stall motion compensation, which has no cycle to spare. Reads run ahead into a three-word
queue, so the builder can take one word a cycle.

The builder passes each staged point through a two-word input buffer, the
origin subtraction, then shift, bounds check and Morton interleave into one
register. The path compare feeds a level generator that issues up to four
levels a cycle into four key registers and four two-stage hashers. A hashed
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
     - Insertion at SS, with derates (clock tree)
     - Sinks
   * - ``clk``
     - 727 ps
     - 10 ns
     - 25 ps, 8 ps
     - 137 to 276 ps
     - 11,337 scan flops, 18 macros, 4 clock gates
   * - ``hclk``
     - 2,000 ps
     - 10 ns
     - 60 ps, 8 ps
     - 67 to 140 ps
     - 893 scan flops, 2 clock gates

Each reset port enters only an ``ogp_reset_sync`` of its own clock. Both
stages sample the active-low level as data, with no gate ahead of the first
stage, and the synchronized reset is the inverse of the second stage. In the
core that output clears only the port ready and valid registers, and a plain
register copy of it resets the rest, so the core reset reaches the logic three
to four cycles after ``rst_n`` changes. Every
flop that needs a reset resets synchronously, because the kit's scan flops
have no reset pin. The constraints bound ``rst_n`` by one ``clk`` period and
``hresetn`` by one ``hclk`` period, with no hold check on either, because
only a synchronizer reads them.

Between the clocks, every path is bounded by one period of the receiving
clock, with clock latency ignored and no hold check. A held word is stable
for at least two receiving cycles before the synchronized request that reads
it, so the bound keeps each word ahead of its request.

The six clock gates are the kit's ICG cell behind ``ogp_clock_gate``, with
their test enable tied to ``scan_en`` so that every gated flop shifts.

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
     - Flops (placement)
     - Order
   * - 0 to 14
     - ``clk``
     - 755 or 756 each, 11,337 in all
     - one serpentine of 30 bands of equal count from south to north, two
       bands a chain, so each chain starts and ends at the west edge
   * - 15
     - ``hclk``
     - 893
     - a serpentine of two bands

The kit's scan flop has only an inverting output, so every stage inverts and
a chain of N flops inverts a bit N times. A buffer at the last flop drives
each ``scan_out``. The ``scan_en`` tree is built by the placement repair and
reaches 12,236 scan enables through 17 levels, with at most 41 loads a net.

Floorplan
=========

Core size
---------

``flow/floorplan.tcl`` sizes the core from the synthesized netlist, so that
cells, scan twins, taps and macros fill 62% of it, twice as wide as high. The
figures below are from the floorplan run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - logic cell area
     - 8,550 um2
     - floorplan
   * - growth of 12,230 flops into scan twins
     - 892 um2
     - floorplan
   * - macro area, 16 x 16.72 x 42.0 plus 2 x 16.72 x 21.6
     - 11,958 um2
     - macro LEF
   * - tap share, one 0.108 um tap every 25 um of row
     - 0.43%
     - ``flow/settings.tcl``
   * - core area, (8,550 + 892 + 11,958) / (0.62 - 0.0043)
     - 34,758 um2
     - derived here
   * - core height, the root of area / 2 in rows of 0.27 um
     - 488 rows, 131.76 um
     - floorplan
   * - core width, area / height in sites of 0.054 um
     - 4,885 sites, 263.79 um
     - floorplan
   * - die, with a 2.16 um margin on each side
     - 268.11 x 136.08 um
     - ``flow/settings.tcl``
   * - utilization at floorplan, placement and clock tree
     - 62.1%, 64%, 65%
     - floorplan, placement, clock tree

The margin of 2.16 um is eight rows and 45 M4 tracks, so macros set flush with
the core edge land their pins on tracks. The macros take 34% of the core.

Macros
------

Nine columns of macro and channel sit on the south edge, flush with the
core's south and east edges, so no short row is left beside them. The column
pitch is the macro width plus 10 um, rounded to sites, which gives 26.73 um
and a channel of 10.01 um on the west side of every macro. The remaining
23.2 um of width lies west of column 0.

.. list-table::
   :header-rows: 1

   * - Column
     - Macro x (um)
     - Channel x (um)
     - Upper macro, y (um)
     - Lower macro, y (um)
   * - 0 (staging)
     - 35.39 to 52.11
     - 25.38 to 35.39
     - even entries, 66.72 to 88.32
     - odd entries, 44.64 to 66.24
   * - 1 to 8 (bank ``b`` = column - 1)
     - 62.12 + 26.73 ``b``
     - 52.11 + 26.73 ``b``, 10.01 wide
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
at the top, nearest the arbitration. At placement the address paths had
75 ps of worst slack against 162 ps for read data (est.). Set 1 in MX placed
within the spread between placements (``flow/settings.tcl``), so no row is
mirrored.

A soft blockage covers each bank channel beside the lower macro, to keep
unrelated logic out of the place of the set selects and the macros' hold
buffers. Legalization and repair can still use it.

Band and regions
----------------

The band north of the macros is 47.3 um high (86.64 to 133.92 um) and the
west strip is 23.2 um wide. No region is fenced, so the timing-driven placer
arranges the logic. The placed registers of each unit lie as follows
(middle 80% of each unit's registers, placement).

.. list-table::
   :header-rows: 1

   * - Unit
     - x (um)
     - y (um)
   * - ``ogp_mc``
     - 6 to 33
     - 25 to 102
   * - ``ogp_regs``
     - 5 to 20
     - 61 to 104
   * - ``ogp_builder`` front end
     - 30 to 66
     - 86 to 124
   * - ``ogp_node_in``
     - 81 to 185
     - 106 to 132
   * - ``ogp_arbiter``
     - 161 to 199
     - 91 to 111
   * - ``ogp_lane`` 0 to 5
     - 107 to 217
     - 48 to 90, in the bank channels
   * - ``ogp_reorder``
     - 204 to 246
     - 93 to 124
   * - ``ogp_context``
     - 184 to 239
     - 120 to 133

The point side and the register interface therefore sit at the west end,
the node input under the node pins, the reorder buffer and context former
under the context pins, and the arbitration at the bottom of the band,
centered over the bank columns. Each lane sits in the channel of one of its
own banks. The builder pipes for banks 4 to 7 sit west of their banks, so their
read data crosses the macro row on M6.

Pins
----

``flow/pins.tcl`` places every port by name. The north edge carries the three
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
     - x 2.2 to 19.9
   * - north
     - node in, 331
     - bit 0 of slots 0 to 7, then bit 1, up to bit 39, the mask as bit 40,
       then ``node_valid``, ``node_ready``, ``node_last``
     - x 20.2 to 123.0
   * - north
     - context out, 459
     - the same with 56 bits a slot and the mask as bit 56, then
       ``ctx_valid``, ``ctx_ready``, ``ctx_last``
     - x 123.3 to 265.9
   * - west
     - AHB-Lite, 93
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``,
       ``hresp``, from north to south
     - y 133.7 to 70.9
   * - west
     - clocks and resets, 4
     - ``hresetn``, ``hclk``, ``clk``, ``rst_n``, 1 um apart
     - y 69.5 to 66.5
   * - west
     - scan, 33
     - ``scan_en``, then each ``scan_in`` beside its ``scan_out``
     - y 64.9 to 43.0

The 848 north pins share the die width less 2 um at each corner, so the
pitch is 264.11 / 848 = 0.311 um. Pins on one layer are then 0.623 um apart,
well above the two tracks needed (0.096 um on M5, 0.128 um on M7). The bus
pins take the upper half of the west edge at 63.54 / 93 = 0.683 um.

Power grid
----------

``flow/pdn.tcl`` builds the grid from the macro columns it finds.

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
     - 0.216, 0.216, 4.8
   * - M8
     - horizontal straps over the macros only, joining M5 to M9
     - 0.24, 0.56, 10.8
   * - M9
     - one VDD and VSS pair centered over every channel, and over the west
       strip, which are the block's supply pins
     - 0.8, 0.56, 26.73
   * - M9
     - a second pair over the middle of every macro column
     - 0.4, 0.56, 26.73

The M9 pitch equals the column pitch, so every channel has its own pair and
no channel's rails are left unfed. Via stacks join M2 to M9 where the pairs
cross the rails, with a cut pitch of 0.114 um above M5 to keep the deck's via
spacing. M8 stays over the macros, because a horizontal strap over the rows
would run along a rail and cut it off from its via stacks. The chip
therefore connects the block on M9 only.

Taps and routing layers
-----------------------

Taps are placed every 25 um of row, with margin under the 30 um allowed
between taps, and at both ends of every row piece, so the short rows of the
channels are covered. The floorplan placed 1,103 taps and 5,414 end cells.

Signals route on M2 to M7 and the clock on M4 to M7. Over the bank row M6 is
the only horizontal signal layer, about 1,320 tracks over its 84.5 um, and
the router keeps all of them there (``flow/route.tcl``). The global route of
the placement stage uses 20.8% of M6 and leaves no overflow. Its tightest
spot is in the channel of bank 4 at 122% of what detailed routing can fill,
and 2.2% of the die is above 100%.

Clock tree
----------

``flow/cts.tcl`` takes the macros off the clock nets and builds one tree for
the registers of each clock, from a BUFx24 root through five or six levels
of buffers to leaf buffers of at most 20 sinks within 40 um. Each macro then
gets a leaf buffer of its own, copied from the nearest leaf of the same root
and placed at its clock pin, so it sits at the depth of the flops. Each such
buffer takes the size whose larger offset from the lane flops' mean arrival,
at SS or at FF, is the smaller. A macro never lands behind a clock gate.

The clock tree run puts every macro within 4.5 ps of the lane flops' mean
arrival at SS and 6.2 ps at FF, inside the 15 ps that the bank paths allow.
Midway between early and late, the window registers that launch the address
arrive at 240 ps, 3 to 11 ps before the macros (243 to 251 ps), which helps
the address path. The tree is
not balanced across the block, however. With derates, its latest sinks (the
lanes, 276 ps) are 140 ps later than its earliest (the builder pipes,
137 ps), and only the root and the first level are shared.

Hold repair at FF keeps 5 ps of margin and leaves the 1,449 nets from the
arbitration to the macros' address and enable pins alone. A macro pin that
still misses hold gets a delay cell where its path leaves those nets, on the
builder and clear side of the set select, and the stage stops if any cell
joins the arbitration-to-address path (``flow/hold_repair.tcl``).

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
     - placement and clock tree reports
   * - 5% derate on both clock paths of about 245 ps (launch 18 ps late,
       capture 18 ps early), less 11.4 ps credit for the shared root
     - about -25
     - clock tree
   * - left for clock-to-output, logic and wire
     - 640 to 652
     - derived here

Skew between unrelated sinks comes on top of this. The clock tree run shows
140 ps between the builder pipes and the lanes, which matters only on the
paths between such groups.

Bank paths
----------

Neither bank path can be registered without breaking the latency bound.
The wire lengths below are derived from
the macro coordinates and the LEF pins, with the window at the bottom of the
band centered over the bank columns (x 159.0, y 87.6) and each lane centered
over its three banks.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Manhattan length (um)
   * - address, west end
     - window
     - bank 0 set 1 ``addr_in`` (62.1, 40.3)
     - 96.9 + 47.3 = 144
   * - address, east end
     - window
     - bank 7 set 1 ``addr_in`` (249.2, 40.3)
     - 90.2 + 47.3 = 138
   * - read data, lower macro
     - set 1 ``rd_out[0]`` (y 2.2)
     - lane, one column pitch away
     - 85.4 + 26.7 = 112
   * - read data, upper macro
     - set 0 ``rd_out[0]`` (y 44.7)
     - lane, one column pitch away
     - 42.9 + 26.7 = 70

The placer puts the window registers up to 20 um higher than assumed, so the
longest placed address path runs 174 um along its pins (bank 7 set 1). The
longest read path runs 144 um (bank 1 set 1 to lane 1).

The worst path of each kind after the clock tree is broken down below, with
the placement slack beside it.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Address, window to bank 1 set 1
     - Read data, bank 2 set 1 to lane 2
   * - launch clock arrival, late
     - 258.8 (window register)
     - 264.5 (macro)
   * - clock to output
     - 57.0
     - 239.8, 218 derated by 10% (est.)
   * - logic
     - 396.5 (request, oldest requester, address tree)
     - 262.0 (set select, wire, 3:1 lane select)
   * - set select, repeater and wire
     - 131.9
     - included above
   * - arrival
     - 844.2
     - 766.3
   * - capture clock arrival, early, one period later
     - 957.2 (macro)
     - 956.6 (lane flop)
   * - uncertainty, common-path credit
     - -25.0, +11.4
     - -25.0, +11.4
   * - capture setup
     - -50.0 (est.)
     - -31.8
   * - slack after the clock tree
     - 49.4 (est.)
     - 144.9 (est.)
   * - worst slack at placement, ideal clocks
     - 75.1 (bank 7 set 1) (est.)
     - 162.2 (est.)

The address path is the tighter one. Its margin depends on the macro clock
against the window registers, on the long run going to M6 and M7, and on
keeping hold buffers off it. A macro clock 15 ps early, at the edge of its
window, would take the slack to about 35 ps before routing.

Ports
-----

Port budgets count from the mean clock arrival at the registers. What is left
inside is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - External (ps)
     - Inside (ps)
     - Worst slack after the clock tree (ps)
   * - node in
     - 290
     - 412
     - 76.0, ``node_valid`` to the skid register
   * - context out
     - 290
     - 412
     - 72.3 at ``ctx_valid``, 82.0 from ``ctx_ready``
   * - ``node_ready``
     - 290
     - 412
     - 90.7, from the core reset synchronizer
   * - point stream
     - 360
     - 342
     - 27.5, ``pt_valid`` to the active-entry clock gate
   * - ``pt_ready``
     - 360
     - 342
     - 53.3
   * - AHB-Lite
     - 1,000 on ``hclk``
     - 940
     - 520.8 at ``hreadyout``, 767.4 from ``hsel``
   * - ``scan_en``, functional mode
     - 290 on both clocks
     - 412
     - -29.1, into the lane flops

``ctx_valid`` and ``node_ready`` are gated by the synchronized core reset,
whose register lies at the west edge, so those nets run up to 273 um across
the band. ``scan_en`` reaches every scan flop through 17 levels, which does
not fit the functional port budget. These paths make up the whole of the
clock tree stage's failing slack (-29.1 ps worst, -61.2 ns total). With
``scan_en`` held at 0, as sign-off holds it in this mode, the stage's worst
setup slack is 0.7 ps.

Stage margins
-------------

Each stage before routing reads its slack against a margin
(``flow/margins.tcl``), for the reasons given in the specification (section
Timing margins). The runs so far show these steps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Measured
   * - floorplan
     - 120
     - synthesis estimates a 25 ps miss with its own wire model, and
       placement starts at -47.4 ps before repair
   * - placement
     - 45
     - from placement to the clock tree, the bank paths lose 16 to 33 ps and
       the tile register of ``ogp_node_in`` into the hashers 59.5 ps (60.2 to
       0.7)
   * - clock tree
     - 20
     - not yet measured, no routed run
   * - global route
     - 5
     - not yet measured, no routed run

The floorplan margin assumes bank runs of 265 to 305 um, and this floorplan
gives at most 174 um, so it is conservative. The placement margin is
exceeded on the path from the tile register into the hashers. Both margins
must be refitted from the first routed runs, together with the wire table in
``flow/layer_rc.tcl``.

What was run
============

.. list-table::
   :header-rows: 1

   * - Step
     - State
   * - synthesis, with and without the units kept apart
     - run, 57,267 cells, 25 ps estimated miss
   * - floorplan, pins, power grid, scan swap
     - run, no design rule violation in grid, pins and macros
   * - placement, scan stitching, global route
     - run, 53.3 ps worst setup slack, no overflow
   * - clock tree, hold repair
     - run, 0.7 ps worst setup slack with ``scan_en`` at 0 (-29.1 ps with it
       free), -4.6 ps hold at FF inside the arbiter
   * - testbench latency run
     - run, 7 and 8 cycles
   * - routing, extraction, IR drop, sign-off
     - not run
