=================================
Alpamayo-OGP integration notes
=================================

Alpamayo-OGP is one of the four occupancy predictors of the ingest encoder,
one for each encoding pipeline. It sits beside its geometry coder, which
drives the node stream and takes the context stream across the north edge,
and it takes reference points from the frame reader on the same edge.
Software reaches it through the fabric's AHB-Lite bus on the west edge. The
block is hardened as one flat level named ``ogp`` in ASAP7, with 18 SRAM
macros inside it. Ports, bus layouts and registers are given in the
interface description.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 1.6 GHz (625 ps) in release 1.4, twice the LPDDR5-6400 command
       clock, or 1.375 GHz (727 ps) in release 1.3, twice the LPDDR5-5500
       command clock
     - 100 MHz
     - the core and the three streams
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - the AHB-Lite slave and its registers

The two clocks are asynchronous. Every crossing between them is a four-phase
request and acknowledge through two-stage synchronizers inside the block, so
you need no relation between their phases. ``clk`` must run at least as fast
as ``hclk``, because the register interface's reset relies on it (interface
description, Resets). The three streams
are timed on ``clk`` and the bus on ``hclk``, and you must supply each port
on its own clock.

Port budgets
------------

Each port has the external delay given in the interface description (section
Ports), driven by a ``BUFx2_ASAP7_75t_L`` (``BUFx4_ASAP7_75t_L`` on the
clocks) and loaded with 4 fF on the node and context outputs and 10 fF on the
others. The budget counts from the mean clock arrival at the block's
registers, which sign-off measures at each corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 220.4
     - 168.4
     - 139.1
   * - ``hclk``
     - 105.8
     - 78.9
     - 63.6

These arrivals are from signoff-6 (equal in signoff-7). The Liberty views time a port from the
block's clock pin, so with them you add the arrival to an input's external
delay and subtract it from an output's. The hand-off SDC instead names, for
each clock, the register whose arrival lies nearest the mean at every corner
as the reference of its port delays. Sign-off counts from such a register
too, with the 5% derates on its clock path: the late arrival for setup and
the early one for hold. Its port slacks therefore read up to half that
spread below those counted from the mean, 17.4 ps at SS on ``clk``, whose
reference register is reached at 202.98 to 237.74 ps (views-2).

Resets
======

``rst_n`` resets the core and ``hresetn`` the register interface. Both are
active low. ``rst_n`` is asynchronous at the port and enters no flop but a
two-stage reset synchronizer on ``clk``, which samples it as data.
``hresetn`` likewise enters no flop but a two-stage synchronizer on ``hclk``,
and it reaches the ``hreadyout`` port through two gates. It must be the reset
of every master on the bus as well, asserted at any time and released on an
``hclk`` edge, as AHB-Lite does (section Register-interface reset alone).
Both clocks must run while their resets are asserted. Hold each reset
asserted for at least four cycles of its own clock. The register-interface
reset reaches its logic two to three cycles of ``hclk`` after ``hresetn``
changes. The core reset is registered once more after its synchronizer, so it
reaches the core three to four cycles of ``clk`` after ``rst_n`` changes, in
both directions.

``pt_ready``, ``node_ready`` and ``ctx_valid`` come from registers and change
only at ``clk`` edges, and no path runs from ``rst_n`` to them. They fall at
the third ``clk`` edge after the fall of ``rst_n``, or the fourth if the first
edge samples ``rst_n`` as it changes and the synchronizer resolves it high.
They can rise from the edge at which the core leaves reset. At power-up they
are unknown until the third ``clk`` edge with ``rst_n`` low. Hold
``node_valid`` and ``pt_valid`` low in the frame reader and the geometry
coder, and treat ``ctx_valid`` as low, until three ``clk`` edges have passed
with ``rst_n`` low, as the interface description (section Resets) requires. A
reset in mid-traffic needs no such care. The frame reader and the geometry
coder need not share the block's reset or drop valid while it lasts, and a
beat that changes hands up to the edge at which the outputs fall is discarded
by the core reset (section Core reset alone).

After a core reset both sets of the store are cleared, which takes 256
cycles of ``clk``. ``pt_ready`` stays low until a configuration entry has
arrived, and node beats can be offered at once, because they wait in the
block for their point tile.

Core reset alone
----------------

A core reset empties the core, as listed in the interface description (section
Resets). It discards every beat in flight, including beats accepted in the
cycles just before ``rst_n`` fell and any taken at the edges after the fall up
to the one at which the outputs fall. A context beat that was being offered is
withdrawn when ``ctx_valid`` falls. The register interface keeps its values,
cancels a push still in its crossing and sets core reset seen in ``STATUS``.

The streams carry no tile number, so the two sources must restart together:

#. Assert ``rst_n`` with ``clk`` running.
#. Restart both the frame reader and the geometry coder at the first beat of
   the same tile, and resend every beat of that tile that was accepted before
   the outputs went low. Both sides count tiles from 0 again.
#. Clear core reset seen, then push the configuration of the restart tile
   and of the tile after it.

Register-interface reset alone
------------------------------

A register-interface reset returns every register to its reset value. The core
keeps its configuration queue and counters and goes on processing tiles.
``hreadyout`` is high from time zero at power-up, and after a later fall of
``hresetn`` it is high at the master within 3,000 ps of the fall at the pin.
That is the second ``hclk`` edge after the fall if ``hresetn`` falls no later
than 1,000 ps after an edge, its input delay, and the third otherwise. Release
1.4 meets that bound with +1,643.4 ps of slack at SS (``make release-timing``
in signoff-14). A transfer that arrives while the synchronized reset is still
asserted is held with wait states and then completed, so the first access
after the reset is never lost.

The gates from ``hresetn`` switch ``hreadyout`` between ``hclk`` edges, but
only while ``hresetn`` is low, or at the release if a transfer addressed
during the reset is waiting. Reset every master on the bus with ``hresetn``.
Each master is then in reset whenever the gates can switch the output, and
it drives IDLE while in reset, so no transfer is waiting at the release and
no master out of reset sees ``hreadyout`` change between edges.

The counter registers read 0 until the next snapshot. A push that was in
its crossing when the reset came reaches the queue whole or not at all, and
free entries reads 0 for a few cycles after the reset. To know which
configurations the core holds, reset the register interface only while push
busy reads 0, or reset the core as well.

Streams
=======

Reference points
----------------

Send the reference points of each tile in the previous frame's octree
(Morton) order, by the tile's own quantized coordinates. Consecutive points
then share their coarse levels, and the builder issues read-modify-writes
only from the deepest level they share down. The result is the
same in any order while no bucket overflows, but only Morton order keeps one
point every three cycles.

Point tile ``t`` is built into set ``t mod 2`` and node tile ``t`` is looked
up there. Node tile ``t`` gives no context until point tile ``t`` has been
built, so the frame reader must be able to send the whole of point tile ``t``
without waiting for any context of node tile ``t``. The point stream can run
ahead of the node stream by two built tiles plus the 256 points of the
staging FIFO, and ``pt_ready`` then stays low until a node tile releases its
set and the set has been cleared. Across tiles the node stream keeps the
rate that the specification gives (section Latency and rate) while each
point tile is built within the lookups of the node tile before it.

Tile configuration
------------------

Every point tile needs its own configuration: the motion parameters, tile
origin, quantization shift, level count and hash seed, followed by a push.

#. Wait until free entries in ``STATUS`` reads more than 0.
#. Write ``ROT0`` to ``SEED``.
#. Write ``COMMAND`` with bit 0 set.

Push the configuration of each tile before its first point arrives.
``pt_ready`` is low at a tile's first beat while the configuration queue is
empty, so a late push stalls the point stream and never mixes tiles. The
queue holds two entries, so you can push up to two tiles ahead. Free entries
reads 0 from a push until its crossing has ended, and a push written while it
reads 0 is ignored and sets push rejected.

Node budget
-----------

Each set holds 8 x 256 x 2 = 4,096 node entries, in two-way buckets. A tile
inserts every distinct node on its points' paths, at every level. With two
ways a bucket overflows well before the set is full: about 1% of nodes are
dropped at 512 nodes a tile and 3% at 1,024. A dropped node makes its
lookups miss, so its contexts fall back on the current-frame neighbors. Keep
tiles to at most 512 nodes. The build-overflow counter shows how many
inserts were dropped.

Physical interface
==================

The die is 270.756 um by 137.430 um, long side north, with its origin at the
lower left corner. The figures of this section are from signoff-6. The 18
macros stand in one row along the south edge. The abstract (``ogp.lef``)
gives every pin at its place in the final layout: the three streams on the
north edge, 424 pins on M5 and 424 on M7, and the AHB-Lite ports, clocks,
resets and scan on the west edge, 65 pins on M4 and 65 on M6. The order of the pins is given in the interface description
(section Ports), and matches the geometry coder's, so the buses abut without
crossing. The abstract obstructs M1 to M7 over the whole die and leaves M8
and M9 open except for the block's own supply pins.

Power
-----

The block's supply pins are the top straps of its grid, and your grid must
reach them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Place
   * - M9
     - 20 for each of VDD and VSS, 0.4 um wide, from y = 2.15 to 135.31 um
     - VDD at x = 5.421 + 13.365 k um (k = 0 to 19), VSS 0.96 um east of
       each, so one pair over every channel and the west strip and one over
       the middle of every macro column
   * - M8
     - 0.4 um wide, each net every 2.7 um, from y = 4.2 to 42.9 um
     - over the macro row, across each macro column

Above M9 the kit has only the pad layer, so the chip grid joins the M9
straps through V9 from bumps or pad-layer straps over them, or by M9 straps
of its own that continue them past the north or south edge, where they stop
2.1 um inside the die. Every shape the block has on M8 and M9 belongs to one
of its two supply pins.

The static drop of the block itself is 7.01 mV (1.00%) on VDD and 7.87 mV
(1.12%) on VSS (signoff-6, both at a first-level clock buffer of the west
logic), with each M9 strap held at its supply along its
whole length and the macros taken at the specification's powers (4 mW for
each 256x64 and 2 mW for each 128x64 macro). The block thus takes 50% of
the 2% allowed on VDD and 56% of that on VSS. Drops through the hierarchy
add, so where 2% is the limit at the cells, your grid may drop at most 0.99%
on VDD and 0.87% on VSS up to the straps. Feeding the straps at their ends
only, rather than along their length, raises the block's own drop.

Scan
====

The block has 16 scan chains, which shift at 100 MHz with ``scan_en`` high.
Drive both clocks in shift, each with the 3 ns outside the block that every
port has in that mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` gives ``scan_in``
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk``
     - 786
     - as shifted in
   * - 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 787
     - inverted
   * - 14
     - ``clk``
     - 787
     - inverted
   * - 15
     - ``hclk``
     - 893
     - inverted

The lengths are those of signoff-6, 12,691 flops in all. Release 1.4 has
more flops, so its chains differ: chains 0 to 13 have 823 flops each and
give ``scan_in`` inverted, chain 14 has 824 and gives it as shifted in, and
chain 15 keeps 893 on ``hclk``, 13,239 flops in all (``make scan-shift`` in
signoff-14). No chain crosses a
clock domain. ``scan_en`` is a static control: sign-off and the hand-off
views hold it at 0 in the functional mode and at 1 in shift, so no view
times a change of it. The layout closes it as an input with 290 ps outside
on both clocks (the plan, section Ports). Allow one shift period after each
change of ``scan_en`` before the next edge of either clock, and hold it at 0
in functional use.

Hand-off views
==============

``make views`` builds every view from the final layout, and ``make
check-views`` checks them as you would read them. The figures below are from
run views-2, the views of the signoff-6 layout, built and checked in
signoff-7. signoff-8 rebuilt and checked the views of release 1.0 (commit
``c186fd2``) with the same results (run record Whole sign-off runs).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``build/layout/final.gds``
     - the block with the kit's cell layouts; the two macro cells are empty
   * - abstract
     - ``build/views/ogp.lef``
     - outline, pins, supply pins on M8 and M9, obstructions on M1 to M7
   * - netlist
     - ``build/views/ogp.v``, ``ogp_power.v``
     - without fill cells, the second with supply connections
   * - parasitics
     - ``build/views/ogp.spef``
     - extracted from the final layout, one set for every corner
   * - constraints
     - ``build/views/ogp_func.sdc``, ``ogp_shift.sdc``
     - each mode's constraints with every value resolved
   * - timing
     - ``build/views/ogp_MODE_CORNER.lib``
     - one Liberty view for each mode and corner

The GDS holds the cells ``fakeram_256x64`` and ``fakeram7_128x64`` with no
shapes at all, because the kit ships no layout for them. Replace them with
the memories' layouts when you merge the chip.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Functional
     - Shift
   * - SS
     - 0.63 V, 100 C
     - ``ogp_func_ss.lib``
     - ``ogp_shift_ss.lib``
   * - TT
     - 0.70 V, 25 C
     - ``ogp_func_tt.lib``
     - ``ogp_shift_tt.lib``
   * - FF
     - 0.77 V, 0 C
     - ``ogp_func_ff.lib``
     - ``ogp_shift_ff.lib``

Each view holds the block as one cell, ``ogp``, with setup and hold arcs
from every input to its clock and clock-to-output arcs to every output. It
is written from the mode's hand-off SDC without the driving cells, in a
session of its own corner, so the fast view has the fast clock-to-output.
Time setup with the SS view and hold with the FF view. Give the ``ogp``
cell the block's derates, 0.95 early and 1.05 late: its clock-to-output arcs
carry none, while its setup and hold arcs already hold the derates inside the
block. Set up so, with the budgets above, every port group reads within
1.1 ps of flat timing of the block (views-2; 2.0 ps in views-1).

Through the views the reset ports read 126 to 202 ps better than in flat
timing, because a view turns their bound, one period from the port to the
synchronizer with the clock latency ignored, into a setup arc against the
clock pin. Both resets enter no flop but their synchronizers. Judge that
bound with the netlist, SPEF and SDC. ``hresetn`` also reaches ``hreadyout``
through two gates, which each view gives as a combinational arc, bounded in
the hand-off SDC by two ``hclk`` periods with both port budgets counted.

Flat timing
-----------

For flat timing read ``ogp.v``, ``ogp.spef`` and the mode's SDC. Read the
SPEF into each corner, or time one corner a session: read once for several
corners, it left hold at FF 0.8 ps low. Read alone this way, each SDC gives
sign-off's worst setup at SS and hold at FF within 0.50 ps (views-2). In the
shift mode OpenSTA passes no rising edge through the kit's ICG cells while
``scan_en`` holds their SE at 1, because their clock arcs have a ``when``
condition on ENA and SE. The registers behind the clock gates then go
untimed, among them the reference register of ``hclk`` in the SDC of
views-1 and views-2. Time that mode with copies of the libraries whose ICG timing arcs
have no such condition, as ``make check-views`` does.

ECO notice: release 1.1
=======================

Release 1.1 changes one behaviour of release 1.0 by an ECO on its routed
layout (run record Functional ECO for release 1.1). In release 1.0
``hreadyout`` could power up low and stay low for up to four ``hclk`` cycles
while ``hresetn`` was low, in a system that feeds ``hready`` back from it. In
release 1.1 it is high from time zero at power-up, and after a later fall
of ``hresetn`` within the bound of its path (section Register-interface
reset alone).

What you see change:

- Ports, pin shapes, pin order, outline and the abstract are those of
  release 1.0. ``ogp.lef`` is byte for byte the same.
- ``hresetn`` now reaches ``hreadyout`` through two gates. Each Liberty view
  has a combinational, negative-unate arc from ``hresetn`` to ``hreadyout``,
  and each hand-off SDC bounds that path to two ``hclk`` periods with both
  port budgets counted (4,000 ps in the functional mode). Only the falling
  ``hresetn`` switches it. If your reset controller releases ``hresetn``
  from an ``hclk`` register, as AHB-Lite asks, the path needs no further
  care.
- The netlists hold two more cells, ``eco_hresetn_inverter`` and
  ``eco_hreadyout_or``, beside the ready output buffer at the west edge. No
  other cell moved or changed, and every register keeps its name.
- The SPEF differs on the nets that the ECO rerouted. The worst setup and
  hold slack in every mode and corner is unchanged (run record Functional
  ECO for release 1.1, section Timing before and after).
- The GDS differs only in the two cells, one fill cell under them and the
  rerouted wires.

Release 1.2 notice
==================

Release 1.2 is a new base layout, laid out by the whole flow inside release
1.1's boundary. It changes the stream ports in reset and carries spare cells
for later metal-only changes. In release 1.2, ``node_ready``, ``pt_ready``
and ``ctx_valid`` are each ANDed with the ``rst_n`` port. In release 1.1
they followed ``rst_n`` through its synchronizer and were unknown at the
first three ``clk`` edges of power-up, and in a reset in mid-traffic the
block took beats at those edges and then discarded them.

What you see change:

- Ports, pin shapes, pin order and outline are release 1.1's, which the
  sign-off's frozen check holds to release 1.1's final DEF, so the abstract
  you placed and routed to stands. Every cell and wire inside it is new:
  the netlists, SPEF and GDS are those of a new layout, and register names
  are kept.
- Each Liberty view gains combinational, positive-unate arcs from ``rst_n``
  to ``node_ready``, ``pt_ready`` and ``ctx_valid``.
- Each hand-off SDC bounds those paths to two ``clk`` periods with both port
  budgets counted, 1,454 ps in the functional mode and 20,000 ps in shift,
  as for ``hresetn`` to ``hreadyout``. Only the falling ``rst_n`` switches
  the paths, and they have no hold check.
- At power-up the outputs are low from time zero. In mid-traffic the bound
  puts them low at your receivers within 1,164 ps of the fall at the
  ``rst_n`` pin. If your reset controller drives ``rst_n`` from a ``clk``
  register within the 290 ps input budget, that is the second edge after
  the fall, and otherwise the third. The edges before it can still see the
  outputs high, and a beat that changes hands there is discarded by the
  core reset, so a source that keeps offering can lose one beat, or two
  after a late fall. One period, which would close the first edge, leaves
  77 ps inside the block from the ``rst_n`` pin to ``pt_ready`` and 147 ps
  for the 338 um to ``ctx_valid``, and placement missed both (run record
  Stream ports closed in reset). Hold ``rst_n`` low for four ``clk`` cycles
  or more, as before, so that at least three edges see it low.

Spare cells
-----------

Release 1.2 holds 118 groups of spare cells under the prefix ``spare_``,
placed by the plan (section Spare cells) in a grid that is denser at the
register interface, the stream ports under the north pins, the arbitration,
the builder and the context former. Each group holds two NAND2, two NOR2,
two inverters, one AOI21, OAI21, XOR2 and BUFx4, one plain flip-flop on its
region's clock with its data input tied, and one tie cell of each kind. The
gate inputs are tied, the outputs drive nothing, and the flops are outside
the scan chains. They appear in the netlists, the GDS and the power figures,
but not in the abstract or the Liberty views, which have no path through
them.

A later fix of release 1.2 that needs new logic can be made in metal alone
by connecting spares of the needed kind near the change, as the
implementation flow describes (section ECOs on release 1.2). Such a fix
keeps every base layer, so it reaches you as a new set of metal masks with
the same abstract, and a new netlist, SPEF and Liberty views.

Release 1.3 notice
==================

Release 1.3 keeps release 1.2's function and boundary and recovers power.
Its layout is run release-1.3-5 of commit ``e925495``. Release 1.3 passes
the sign-off command (SIGNOFF PASS in runs signoff-12 and release-4) and
every project check but the capacitance correlation before routing, which
the specification requires, so the block does not yet meet every target.
The views in ``build/views`` are rebuilt from it and pass ``make
check-views``.

What you will see change:

- Ports, pin shapes, pin order and outline stay release 1.2's: the
  sign-off's frozen check found no change against release 1.2's final DEF.
  The netlists, SPEF, GDS and timing views are those of a new layout, and
  register names are kept.
- 43 clock gates (37 new) stop the clocks of register groups while they
  hold and of the builder, the lookup side and motion compensation while
  they are idle. Every gate's test enable is ``scan_en``, so every chain
  shifts on an open clock, and the gates' test enables have a buffer of
  their own on ``scan_en``. No output changes in any cycle: every output is
  equal to release 1.2's after every edge of all twelve testbench runs.
- The power figures are those of the testbench's serial workload, which
  builds one tile and then streams its node beats. At TT the standard
  cells draw 17.48 mW over the whole run (release 1.2: 33.70 mW) and
  24.99 mW in the node-stream window (42.24 mW); the macros' 137 mW is the
  specification's figure and unchanged. Leakage is 2.433 mW at TT (2.481)
  and 3,140.7 uW at SS, 100 C (3,438.9, est.). A workload that streams and
  builds at once keeps more clocks running and draws more.
- Timing at the boundary moves with the new tree: setup +9.6 ps at SS and
  hold +5.9 ps at FF inside the block (release 1.2: +13.0 and +3.5), and
  the views give the port arcs of the new layout; read them again.
- The recovery stage raised the threshold of 10,728 cells where 20 ps of
  setup slack remained, with no wire moved.
- A metal-only change on the spare cells works as release 1.2 describes
  (section Spare cells): the same 118 groups by the same plan, untouched by
  every later stage, the recovery stage included.

Release 1.4 notice: the 1.6 GHz grade
=====================================

Release 1.4 is the block at 1.6 GHz (625 ps), for the LPDDR5-6400 memory
option, with release 1.3's function, ports, pins, pin order and outline
and the same outside delays at every port. Release 1.3 stays the
1.375 GHz grade. Use release 1.4 where ``clk`` runs above 1.375 GHz, and
release 1.3 otherwise, because release 1.3 has the shorter latency and the
lower power. ``make`` builds release 1.4, and ``make release-1.3`` builds
release 1.3 from its copy in ``build/release-1.3``, byte for byte.
Release 1.4's layout is that of signoff-14 (commit ``d825fc4``, its record
``81b1e26``), which passes the sign-off command with the grade's limits.
The views in ``build/views`` are built from it and pass ``make
check-views`` (abstract, both SDCs within 1.0 ps of sign-off and every
Liberty view within 3.0 ps of flat timing, run on signoff-14's build).

What you will see change against release 1.3:

- Ports, pin shapes, pin order and outline are unchanged: the sign-off's
  frozen check finds no change against release 1.3's final DEF. The
  netlists, SPEF, GDS and timing views are those of a new layout.
- A node beat takes 10 cycles from ``node_valid`` to its last context beat
  at seven lanes (release 1.3: 8), because the hash has four stages of one
  round each. The sustained rate on the workload is 4.845 nodes a cycle
  (5.036), against the specification's 4.67. The point stream still takes
  one point in three cycles, and the builder's one-bank tile still takes
  1,037 cycles for 256 points.
- ``pt_ready`` now comes from a register, and the block can take point
  beats in two consecutive cycles into its input register and a one-beat
  buffer. The stream protocol is unchanged, and a source that follows it
  needs no change.
- Inside the block the node and context buses have 310 ps and the point
  stream 240 ps of the period, with the outside delays of 290 ps and
  360 ps as before. The Liberty views give the arcs at 625 ps. Read them
  again, and time your side against them.
- The stream outputs are low at your receivers within 960 ps of a fall of
  ``rst_n`` at its pin (2 x 625 - 290), at the same edges as before.
- The power figures are at 1.6 GHz on the testbench's serial workload
  (signoff-14 over the run, grade-power-stream-1 in the window). At TT the standard cells draw 21.36 mW over the whole run
  (release 1.3: 17.48 mW) and 30.89 mW in the node-stream window
  (24.99 mW). Leakage is 2.450 mW at TT (2.433 mW). The static drop counts
  the macros at 4.66 mW (256x64) and 2.33 mW (128x64) and reads 0.99% on
  VDD and 0.89% on VSS (1.01% and 1.11%).
- The mean clock arrival at the block's registers is 257.3 ps at SS,
  198.4 ps at TT and 164.9 ps at FF on ``clk``, and 113.3, 83.8 and
  67.0 ps on ``hclk`` (signoff-14). Add these to the port budgets as
  section Port budgets describes.
- ``scan_en`` still needs one shift period after each change before the
  next clock edge. The layout bounds its tree by that period, and no
  longer by one ``clk`` period.

Release 1.5 notice: repairs in both grades
==========================================

Release 1.5 is one RTL laid out in both speed grades, 1.6 GHz (``make``)
and 1.375 GHz (``make grade-1375``), each inside the outline, core and
pins of the release before it at that grade. It replaces release 1.4 and
release 1.3. Ports, pin shapes, pin order and outline are unchanged: the
sign-off's frozen check finds no change against release 1.4's final DEF
(1.6 GHz) and release 1.3's (1.375 GHz). The netlists, SPEF, GDS and
timing views are those of new layouts.

What you will see change:

- At power-up, ``node_ready``, ``pt_ready`` and ``ctx_valid`` are unknown
  until the third ``clk`` edge with ``rst_n`` low. Follow section Resets:
  the frame reader and the geometry coder must take and give no beat until
  three ``clk`` edges have passed with ``rst_n`` low.
- In a core reset in mid-traffic every change of these outputs comes from
  a register on ``clk``, so it reaches you outside your setup and hold
  window. A beat can still change hands at the first three ``clk`` edges
  that sample ``rst_n`` low, and the core discards it with every beat in
  flight. No timing path runs from ``rst_n`` to an output, and the timing
  views have no such arc.
- ``hreadyout`` is as in release 1.4. ``hresetn`` must be the reset of
  every master on the bus, as section Resets says.
- A context beat of node tile ``t`` is never offered before point tile
  ``t`` has been built, also for beats without a lookup.
- A beat whose lookups fall on distinct banks takes 9 cycles to its context
  beat with at most seven lookups, with or without empty slots or slots at
  levels from the level count up, and 10 with eight. A tile's first beat
  takes the same when its set is built, and so do two one-beat tiles in
  consecutive cycles.
  Node tiles of 512 nodes behind short point tiles sustain 5.247 nodes a
  cycle at seven lanes, where release 1.4 gave 2.54 (signoff-19, test=tiles).
  Latency and rate are the same in cycles at both grades.
- At 1.6 GHz the mean clock arrival at the block's registers is 268.7 ps at
  SS, 206.4 ps at TT and 170.9 ps at FF on ``clk``, and 117.4, 87.6 and
  70.8 ps on ``hclk`` (signoff-19). Add these to the port budgets as section
  Port budgets describes. Read the Liberty views again, because every arc
  comes from a new layout, and note that the point stream's input path
  meets its hold budget with +1.7 ps at FF.
- At 1.375 GHz the latency of a full beat is 10 cycles, as at 1.6 GHz
  (release 1.3: 8), because both grades take release 1.4's four hash
  stages.

Known limits
============

- The SRAM macros have a typical timing view only, which the block derates
  by 10%. Every figure of a path through a macro is an estimate.
- Power and the static drop count the macros at the specification's powers,
  and are estimates too.
- The kit has no antenna rules, so the antenna check has nothing to judge,
  and the abstract gives no antenna values for its pins.
- The capacitance correlation before routing is missed: 61.7% of nets over
  20 um have a global-route capacitance within 10% of OpenRCX extraction on
  release 1.3's route stage, against 90% (signoff-12). Release 1.2 read
  63.1% (signoff-11), releases 1.0 and 1.1 60.3% (record Closure against
  the sign-off extraction). The sign-off command passes, but the item
  stays open in the project's pending list. The routed timing, the views
  and the figures here rest on extraction and are not affected.
- The macro cells in the GDS are empty, as above.
