============================
Alpamayo-OGP design review
============================

The plan of Alpamayo-OGP was reviewed before any design work by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it by hand and with small cycle models,
recomputed its budgets and reported only faults they could show. Every
finding below was fixed in the plan, and the specification follows the fixed
plan.

In the last column, ``test=`` names a run of the testbench, and
``make model`` runs the two protocol models.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A losing bank request held in its lane blocks the lane. Random banks
       give 4.25 nodes a cycle at six lanes and 4.63 at seven, against 4.0
       and 4.67 required.
     - serious
     - Hash every slot ahead of the lanes and arbitrate over a window of the
       two oldest beats (three at seven lanes), granting each bank to its
       oldest requester, at most ``LANES`` a cycle. A cycle model gives 4.65
       and 5.47.
     - ``test=workload`` (``nodes_per_cycle``)
   * - DR2
     - A workload tile of 32 to 64 beats measures 3.7 to 4.0 nodes a cycle
       at six lanes, because pipeline fill counts.
     - serious
     - Measure over a tile of at least 256 node beats.
     - ``test=workload``
   * - DR3
     - Back-to-back conflict-free beats queue, and the seventh takes 11
       cycles. At three lanes a single beat already takes 10.
     - serious
     - Define latency for a beat offered into an empty window with no bank
       conflict, counted from handshake to handshake, and drive the macro
       address two cycles after the accept (8 or 9 cycles at six lanes).
     - ``test=latency`` (``latency_cycles``)
   * - DR4
     - Level count 3, points (0,0,0) then (4,0,0). The paths differ at
       level 1, and starting below it never sets child 1 of the root.
     - serious
     - Issue read-modify-writes from level ``d-1`` down.
     - ``test=tiles``, reference model
   * - DR5
     - The first point of a tile shares coarse levels with the last point of
       the tile before, so the cleared set never gets them. A dropped point
       or the path register's reset value does the same.
     - serious
     - Clear the previous path at each tile's first point and at reset, and
       update it only from inserted points.
     - ``test=tiles``
   * - DR6
     - Motion compensation runs a tile ahead of the builder, so one apply
       point gives a tile new motion with an old origin. An apply one cycle
       after a first point shifts every later tile.
     - serious
     - One pushed configuration per point tile through a two-entry queue,
       popped at the tile's first point, with ``pt_ready`` low while it is
       empty. The builder's part travels with the tile and is recorded per
       set.
     - ``test=config``
   * - DR7
     - A push samples registers while they are written. A core reset clears
       the counter copy before the register side reads it. A short
       ``hresetn`` leaves a stale acknowledge that ends the next snapshot at
       once.
     - serious
     - Holding registers loaded before the request and held until the
       acknowledge falls, not cleared by their own domain's reset, and a
       requester that waits for a low acknowledge after its reset.
     - ``test=core_reset``, ``test=bus_reset``
   * - DR8
     - After reset tiles 0 and 1 are built. At node tile 0 the set of tile
       ``t-1`` (set 1) is cleared under the builder, and the block hangs.
     - serious
     - Clear only the set leaving ACTIVE. No set is ACTIVE after reset.
     - ``make model``, ``test=directed``
   * - DR9
     - A transfer in the cycles of synchronized ``hresetn`` after the port
       rises completes with OKAY and no effect.
     - serious
     - ``hreadyout`` high while ``hresetn`` is low, wait states for a
       transfer that arrives while the synchronized reset is asserted, then
       normal completion.
     - ``test=bus_reset``
   * - DR10
     - In lidar firing order a point needs 6 to 9 read-modify-writes, and two
       pipes give 4.2 to 6.3 cycles a point. A burst into an empty FIFO
       hides it.
     - serious
     - Reference points in Morton order, two to four builder pipes, and the
       rate measured over at least 1,000 points.
     - ``test=points`` (``pt_cycles_per_point``)
   * - DR11
     - Address and read-data wires reach 265 um and 305 um. With the macros'
       10% derate both paths take about 615 ps of 650. A hold buffer on the
       address or a macro clock more than 17 ps late breaks them.
     - serious
     - Long runs on M6 and M7, arbitration at the channel mouths, macro
       orientation from placed timing, macro clock within 15 ps of the lane
       flops, hold repair on builder and clear inputs only.
     - placed and routed timing at SS and FF, ``signoff`` slack
   * - DR12
     - M5 and M7 are vertical, so the 900 east-west wires over the macro row
       use about 80% of M6.
     - minor
     - Budget horizontal tracks by layer and region, and keep each builder
       pipe beside its banks.
     - global-route congestion report
   * - DR13
     - With a uniform M9 pitch some 10 um channels get no strap, and their
       rails fail the grid check.
     - minor
     - A VDD and VSS pair on M9 over every channel.
     - sign-off grid check
   * - DR14
     - x = 131,071 with identity rotation and a translation of 400,000 gives
       531,071, which wraps in 20 bits into some tile.
     - minor
     - Saturate, flag the point and drop it.
     - ``test=points``
   * - DR15
     - Two-way buckets drop about 1% of nodes at 512 nodes a tile and 3% at
       1,024, and every later point retries a dropped coarse node.
     - minor
     - Fill way 0 first, count each failed insert, and state a node budget
       of 512 a tile.
     - ``test=overflow``
   * - DR16
     - A tile's first read meets the previous tile's write to the same bank
       and word of the other set and takes its forwarded word.
     - minor
     - A tile's first read waits until the previous tile's writes have
       landed.
     - ``make model``, ``test=tiles``
   * - DR17
     - After a core reset alone the two streams pair the wrong tiles, and
       nothing on the buses shows it.
     - minor
     - Both sources restart at a common tile, and beats accepted just before
       the synchronized reset are discarded.
     - ``test=core_reset``

Second review
=============

A second review of the fixed plan found four more cases. They were worked by
reading the plan, not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A node tile's beats are hashed before its set has recorded the tile's
       seed, so they look up the wrong buckets.
     - serious
     - Hold a tile's first beat ahead of the hashers until its set is
       BUILDING or BUILT.
     - ``test=config``
   * - 2
     - Clearing and building run in series behind the node tile, so a run of
       short tiles cannot keep one point every three cycles.
     - serious
     - Release the set at the last read of its ``node_last`` beat, so that
       the clear sweep starts at once.
     - ``test=tiles``, with 24 short tiles
   * - 3
     - A push is lost while ``STATUS`` still shows a free entry, because the
       count has not yet come back from the core.
     - serious
     - Show zero free entries until the crossing has ended, and reject a
       push written at zero with the push rejected flag.
     - ``test=registers``
   * - 4
     - A push pending during a core reset enters the queue after the reset
       has cleared it.
     - serious
     - The core reports its reset to the register interface, which cancels
       the pending push.
     - ``test=core_reset``

The protocol models later refined the first two fixes: a first beat also
waits for the node tile two before it to be activated, and the set is
released after the tile's last read in time. The specification's section
Protocol models gives both.

Changes after the review
========================

The lookup RTL departs from the plan's section Units and pipeline in three
ways, and these changes were reviewed in the same way as the plan. The cases
were worked through the RTL at three, six and seven lanes, by reading it and
by simulating it with a checker that compares every grant, lane select,
macro enable and macro address with the oldest-first rule, and every context
beat with the specification. The bank-path budgets were taken again from
synthesis at each lane count and from the clock-tree database at six lanes,
which is the only lane count laid out so far.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Lane return select
     - None found. Lane ``k`` serves banks ``k`` to ``k+8-LANES``, and bank
       ``b`` goes to lane ``b`` less the ungranted banks below it, capped at
       ``8-LANES``. For granted banks ``i < j`` the cap takes off no more
       than the ungranted banks between them, so ``j`` always lands on a
       higher lane than ``i``, and with at most ``LANES`` grants no lane
       number reaches ``LANES``. The worked cases include all eight banks
       requested (at six lanes, with banks 3 and 5 ungranted, banks 0, 1, 2,
       4, 6 and 7 take lanes 0 to 5), only banks 5 to 7 (lanes 3 to 5 at six
       lanes, 4 to 6 at seven) and only bank 7. In simulation no granted
       bank went without a lane or shared one, and the grants always went to
       the oldest requester of each bank, and to the ``LANES`` oldest of
       those, so the oldest waiting node is served in every cycle.
     - none
     - None needed. The grant still drives the macro address in its own
       cycle. Only the lane is decoded a cycle later, beside the macro
       access, and that adds no cycle.
     - ``test=workload``, ``test=stalls``, ``test=directed``
   * - Lane choice path
     - The new path from the registered grants, through the count of
       ungranted banks, to a select that drives 93 bits in each lane is not
       in the plan's budgets. It is the latest path into the lane registers
       at every lane count, later than the macro read data. Synthesis gives
       561 ps at seven lanes, 604 ps at six and 669 ps at three, against
       about 685 ps, so three lanes leave 17 ps before any wire against the
       floorplan margin of 120 ps. After the clock tree at six lanes its
       slack is 94.1 ps, between the address path (49.4 ps) and the read
       data (144.9 ps).
     - minor
     - Add the path to the bank-path budgets and follow it at placement. If
       three lanes is ever built, give each lane its own copy of the granted
       banks, which takes the fan-out across the block off the path. The
       decode cannot move into the grant cycle, because the grant path
       itself has only 39.7 ps after the clock tree at six lanes.
     - clock-tree and routed timing at SS
   * - Read of every requested bank
     - None found. A bank with a requester is read at its oldest requester's
       word, granted or not. A dropped read changes only that macro's read
       data in the next cycle, which nothing but a grant of the same bank in
       the same cycle would use, and every lane takes its word at the next
       edge. Each bank gates the lookup enable with the ACTIVE state, so the
       builder and the clear sweep, on the other set's macros, never see it.
       In simulation the other set was built, read back word by word and
       cleared while every bank of the active set was read in each cycle,
       with no error. The reads exceed the grants by 1% at seven lanes on
       random banks and by 14% when every beat covers all eight banks, and
       the peak rises from ``LANES`` to eight macro reads a cycle.
     - none
     - None needed. The enable and address no longer wait for the lane
       limit. After the clock tree at six lanes the address path has
       49.4 ps (est.) and the enable 70.3 ps, against the 35 ps that the
       plan expected. The static IR-drop budget already takes 4 mW for every
       store macro, and the macro's view charges its energy on every clock
       edge, so power sign-off does not see the extra reads.
     - ``test=directed``, ``test=stalls``, placed and routed timing at SS
       and FF
   * - No queue of hashed beats
     - None found. The hasher output register is the youngest window
       position, and both hash stages advance only when the window shifts. A
       beat reaches the oldest position only from the next one, one beat a
       cycle, so a beat that is served while an older one still waits then
       spends a cycle at the oldest position before it leaves. Against a
       cycle model that drops served beats at once, this costs about 1% of
       the rate at six lanes and 2% at seven, and the RTL still meets the
       plan's figures (table below). A beat requests in the cycle after its
       hash, as in the plan. The release still follows the tile's last read
       in time, because it waits until the tile's last beat is done at the
       oldest position, and every other beat of the tile is older. Forced
       misses are found at the hasher input with the set's level count, which
       the hold of a tile's first beat has already made the tile's own.
     - none
     - None needed. Note that a return register beside the banks would take
       a full beat at three lanes to exactly the bound of 10 cycles.
     - ``test=workload``, ``test=latency``, ``test=directed``,
       ``test=config``
   * - Window entry in the specification
     - The specification's section Sets says that a tile's first beat enters
       the window only when its set is BUILT. In the RTL, the first beat of
       node tile 1, hashed while set 1 is BUILDING, holds the youngest window
       position as soon as its hash is registered, and only its requests
       wait for the set to become ACTIVE. The ports show no difference.
     - minor
     - Reword the section, so that the beat's requests, not its entry into
       the window, wait for the set to be BUILT and for the previous tile's
       reads to return.
     - ``test=config``
   * - Seven lanes untested
     - The RTL's default is six lanes, and neither the testbench nor
       synthesis nor the layout sets another, although the first full
       synthesis chose seven. The three-beat window exists only at seven
       lanes, so no committed run exercises it. Built at seven lanes, every
       run passes except ``test=tiles`` (3.010 cycles a point), which fails
       in the same way at three and six lanes.
     - minor
     - Set the RTL default, or the build, to the chosen lane count, so that
       the testbench, synthesis and layout all run it.
     - every testbench run at seven lanes

The figures below come from the RTL. Random beats are 20,000 beats of eight
nodes on random banks with ``ctx_ready`` high. The workload case reads lower,
because it puts 562 of its 3,072 lookups on bank 4, which alone holds it to
5.47 nodes a cycle. Latency is counted as in the specification, for a beat
with at most ``LANES`` nodes and for a beat of eight, each on distinct banks.
Reads are macro reads for each grant, on random beats and on beats that cover
all eight banks.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Window (beats)
     - Required (nodes a cycle)
     - Plan's model
     - Random beats
     - ``test=workload``
     - Latency (cycles)
     - Reads for each grant
   * - 3
     - 2
     - 2.00
     -
     - 2.996
     - 2.957
     - 7 and 9
     - 2.07 and 2.66
   * - 6
     - 2
     - 4.00
     - 4.65
     - 4.687
     - 4.439
     - 7 and 8
     - 1.04 and 1.33
   * - 7
     - 3
     - 4.67
     - 5.47
     - 5.510
     - 5.036
     - 7 and 8
     - 1.01 and 1.14

Placed timing at seven lanes was not checked. There the window has 24
requesters and the address tree a fifth level, and synthesis gives 616 ps to
the address pins against 640 ps at six lanes. No power analysis of the extra
reads was run.

Review of the routed design
===========================

A read of the repository at commit ``93a719d`` (documents, run records,
constraints, flow scripts and the layout picture) found seven points in the
routed design and its records. Each was answered by a run or a test, and
``runs/closure.rst`` holds the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Point
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The wire table was fitted to, and the correlation report compared
       against, the router's own extraction, which reads about 6% more
       capacitance on long nets than OpenRCX, the extraction that the
       requirements and the sign-off run use.
     - serious
     - Extract every routed layout with OpenROAD's extractor and the kit's
       rules, as sign-off does, refit the table to it, derive the stage
       margins again and compare against the final layout's extraction.
     - runs route-rcx and closure-1 to closure-4, ``make figures`` on the
       signed-off layout (signoff-7: 60.3% within 10%, median +1.20%,
       missed and pending)
   * - R2
     - The detailed router moved 31% of a long net's length to another layer
       than the global route planned, and half of the planned M7, so the
       estimate priced layers that the wires did not end on.
     - serious
     - The moves were located (``make layer-moves``) and follow no blockage
       of the grid. The nets on the store macros' pins are held to M6 and
       M7. The moved share fell to 24%, and M7 keeps 84% to 91% of its plan.
     - runs closure-1 and closure-2, ``make layer-moves``
   * - R3
     - The estimate model was chosen against the router's extraction.
     - moderate
     - Four estimates of the same global routes were measured against
       OpenRCX, and the router's forecast from the kit's rules, which meets
       the median bound with the most nets within 10%, was taken.
     - run closure-1
   * - R4
     - No run record gave the routed slack of the bank paths or the layers
       of their wires.
     - moderate
     - ``make paths`` reports each bank path class with its slack, routed
       length and layers, and each port group's slack.
     - ``make paths`` on the signed-off layout (signoff-7)
   * - R5
     - The clock tree stage read 69 ps under extraction, with the slot 0
       hasher launched 38 ps after its capture register.
     - moderate
     - The skew was the derate on the unshared part of the tree, and the
       stage's repair was taken back. The stage reads the estimate settings
       again after the tree, so that the repair holds.
     - runs route-rcx and closure-4, and a clock tree run of closure-4's
       placement without the change
   * - R6
     - Five mutants survived over two draws. A builder pipe that keeps
       reading the bank it read last while both queues hold work moved no
       figure, because the staging FIFO hid the slower build. The others
       were a write-changed term, a counter's bit 31, the active tile load
       and the bus reset wait count.
     - moderate
     - ``test=points`` builds four pipe tiles from a full staging FIFO, so
       the point port follows the builder. The sticky pipe takes 3.038
       cycles a point against 2.997. The write-changed term is caught by
       the crowded tiles. Bit 31 needs 2\ :sup:`31` misses, the tile load
       changes no reachable output, and the wait count only shows for a
       transfer presented in reset, so these three stay as survivors.
     - ``test=points``, both draws in ``doc/verification.rst``
   * - R7
     - The README showed the placed design and gave no port group or bank
       path slack.
     - minor
     - The README shows the routed design of signoff-6 and gives every
       figure with its run and commit.
     - README, signoff-6 and signoff-7

Review of release 1.0
=====================

A four-state and a two-state power-up check of release 1.0 (``c186fd2``)
found one fault at the register interface, fixed in release 1.1 by an ECO on
the released layout (``runs/eco.rst``). The same runs read every output from
the first edge of each reset, and the interface description (section
Resets) now gives the edge from which each is defined. The second point,
at the stream ports, is fixed in the RTL of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Point
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``hreadyout`` is ``!(data_phase && bus_reset)``, and neither has a
       reset. Powered up with the data phase open and the synchronizer
       asserting, with ``hready`` fed back, ``hreadyout`` stays low for up
       to four ``hclk`` cycles while ``hresetn`` is low, against the bus
       protocol.
     - serious
     - ``hreadyout`` is ``!(data_phase && bus_reset && hresetn)`` (RTL
       ``17506f7``), made on release 1.0's routed database by two gates
       (``flow/functional_eco.tcl``). The new path is bounded to two
       ``hclk`` periods, and the testbench asserts that the rising
       ``hresetn`` never switches it.
     - ``make four-state-bench`` (12 of 12 runs fail on 1.0, pass on 1.1),
       ``make power-up`` (6 of 16 seeds fail on 1.0, all pass on 1.1),
       ``test=bus_reset`` from zeros, the ECO runs in ``runs/eco.rst``
   * - E2
     - At power-up ``node_ready``, ``pt_ready`` and ``ctx_valid`` are
       unknown at the first three ``clk`` edges with ``rst_n`` low, because
       their registers fall only at the third. In a reset in mid-traffic the
       block takes beats at those edges and then discards them, so a source
       that is not itself in reset loses them, and a port accepts transfers
       while the logic behind it is in reset.
     - moderate
     - Each output is ANDed with the ``rst_n`` port (RTL ``0245187``), so it
       is low from power-up. After a fall of ``rst_n`` in mid-traffic the
       two-period bound puts it low at the receiver within 1,164 ps of the
       fall at the pin, by the second ``clk`` edge after the fall or the
       third after a fall more than 290 ps past an edge (point G1), and
       the release of reset is unchanged. No register but the
       synchronizer's takes raw ``rst_n``. The new paths are bounded to two
       ``clk`` periods with both port budgets counted, because one period
       missed at placement, so the first edge after a fall in mid-traffic
       can still take a beat, and the testbench asserts that the rising
       ``rst_n`` never switches them. Release 1.1
       left the RTL as it was and asked you to hold the sources off until
       edge 3.
     - ``make four-state-bench`` (12 of 12 runs fail on 1.1, pass after the
       fix), ``make power-up`` (32 of 32 runs fail on 1.1, pass after the
       fix), run record Stream ports closed in reset

Review for release 1.2
======================

The one-bank tile of the testbench's ``tiles`` run measured the builder
where a single bank sets its pace, a case that release 1.1 had judged only
with a cycle model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Point
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A Morton-ordered tile of 256 points, each of which writes both of its
       words into bank 2 for the tile's seed, started from a full staging
       FIFO, takes 4.051 cycles a point. The specification promised one
       point per three cycles for every Morton-ordered tile of at least 64
       points.
     - moderate
     - The specification keeps one point per three cycles for tiles whose
       nodes the hash spreads over the banks and bounds such a tile at
       ``4P + 16`` cycles (section Builder worst case). The RTL is not
       changed, because the tile meets that bound with 1,037 of 1,040
       cycles.
     - ``test=tiles`` (``pt_one_bank_cycles_per_point``), run builder-rate

Review for release 1.3
======================

The reset statements of the documents and constraint files were read against
the bounds that the constraints of release 1.2 put on the reset paths.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Point
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The documents said that the stream outputs are low at every ``clk``
       edge at which ``rst_n`` is low, and with both constraint files that
       no beat is taken at an edge at which ``rst_n`` has been low for a
       period. They also said that ``hreadyout`` is high from the moment
       ``hresetn`` falls. The two-period bounds give none of these. With
       ``rst_n`` falling at the launching edge, release 1.2's ``ctx_valid``
       is low at its receiver 866.6 ps later, after the next edge at
       727 ps.
     - moderate
     - The statements now give what the bounds guarantee from the fall at
       the pin, with the receiver's budget counted: 1,164 ps for the stream
       outputs, the second ``clk`` edge after the fall or the third after a
       fall more than 290 ps past an edge, and 3,000 ps for ``hreadyout``,
       the second or third ``hclk`` edge by the same rule with 1,000 ps.
       Release 1.2's figures stand beside them. No RTL, test or constraint
       command was changed.
     - The interface description (section Resets), ``make
       release-timing`` (signoff-11: +297.4 ps and +1,761.7 ps at SS). No
       test measures a reset in mid-traffic at the edge level, because
       every testbench run, gate-level ones included, runs without delays.

The power plan of release 1.3 was read before it was issued (points C1 to
C4), and again, with the clock gates on a branch, by a reviewer with no
part in it, who worked the cases below from the repository (points P1 to
P13).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Point
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gated group that the tree clocks 100 ps early would cut setup on its
       ungated fan-in, hold on its fan-out and the chains, the macro clock
       bound and every port budget.
     - serious
     - Every gated group's mean arrival is held to its clock's registers at
       SS and FF (36 ps, 15 ps for lane flops and for groups on macro
       paths), and each gate's depth gives its enable budget.
     - ``make check-gates`` on the tree stage and the final layout;
       sign-off timing
   * - C2
     - The serial workload averages a build phase and a short stream phase,
       so whole-run duties would rank every lookup group as holding.
     - serious
     - Gates are chosen on their duty while their unit works; the stream
       window is measured apart; the flops' clock-pin power comes from a
       second analysis with data held; duties come from the enables.
     - ``runs/power.rst``, ``runs/enable_duty.rst``,
       ``signoff/ogp_stream.toml``
   * - C3
     - A goal on a figure that the command does not measure, or a pending
       row under which nothing fails, would make the run fail.
     - serious
     - The goals are on ``power_mw - macro_power_mw`` and
       ``leakage_power_mw``; the stream window and SS leakage are project
       figures; mutant survivors within the bars go to the verification
       notes.
     - The sign-off runs of the release
   * - C4
     - The frozen start of 1.3 is release 1.2's layout, releases share the
       tree script, 1.1's patch applied to the root tree, and the record
       of 1.1 held no rows.
     - serious
     - ``make signoff`` builds 1.2 from ``eco/release-1.2.patch`` and signs
       off 1.3; every 1.3 change is switched by ``RELEASE``; 1.1's and
       1.0's patches apply to 1.2's copy; ``make older-releases`` compares
       all three with their SHA-256; signoff-1.1-1 recorded 1.1's rows.
     - relchain-1 to relchain-3, signoff-1.1-1
   * - P1
     - The builder and motion compensation groups write the macros. At
       36 ps from the mean plus 15 ps for the macros and 15 ps for the
       lanes, a bank write (47.5 ps setup, 14.1 ps hold, est.) could lose
       66 ps.
     - serious
     - Groups on macro paths are held within 15 ps of the macros' mean.
     - ``make check-gates``, ``make paths``
   * - P2
     - With the lanes behind the lookup gate, the nearest ungated leaf lies
       80 to 130 um from the banks, and a macro buffer copied from it comes
       late.
     - serious
     - From release 1.3 a macro buffer may hang one level up the tree, or
       be fed by a buffer of its own beside the driver of a nearer ungated
       tree net, and the option and sizes with the smaller offset on the
       clock wire model are kept, one macro at a time. The level alone was
       not enough (release-1.3-3: banks 5 to 7 up to 38.3 ps late at SS);
       with feeds judged on the router's estimate bank 3 came 16.9 ps late
       (release-1.3-4); judged on the clock model every macro lies within
       7.7 ps (release-1.3-5).
     - ``make check-clock`` (in CI) on the final layout, and
       ``flow/check_clock.py`` at the tree stage (release-1.3-3 and -4:
       missed; release-1.3-5: met)
   * - P3
     - The port budgets follow the mean of all of a clock's registers, and
       most registers are now gated.
     - serious
     - The gate check's reference is that mean.
     - ``make check-gates``; sign-off's port skew
   * - P4
     - The plan's enables for the two skid buffers held a port term
       (``node_valid``, ``ctx_ready``).
     - moderate
     - Every enable is made from registers, and the port term stays in the
       register's own load.
     - The RTL (gates-1); sign-off timing of the gating checks
   * - P5
     - ``scan_en`` reaches the gates' test enables, which the flow times
       against each gate's early clock; on the flops' tree a test enable
       hangs at any depth.
     - moderate
     - The test enables get a net of their own from one buffer on
       ``scan_en``. The first 1.3 placement showed the fault: the lookup
       gate's test enable missed by 50 ps and stalled setup repair at
       +5.2 ps; with the fix placement reached +30.3 ps.
     - The placement and tree stage reports (release-1.3-1 and -3)
   * - P6
     - In shift mode ``scan_en`` holds the gates open, and OpenSTA passes no
       edge through a gate whose test enable is 1, so the flow's shift
       reports and views lose the gated registers.
     - moderate
     - What shift mode must time is the gated registers' shift paths,
       which sign-off times; the project's shift views are judged by
       ``make check-views``.
     - ``make paths``, ``make check-views``, sign-off shift timing
   * - P7
     - Chains are stitched before the tree, so neighbours on a chain can lie
       in different groups.
     - moderate
     - The flow leaves ``scan_en`` free, so shift hold between groups is
       repaired, and the gate bounds cap the offset between groups.
     - Sign-off shift hold, ``make scan-shift``
   * - P8
     - The unit gates hold registers that release 1.2 loads at every edge,
       so internal state differs, and equivalence, whose reference is the
       gated RTL, cannot show that no output changes.
     - serious
     - A lock-step run of both releases' RTL compares every output after
       every edge of all twelve testbench runs in four states.
     - ``make compare-ports`` (gates-1: 100,755 clk edges, all equal); the
       macros' pins are not compared
   * - P9
     - The recovery stage judged timing before rerouting the resized cells'
       nets, and checked no electrical limit.
     - moderate
     - The recovered layout is extracted and held to the floors by
       ``flow/check_recovery.py``; the stage fails on any added slew,
       capacitance or fanout violation. Both checks failed downsizing in
       release-1.3-2 and -3, which is now off.
     - The recovery stage and its extraction in every 1.3 build
   * - P10
     - Release 1.2 had neither a switch nor a record of its bytes.
     - serious
     - As C4, and the recovery stage runs for release 1.3 only.
     - ``make release-1.2-checksums``, ``make older-releases``
   * - P11
     - The gate check passed a vanished gate and dropped registers whose
       clock it could not trace.
     - moderate
     - Every clock gate of the netlist must have a group, and a register
       whose clock leads to no port fails.
     - ``tests/gates_bad``
   * - P12
     - The enable budgets left out the derate and took too shallow a depth
       for the unit gates.
     - minor
     - The budget takes the 5% derate and the depth from the tree stage.
     - The gate tables of the tree stage and the final report
   * - P13
     - The power goal needed a defined figure and check.
     - minor
     - Goals in ``signoff/ogp.toml``; project figures by ``make power``.
     - The sign-off runs of the release

Review for release 1.4
======================

The plan of the 1.6 GHz grade was read twice. Points S1 to S6 were found in
the grade's draft limits and first plan, against the requirements and the
repository at release 1.3, before the work was set, and the limits and plan
were fixed. Points V1 onwards come from a reviewer with no part in the plan,
given the requirements and the plan (section 1.6 GHz grade), who worked the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Point
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The draft limits scaled the outside delays with the period (250 ps on
       the node and context buses, 310 ps on the point stream). The
       requirements give them as times, and the frame reader's extra 70 ps
       is distance. A layout signed off to the draft would miss the real
       budgets by up to 50 ps: node in -71.5 ps against -31.5 ps,
       ``pt_valid`` -70.6 against -20.6 (signoff-11's paths at 625 ps).
     - serious
     - The grade's limits keep 290 ps, 360 ps and 1.0 ns, and
       ``constraints/grade.sdc`` takes the same delays for both grades.
     - grade-baseline-1 and grade-trial-1 (every port class),
       ``make check-grade-constraints``
   * - S2
     - The first plan gave the ports 375 ps and 315 ps inside the block,
       leaving out the 25 ps uncertainty, so ``pt_valid`` looked close and
       the node input 6.5 ps short where it is 71.5 ps short.
     - serious
     - The plan gives 310 ps and 240 ps and each port's use from the runs.
     - grade-baseline-1, ``make grade-paths``
   * - S3
     - A core reset discards the beats in flight, and a deeper pipe holds
       more of them. In ``test=core_reset`` the grade can take one node beat
       more, or give one context beat fewer, before the reset than release
       1.3, both correctly, so a comparison of whole beat lists fails
       correct RTL.
     - serious
     - Compare the beats at each stream port reset segment by reset
       segment: equal in order within a segment, the shorter a prefix of
       the longer where a reset ends it, equal again after each reset, and
       seen failing on a bad copy.
     - ``make compare-beats``: release 1.3's RTL equals ``e925495`` in all
       twelve runs (27 segments a port, 28,919 beats), 18 of 18 bad traces
       as expected, and a copy that drops one context beat fails. On the
       grade's RTL (grade-verify-1, commit ``075a7dc``) every run is equal
       by segment, 28,915 beats against 28,919. In ``test=core_reset``
       segment 1 ends with two node beats and two context beats fewer than
       on ``e925495``, which the prefix rule accepts. At a reset the rule
       accepts any surplus, which the comparison prints
   * - S4
     - ``ogp_hash`` serves the node side and the builder. A stage added to
       the hasher or the builder's write path moves the builder's first
       read and writes, so its one-bank worst case becomes ``4P + 17`` or
       ``4P + 18`` against the ``4P + 16`` that the locked testbench
       holds, while the locked tile (1,037 of 1,040 cycles) would still
       pass.
     - serious
     - ``4P + 16`` and one point per three cycles are constraints of the
       plan. H2 takes the builder's two cycles back in its front end and
       leaves the read-modify-write pipes as they are; a pipe stage would
       come only after the builder pipe's model is extended and run.
     - ``test=tiles`` on the grade's RTL (grade-bench-1): the one-bank
       tile takes 1,037 cycles against 1,040, as in release 1.3. The
       specification's derivation of the bound is redone for four hash
       stages and the joined front-end stage
   * - S5
     - The core stays 493 rows of 4,934 sites, and the floorplan check
       holds the starting utilization to 62% plus or minus 1.5 points,
       about 530 um2 of cells. A 68-bit round in each of twelve hashers is
       about 300 um2 of scan flops before any upsizing.
     - serious
     - The plan carries an area budget by change (about 360 um2 against
       497 um2 from grade-trial-1's 62.1%), and a grade that does not fit
       is reported, not given a larger outline.
     - The floorplan check in CI (ci21, ci22: 63.0% at the floorplan), the
       frozen check against release 1.3 (signoff-14: 0 changes to ports,
       pins, pin order and outline)
   * - S6
     - ``make check-release-1.2-patch`` compares release 1.2's patch with
       the working tree's diff against ``3c81358``, so the grade's first
       RTL commit would refuse release 1.2's copy and stop ``make
       older-releases``, and a patch written again from the new tree would
       not apply to release 1.3's copy.
     - serious
     - ``eco/release-1.3.patch`` is checked against the release 1.3 commit,
       and release 1.2's patch becomes the fixed diff from that commit to
       ``3c81358``, applied to release 1.3's copy. Until the first RTL
       change of the grade, release 1.2's patch is written again from the
       tree, as for the constraint files of the grade.
     - ``make older-releases`` rebuilding releases 1.0 to 1.3 to their
       SHA-256 on the grade's commit (relchain-7, ``d825fc4``), and
       ``make check-release-1.3-patch`` and ``make check-release-1.2-patch``
       against their own pairs of commits
   * - V1
     - P1 as first written kept ``ready_n`` after the registered beat. The
       output queue counts a beat from its accept until its word is popped,
       and the input register delays the pop by a cycle, so a rule that
       reserves room for the beat that may just have been taken accepts
       three points in ten cycles (3.333 cycles a point against 3.0), and
       one that does not loses a staging word. The first-beat rule would
       read ``pt_data[55]`` of a beat not yet known.
     - serious
     - The admission rules move to where the point register takes a beat
       from the input register or buffer, and ``pt_ready`` follows the
       free input slots (a cycle model gave 2.996 cycles a point and no
       lost word).
     - The cycle model before the RTL (2.996 cycles a point, no lost
       word in 200 seeds). On the grade's RTL (grade-bench-1)
       ``test=points`` gives 2.996 cycles a point, and ``test=tiles`` and
       ``test=empty`` pass
   * - V2
     - P1 gave the input register and buffer no core reset. A beat offered
       across the fall of ``rst_n`` is loaded at the edges before
       ``core_reset`` rises and would be built after the reset, and the
       source sends it again, so one point is built twice and a point from
       before the reset leads the restart tile.
     - moderate
     - Both valid bits are cleared by ``core_reset``.
     - ``make point-reset``: both valid bits are 0 after every core reset
       and no point from before a reset leaves motion compensation after
       it, in 13 of 13 runs (``core_reset`` also with ``pt_valid`` held
       through the reset) and in two directed cases that stall the take
       before each reset of ``core_reset``, so that 1 beat waits in the
       buffer, or 2 in the buffer and input register, at the reset in
       mid-traffic. All held beats are dropped. A copy that keeps either
       bit fails at power-up, and from zero fails its own directed case at
       the reset in mid-traffic. No case holds a beat in the input register
       alone
   * - V3
     - The clock-offset fallback moved a picosecond from the read side to
       the address side for each picosecond of offset. With the derates it
       gains 0.95d and costs 1.05d, and release 1.3's tree allows about
       8 ps before ``make check-clock`` (bank 4 set 0 at +6.3 ps) and
       ``make check-gates`` (a builder queue group at -10.1 ps at FF) fail;
       the plan's 15 ps example fails both.
     - moderate
     - The plan states the 8 ps cap, and that a larger offset needs both
       checks' reference moved with a written reason, capped near 29 ps by
       the address pins' hold.
     - No offset was needed: grade-layout-1 met every class with the
       macros on the lane flops' arrival (``make check-clock``: within
       9.4 ps, ``make check-gates``: worst 7.9 ps). A tree trial with an
       offset was not run
   * - V4
     - The first plan left ``scan_en`` to the shift mode's sign-off, but
       ``constraints/ogp_shift.sdc`` holds ``scan_en`` at 1 there, so no run
       would time its tree to about 13,600 scan enables and 43 test enables.
     - moderate
     - The grade's flow times a second, shift-mode scene with ``scan_en``
       free at 10 ns, with setup, hold and hold repair, beside the
       functional scene that holds it at 0.
     - ``make grade-paths`` on grade-layout-1: ``scan_en`` free meets at
       1,947 ps against the 10 ns bound, with +30.3 ps of hold, and the
       shift session meets with +6,280.9 ps of setup and +9.0 ps of hold.
       ``make scan-shift`` shifts through every chain of the final netlist
       in CI
   * - V5
     - The plan said the sustained rate does not change. The reorder
       entries, taken when a beat enters the hashers, are held two cycles
       longer, and a cycle model gives 4.0% to 6.0% less (about 4.79 nodes
       a cycle against 4.67).
     - minor
     - The plan states the loss, measures it first and budgets an
       allocation at the last hash stage or ten entries.
     - ``test=workload`` on the grade's RTL (grade-bench-1): 4.845 nodes
       a cycle against 5.036 in release 1.3, 3.8% less, against 4.67.
       Only the locked testbench's own seed was run
   * - V6
     - The gates' enable budgets took a setup far below the kit's gate
       cells (45 to 95 ps at SS), so they were 25 to 55 ps high.
     - minor
     - Budgets corrected to 448 to 478 ps and 337 to 375 ps.
     - The ``clock_gating`` class of ``make grade-paths`` on
       grade-layout-1: +20.3 ps at SS
   * - V7
     - The area table counted one front-end row fewer for H2 where the
       joined stages remove two, and 80 flops for A1 where it needs 92.
     - minor
     - Rows corrected: about 295 um2 in all, 62.95% at the floorplan.
     - ``make check-floorplan`` on the grade's synthesis (grade-layout-1
       and CI run ci21): 63.0% at the floorplan, within 62% plus or minus
       1.5 points
   * - V8
     - At three lanes a full beat needs three grant cycles and leaves at
       edge 11 with the four hash stages.
     - minor
     - The grade is built and judged at seven lanes only, where a full
       beat leaves at edge 10.
     - ``test=latency`` on the grade's RTL (grade-bench-1): 10 cycles at
       seven lanes. Three lanes were not run
   * - V9
     - R1 assumed 74 ps from the ``rst_n`` pin to the synchronizer, but
       with the outside delay counted from the tree's mean arrival about
       43 ps remain, so the placed path would have about +3 ps, not +30.
     - minor
     - The plan gives 43 ps and a thin margin that follows the tree's mean
       arrival.
     - The ``reset_in`` class of ``make grade-paths`` on grade-layout-1:
       +23.1 ps at SS, the first stage 2.3 um from the pin
   * - V10
     - H2's fallback of a builder pipe stage would make the bound ``4P +
       17``, which the plan did not reconcile with ``4P + 16``.
     - minor
     - The plan states that no stage can be added there, so a missed
       joined stage is reported as a miss of the builder's bound.
     - The one-bank tile of ``test=tiles`` (grade-bench-1): 1,037
       cycles against 1,040
   * - V11
     - The set-ownership model reads the seed once, at hashing, so it does
       not cover H1's key selection by tile parity in later stages.
     - minor
     - The model checks the seed where a beat leaves the hashers, and
       ``make model`` also runs it with four hash stages.
     - ``make model`` on release 1.5's model, with both sets active:
       ``set_ownership`` and its four-stage run pass (14,586,824 and
       34,531,784 states). The check at the hashers' exit has not been seen
       failing on its own, because an invariant that every hashed or window
       beat's set still holds its tile now fails first
   * - V12
     - The run record lacked figures that the plan quoted (hold of the
       address and builder write pins, the read path's slack) and held a
       placeholder for the second run of grade-trial-1.
     - minor
     - The record gives them.
     - Run record Speed grade
