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
     - ``make model``, ``test=reference_first``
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
     - ``test=buckets``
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
     - ``test=points``, with many short tiles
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
