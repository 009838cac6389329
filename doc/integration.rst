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
     - 1.375 GHz (727 ps), twice the LPDDR5-5500 command clock
     - 100 MHz
     - the core and the three streams
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - the AHB-Lite slave and its registers

The two clocks are asynchronous. Every crossing between them is a four-phase
request and acknowledge through two-stage synchronizers inside the block, so
you need no relation between their phases or frequencies. The three streams
are timed on ``clk`` and the bus on ``hclk``, and you must supply each port
on its own clock.

Resets
======

``rst_n`` resets the core and ``hresetn`` the register interface. Both are
active low and asynchronous at the port. Each enters only a two-stage reset
synchronizer of its own clock, which samples it as data, so both clocks must
run while their resets are asserted. Hold each reset asserted for at least
four cycles of its own clock. The register-interface reset reaches its logic
two to three cycles of ``hclk`` after ``hresetn`` changes. The core reset is
registered once more after its synchronizer, so it reaches the core three to
four cycles of ``clk`` after ``rst_n`` changes, in both directions.
``pt_ready``, ``node_ready`` and ``ctx_valid`` fall at the edge at which the
core enters reset and can rise from the edge at which it leaves it.

After a core reset both sets of the store are cleared, which takes 256
cycles of ``clk``. ``pt_ready`` stays low until a configuration entry has
arrived, and node beats can be offered at once, because they wait in the
block for their point tile.

Core reset alone
----------------

A core reset empties the core, as listed in the interface description
(section Resets). It discards every beat in flight, including beats accepted
in the three or four cycles between ``rst_n`` falling and the core reset,
and it can withdraw a context beat that was being offered. The
register interface keeps its values, cancels a push still in its crossing
and sets core reset seen in ``STATUS``.

The streams carry no tile number, so the two sources must restart together:

#. Assert ``rst_n`` with ``clk`` running.
#. Restart both the frame reader and the geometry coder at the first beat of
   the same tile, and resend every beat of that tile, including those
   accepted just before the reset. Both sides count tiles from 0 again.
#. Clear core reset seen, then push the configuration of the restart tile
   and of the tile after it.

Register-interface reset alone
------------------------------

A register-interface reset returns every register to its reset value. The
core keeps its configuration queue and counters and goes on processing
tiles. ``hreadyout`` is high while ``hresetn`` is low, and a transfer that
arrives while the synchronized reset is still asserted is held with wait
states and then completed, so the first access after the reset is never lost.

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
set.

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

The core is about 276 um by 138 um, long side north, with its exact outline
in the abstract. The 18 macros stand in one row along the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Order
   * - north
     - point stream, node in, context out (848 pins)
     - M5 and M7, alternating
     - west to east by bus, then by bit, then by slot
   * - west
     - AHB-Lite, clocks and resets, scan
     - M4 and M6, alternating
     - north to south: the AHB-Lite ports, then ``hresetn``, ``hclk``,
       ``clk`` and ``rst_n`` at the middle of the edge, then ``scan_en`` and
       each chain's input beside its output

On the north edge the point stream comes first, with ``pt_data`` bit 0 to 55,
then ``pt_valid`` and ``pt_ready``. Node in follows, with bit 0 of slots 0 to
7, then bit 1 of slots 0 to 7 and so on up to bit 39, then the mask as bit 40
of each slot, then ``node_valid``, ``node_ready`` and ``node_last``. Context
out is ordered the same way with 56 bits a slot and the mask as bit 56, then
``ctx_valid``, ``ctx_ready`` and ``ctx_last``. This matches the geometry
coder's pin order, so the buses abut without crossing.

Signals inside the block use M1 to M7. Power uses straps on M8 (horizontal)
and M9 (vertical), which you connect from the chip's grid. The block is
designed for a static IR drop within 2% on each rail, taking 4 mW for each 256x64
macro and 2 mW for each 128x64 macro. This is the block's own share, so the
chip's grid must keep its own drop at the block's straps within the share
the chip leaves it.

The scan chains shift at 100 MHz with ``scan_en`` high. Chains 0 to 14 are
on ``clk`` and chain 15 on ``hclk``, so drive both clocks in shift. Hold
``scan_en`` at 0 in functional use.

Hand-off views
==============

``make views`` builds every view from the signed-off layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``build/layout/final.gds``
     - the SRAM macros are black boxes drawn as their pins, and you merge
       their layouts at chip level
   * - abstract
     - ``build/views/ogp.lef``
     - outline, pins and the layers the block occupies
   * - timing
     - ``build/views/ogp_ss.lib``, ``ogp_tt.lib``, ``ogp_ff.lib``
     - one Liberty view a corner
   * - netlist
     - ``build/views/ogp.v``
     - without fill cells
   * - parasitics
     - ``build/views/ogp.spef``
     - extracted from the final layout
   * - constraints
     - ``build/views/ogp.sdc``
     - functional mode, with the port budgets above

The SRAM macros have a typical timing view only, which the block derates by
10%. Liberty figures of paths through a macro are therefore estimates.
