======================
Alpamayo-OGP interface
======================

Alpamayo-OGP takes current-frame node descriptors and reference points on two
valid/ready streams on ``clk`` and returns one context beat for every node
beat on a third. Software configures it through an AHB-Lite slave on
``hclk``. The three streams sit on the north edge, next to the geometry
coder, and the register interface, clocks, resets and scan sit on the west
edge. The functions behind the ports are given in the specification, and the
integration notes cover the clocks, resets and physical interface at chip
level.

Ports
=====

External delay is the part of the clock period used outside the block, for
input and output alike, in the functional mode. In the scan shift mode both
clocks run at 100 MHz and every port has 3 ns outside.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - External delay
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
     - west
     - none
     - core clock, 1.375 GHz (727 ps)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - none
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - clock
     - west
     - none
     - register interface clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - west
     - none
     - register interface reset, active low, also the reset of every
       master on the bus
   * - ``node_valid``
     - in
     - 1
     - ``clk``
     - north
     - 290 ps
     - a node beat is offered
   * - ``node_ready``
     - out
     - 1
     - ``clk``
     - north
     - 290 ps
     - the block takes a node beat
   * - ``node_data``
     - in
     - 320
     - ``clk``
     - north
     - 290 ps
     - eight node descriptors of 40 bits
   * - ``node_mask``
     - in
     - 8
     - ``clk``
     - north
     - 290 ps
     - bit ``s`` marks descriptor ``s`` valid
   * - ``node_last``
     - in
     - 1
     - ``clk``
     - north
     - 290 ps
     - last beat of a node tile
   * - ``ctx_valid``
     - out
     - 1
     - ``clk``
     - north
     - 290 ps
     - a context beat is offered
   * - ``ctx_ready``
     - in
     - 1
     - ``clk``
     - north
     - 290 ps
     - the geometry coder takes a context beat
   * - ``ctx_data``
     - out
     - 448
     - ``clk``
     - north
     - 290 ps
     - eight context words of 56 bits
   * - ``ctx_mask``
     - out
     - 8
     - ``clk``
     - north
     - 290 ps
     - ``node_mask`` of the node beat
   * - ``ctx_last``
     - out
     - 1
     - ``clk``
     - north
     - 290 ps
     - ``node_last`` of the node beat
   * - ``pt_valid``
     - in
     - 1
     - ``clk``
     - north
     - 360 ps
     - a point beat is offered
   * - ``pt_ready``
     - out
     - 1
     - ``clk``
     - north
     - 360 ps
     - the block takes a point beat
   * - ``pt_data``
     - in
     - 56
     - ``clk``
     - north
     - 360 ps
     - one reference point with its flags
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - west
     - 1.0 ns
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - west
     - 1.0 ns
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - west
     - 1.0 ns
     - transfer type, NONSEQ or SEQ starts a transfer
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - west
     - 1.0 ns
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - west
     - 1.0 ns
     - transfer size
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - west
     - 1.0 ns
     - burst type
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - west
     - 1.0 ns
     - protection control
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - 1.0 ns
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - west
     - 1.0 ns
     - the previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - 1.0 ns
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - west
     - 1.0 ns
     - low for a wait state
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - west
     - 1.0 ns
     - transfer response
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``hclk``
     - west
     - 290 ps
     - shift the scan chains when high, held at 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk`` for chains 0 to 14, ``hclk`` for chain 15
     - west
     - 290 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk`` for chains 0 to 14, ``hclk`` for chain 15
     - west
     - 290 ps
     - scan chain outputs

Bus layouts
===========

Slot ``s`` of a node beat is ``node_data[40*s+39:40*s]`` and of a context
beat ``ctx_data[56*s+55:56*s]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - node descriptor ``morton``
     - 29:0
     - node key, right-aligned, three bits a level, ``{z, y, x}`` from the top of each group
   * - node descriptor ``level``
     - 33:30
     - level of the node, 0 (root) to 9
   * - node descriptor ``neighbors``
     - 39:34
     - occupancy of the face neighbors in the current frame, ``-x``, ``+x``, ``-y``, ``+y``, ``-z``, ``+z`` from bit 34
   * - context word, child ``c``
     - ``7*c+6:7*c``
     - ``{predicted, context[5:0]}``
   * - context field
     - 5, 4, 3:2, 1:0
     - reference hit ``h``, reference bit ``r[c]``, occupied siblings, occupied neighbors
   * - point ``x``, ``y``, ``z``
     - 17:0, 35:18, 53:36
     - coordinates, 18-bit signed integers
   * - point valid
     - 54
     - the beat carries a point
   * - point last
     - 55
     - last beat of a point tile

A slot whose mask bit is clear gives a context word of zero. A point beat
with bit 54 low carries no point but still counts for tile boundaries, so an
empty point tile is a single beat with bit 54 low and bit 55 high.

Handshakes
==========

The three streams follow the same rules.

* A beat is transferred at a rising edge of ``clk`` at which valid and ready
  are both high.
* A source that raises valid holds valid, data, mask and last unchanged until
  the beat is transferred. The block does the same on the context stream,
  except that a core reset can withdraw a context beat.
* A source must not wait for ready before it raises valid. The block's ready
  outputs never depend on the valid input in the same cycle, and
  ``ctx_valid`` never depends on ``ctx_ready``.
* ``node_ready``, ``pt_ready`` and ``ctx_valid`` are driven straight from
  registers, so they change only at rising edges of ``clk``.
* ``pt_ready`` is low at the first beat of a point tile while the
  configuration queue is empty or the builder's tile queue is full. Up to
  two point beats wait ahead of motion compensation, so two beats can be
  transferred in consecutive cycles, but beyond those the block takes at
  most one point beat every three cycles.
* Node tiles and point tiles are numbered separately from 0 after a core
  reset, and node tile ``t`` is looked up in the store built from point tile
  ``t``. No context beat of node tile ``t`` is offered before point tile
  ``t`` has been built, whether or not its node beat has a lookup.
* A node beat with an empty mask passes through like any other beat, and
  every node beat gives exactly one context beat, in order.

The AHB-Lite slave takes each transfer in the usual address and data phases,
as described under Registers. Masters must drive IDLE transfers while
``hresetn`` is low, as AHB-Lite requires.

Registers
=========

The register interface is an AHB-Lite slave on ``hclk``. Every access is
taken as a 32-bit access to the word at ``haddr[11:2]``, whatever ``hsize``,
``hburst`` and ``hprot`` say. ``hresp`` is always OKAY. Outside reset the
slave inserts no wait state. An address not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F475001
     - identification
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0, then core reset seen as below
     - [1:0] free configuration entries (0 to 2); [2] push busy, 1 from an accepted push until its crossing ends; [3] snapshot busy, 1 from an accepted snapshot until the copy is visible; [8] core reset seen (sticky, W1C), set by every core reset, power-up included, once the register interface is out of reset, and cleared by a later register-interface reset; [9] push rejected (sticky, W1C)
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - [0] push; [1] snapshot; reads 0
   * - 0x00C
     - ``PARAMS``
     - RO
     - build constants
     - [3:0] ``LANES``; [11:8] builder pipes
   * - 0x010 to 0x030
     - ``ROT0`` to ``ROT8``
     - RW
     - 0x10000 for ``ROT0``, ``ROT4``, ``ROT8``; else 0
     - [17:0] rotation coefficient, 16 fraction bits
   * - 0x034 to 0x03C
     - ``TX``, ``TY``, ``TZ``
     - RW
     - 0
     - [23:0] translation, 4 fraction bits
   * - 0x040 to 0x048
     - ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z``
     - RW
     - 0
     - [19:0] tile origin
   * - 0x04C
     - ``QUANT``
     - RW
     - 0x00000A00
     - [4:0] shift; [11:8] level count
   * - 0x050
     - ``SEED``
     - RW
     - 0
     - [31:0] hash seed
   * - 0x080 to 0x094
     - ``MISSES``, ``OVERFLOWS``, ``DROPPED``, ``NODES``, ``POINTS``, ``TILES``
     - RO
     - 0
     - snapshot of the core's counters

Reads of RW registers return the stored bits with zeros above. A write to
``STATUS`` clears the sticky bits written with 1. A read returns the registers
as the transfer before it left them, so a read right after a write, or after
a ``COMMAND`` write that sets a sticky bit, sees the change.

Push
----

Writing ``COMMAND`` bit 0 copies ``ROT0`` to ``SEED`` into a holding register
and sends it to the configuration queue of the core through a four-phase
crossing. ``STATUS`` free entries reads 0 from the write until the crossing has
ended and the count returned from the core includes the new entry. A push
written while free entries reads 0 is ignored and sets push rejected.

Snapshot
--------

Writing ``COMMAND`` bit 1 copies all six counters, in one core cycle, into the
snapshot registers through a four-phase crossing. Snapshot busy reads 1 until
the copy is visible. A snapshot written while busy is ignored.

Configuration entry
-------------------

``cfg_data[334:0]`` is, from bit 0 up: ``ROT0`` to ``ROT8`` (18 bits each),
``TX``, ``TY``, ``TZ`` (24 bits each), ``ORIGIN_X``, ``ORIGIN_Y``,
``ORIGIN_Z`` (20 bits each), shift (5 bits), level count (4 bits), seed
(32 bits).

Resets
======

A core reset (``rst_n``) alone clears the tile pipeline, the staging FIFO,
the configuration queue, both set states, the reorder buffer and the
counters, and discards every beat in flight, including those accepted just
before ``rst_n`` fell. Store contents are not reset, because both sets are
cleared before first use. The register interface keeps its values. The core
then signals the reset to the register interface, which cancels a pending
push and sets core reset seen. Until that cancellation has been acknowledged
the core ignores push requests and ``STATUS`` shows no free entries.

``pt_ready``, ``node_ready`` and ``ctx_valid`` come straight from their port
registers, and ``rst_n`` reaches those registers only through its two-stage
synchronizer and the retimed core reset. No path runs from ``rst_n`` to an
output. The port registers fall at the third ``clk`` edge that samples
``rst_n`` low. That is edge 3 after the fall, or edge 4 if edge 1 samples
``rst_n`` as it falls and the first synchronizer stage resolves high. A beat
can still change hands at that edge and at the edges before it. The logic
behind the port takes it while not yet in reset, and the core reset
discards it as it discards every other beat in flight. From the next edge
until the core leaves reset the outputs are low and no beat changes hands.

The release is the first edge that samples ``rst_n`` high. The outputs stay
low at it and at the two edges after it, and the first beat can change hands
at the third edge after the release. The shortest ``rst_n`` pulse is low at
three rising edges of ``clk``, which a pulse of four ``clk`` cycles gives at
any phase.

At power-up the port registers, and with them the three outputs, are unknown
until the third ``clk`` edge with ``rst_n`` low. Until three ``clk`` edges
have passed with ``rst_n`` low, the frame reader and the geometry coder must
therefore neither give nor take a beat. They hold ``node_valid`` and
``pt_valid`` low and treat ``ctx_valid`` as low. A reset in mid-traffic
needs no such rule.

A register-interface reset (``hresetn``) alone returns the registers to their
reset values while the core keeps its configuration queue and counters.
``hresetn`` must be the reset of every master on the bus as well. It can be
asserted at any time and is released on an ``hclk`` edge, as AHB-Lite does.
``hreadyout`` is high from time zero at power-up. When ``hresetn`` falls
later, ``hreadyout`` is high at every ``hclk`` edge that comes 3,000 ps or
more after the fall at the pin, and it stays high while ``hresetn`` is low. A
transfer whose address phase arrives while the synchronized ``hresetn`` is
still asserted is held with wait states until it ends and is then completed
normally. After its reset a requester waits for the acknowledge to be low
before raising a new request. For seven ``hclk`` cycles after the synchronized
reset ends, no request is raised and ``STATUS`` shows no free entries, because
a request cut by the reset can still be taken by the core and its acknowledge
and queue count take that long to return. This holds while ``clk`` runs at
least as fast as ``hclk``, as it does in both modes. Holding registers are not
cleared by their own domain's reset, so a transfer cut by either reset is
never torn.

The ``hresetn`` port reaches ``hreadyout`` through two gates, which hold it
high while ``hresetn`` is low, whatever the registers behind it hold. The
constraints bound that path by two ``hclk`` periods with both port budgets
counted. Two periods of 2,000 ps less the 1,000 ps input delay of ``hresetn``
give 3,000 ps from the fall at the pin to a high ``hreadyout`` at the master,
with the master's 1,000 ps counted. That is ``hclk`` edge 2 after the fall if
``hresetn`` falls no later than 1,000 ps after an edge, and edge 3 otherwise.
Outside a reset ``hreadyout`` is already high, because only a transfer held by
the synchronized reset drives it low, so the bound matters where ``hresetn``
falls again while such a transfer waits.

The gates switch ``hreadyout`` between ``hclk`` edges only while ``hresetn``
is low, when every master on the bus is in reset too, or at the release if a
transfer addressed during the reset is waiting. A master that shares the bus
reset drives IDLE while ``hresetn`` is low, so it addresses no transfer
during the reset. The path therefore reaches no master that is out of reset,
as long as every master on the bus is reset by ``hresetn``.

The table gives the edge from which each output is defined once a reset
asserts. Edges are rising edges of the output's own clock, counted from the
assertion of the reset port, and power-up is a reset that asserts at time zero
with every register unknown. The other reset leaves an output as it is.

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - Defined from
     - Value in reset
   * - ``hreadyout``
     - ``hresetn``, power-up included
     - time zero at power-up, otherwise ``hclk`` edge 2, or edge 3 if
       ``hresetn`` falls more than 1,000 ps after an edge
     - high while ``hresetn`` is low
   * - ``hresp``
     - any
     - always
     - OKAY
   * - ``hrdata``
     - ``hresetn``
     - ``hclk`` edge 1 (unknown before it at power-up)
     - valid only in a read data phase
   * - ``node_ready``, ``pt_ready``, ``ctx_valid``
     - ``rst_n``, power-up included
     - the third ``clk`` edge that samples ``rst_n`` low, edge 3 or 4
       (unknown before it at power-up)
     - low while ``rst_n`` is low and until the core leaves reset
   * - ``ctx_mask``, ``ctx_last``
     - ``rst_n``
     - ``clk`` edge 4 (unknown before it at power-up)
     - valid only with ``ctx_valid``
   * - ``ctx_data``
     - ``rst_n``
     - the first context beat
     - valid only with ``ctx_valid``
   * - ``scan_out``
     - any
     - not defined outside shift
     - the chains' last flops

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - two window nodes of one bank in one cycle, of one set or of both
     - a store bank
     - The node of the older beat wins, and within one beat the lower slot
       wins. The loser stays in the window and asks again in the next cycle,
       and no lane waits for it.
   * - more than ``LANES`` banks won in one cycle
     - the lanes
     - The ``LANES`` oldest winners get a lane. The others stay in the window.
   * - a builder read and an older builder write to the same word, still in
       flight
     - a store word
     - The read takes the forwarded word, so it sees the write.
   * - a builder read and a builder write to the same bank in one cycle
     - a store macro
     - The read waits one cycle.
   * - the first builder read of a point tile and the writes of the tile
       before it
     - the builder pipes
     - The read waits until every write of the tile before has landed.
   * - two builder pipes
     - a store bank
     - They never meet, because each pipe owns a fixed group of banks.
   * - lookups, the builder and the clear sweep
     - one set of the store
     - They never meet. A set is read by lookups only while ACTIVE, written by
       the builder only while BUILDING and written by the clear sweep only
       while CLEARING.
   * - a node tile and a point tile of the same number
     - one set of the store
     - The node tile's beats read the set, and its context beats leave, only
       once the point tile's set is BUILT and the node tile before it has
       been activated. The node tile does not wait for the reads of the tile
       before it. The point tile waits until the set is EMPTY. Otherwise the
       order of the two streams is free.
   * - a push and the first beat of a point tile
     - the configuration queue
     - The tile takes the oldest queued entry. A push whose crossing has not
       ended when the tile's first beat arrives is not seen by that tile.
       ``pt_ready`` stays low at the first beat until an entry exists.
   * - a push while free entries reads 0
     - the configuration queue
     - The push is ignored and sets push rejected. Free entries reads 0 from
       a push until its crossing has ended, so a second push written before
       then is rejected too.
   * - a push and a core reset
     - the configuration queue
     - A push still in its crossing is cancelled, and the queue is empty
       after the reset. Core reset seen is set.
   * - a push and a register-interface reset
     - the configuration queue
     - The entry reaches the queue whole or not at all. Free entries reads 0
       for a few cycles after the reset, then shows which happened.
   * - a snapshot and a core reset
     - the counters
     - The copy is taken wholly before or wholly after the reset. Counters
       copied after the reset start from 0.
   * - a snapshot and a register-interface reset
     - the snapshot registers
     - The snapshot is cancelled. The six counter registers read 0 and
       snapshot busy reads 0 after the reset, and the core's counters are
       unchanged. Write ``COMMAND`` bit 1 again for a new copy.
   * - a snapshot while snapshot busy reads 1
     - the snapshot registers
     - The second snapshot is ignored.
   * - a counted event and the copy in one core cycle
     - the counters
     - The event is in the next snapshot, not this one.
   * - a read of a counter register and the end of a snapshot
     - the snapshot registers
     - The order is free for that read. Read the counters after snapshot
       busy reads 0 to get one consistent copy.
   * - two writes to one register
     - a register
     - The later transfer wins. A push copies every value written by a
       transfer before the push's ``COMMAND`` write and none after it.
   * - a write to ``COMMAND`` with bits 0 and 1 set
     - ``COMMAND``
     - A push and a snapshot both start, each as if written alone, so either
       can be ignored by its own rule.
   * - a write clearing a sticky ``STATUS`` bit and a new event for it in one
       cycle
     - ``STATUS``
     - The event wins and the bit stays set.
