==============================
Alpamayo-OGP specification
==============================

Alpamayo-OGP predicts the child occupancy of every current-frame octree node
from a motion-compensated reference frame. Reference points arrive on the
point stream, are rotated and translated, staged, and inserted into a hashed
octree held in one set of the store. Current-frame node descriptors arrive
eight per beat, are hashed, win their banks, are looked up in the other set,
and leave as eight context words per beat, in the order they came.

The block is one flat level named ``ogp`` (top module ``ogp``) in ASAP7.
Every other module is named ``ogp_<unit>``. This page is the functional
specification. Ports and registers are tabled in the interface description
(``doc/interface.rst``), and reset and restart rules for the integrator are in
the integration notes (``doc/integration.rst``).

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 7 (accepted 3 to 7)
     - lookup lanes, the sizing parameter
   * - store
     - 2 sets x 8 banks x 256 words x 64 bits
     - 16 macros ``fakeram_256x64``
   * - staging FIFO
     - 256 words x 64 bits
     - 2 macros ``fakeram7_128x64`` (even and odd entries)
   * - configuration queue
     - 2 entries
     - one entry per point tile
   * - tile queue
     - 4 entries
     - builder part of the configuration of tiles in staging

Number formats
==============

All signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - point coordinate (input)
     - 18-bit signed integer
   * - rotation coefficient ``R[i][j]``
     - 18-bit signed, 16 fraction bits
   * - translation ``T[i]``
     - 24-bit signed, 4 fraction bits
   * - transformed coordinate
     - 20-bit signed integer, saturated
   * - tile origin ``O[i]``
     - 20-bit signed integer
   * - quantization shift ``S``
     - 5-bit unsigned, 0 to 31
   * - level count ``N``
     - 4-bit field; 0 acts as 1 and 11 to 15 act as 10
   * - hash seed
     - 32 bits

Motion compensation
===================

For each point beat with ``pt_data[54]`` set, with ``p = (x, y, z)``:

.. code-block:: text

   acc[i] = R[i][0]*x + R[i][1]*y + R[i][2]*z + (T[i] << 12)     (exact)
   c[i]   = (acc[i] + 2**15) >> 16                               (arithmetic shift)
   c[i]   saturated to [-2**19, 2**19 - 1]; sat = 1 if any axis saturated

``R[i][j]`` is register ``ROT{3*i+j}``, so ``ROT0`` to ``ROT2`` give the new x.
The unit has three 18x18 multipliers and forms one coordinate per cycle, so
it takes one beat every three cycles.

A staging word is ``{first, last, valid, sat, z[19:0], y[19:0], x[19:0]}``
(bit 63 down to bit 0). ``first`` marks the first beat of a tile, ``last`` and
``valid`` copy ``pt_data[55]`` and ``pt_data[54]``. A beat with ``valid`` low
carries no point but still marks tile boundaries, so an empty tile is a single
beat with ``valid`` low and ``last`` high.

Tiles and configuration
=======================

The first beat after a core reset, and the beat after every beat with
``pt_data[55]`` set, is the first beat of a point tile. Motion compensation
pops one configuration entry as it takes each first beat (section Point
stream). The motion parameters of the entry apply to every beat of that tile.
Its builder part (origin, shift, level count, seed) enters the tile queue and
travels with the tile.

Point stream
============

Point beats enter an input register beside the north pins. ``pt_ready`` is
driven from a register, and a beat is transferred at every edge at which
``pt_valid`` and ``pt_ready`` are both high. A one-beat buffer behind the
input register holds a beat that motion compensation has not taken when the
next one arrives, so at most two beats wait outside the point register. The
point register takes the older of them, the buffer's before the input
register's, and works on it for three cycles, one row of the rotation each.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Loaded
     - Cleared by ``core_reset``
   * - input register
     - ``pt_data``, valid, first
     - data and first flag at every edge with ``pt_ready`` high, valid at a
       transfer
     - valid
   * - buffer
     - ``pt_data``, valid, first
     - from the input register when its beat is not taken and the buffer is
       empty or being taken
     - valid
   * - ``pt_ready`` (held inverted)
     - 1 bit
     - every edge
     - set low, by the port reset too
   * - point register
     - ``pt_data[53:0]``, first, last, valid
     - when it takes a beat
     - busy

The point register takes the oldest waiting beat at an edge at which all of
these hold:

* it is idle or working on its third row,
* fewer than three beats lie between a take and the three-word output queue,
  counted from the take until their staging word leaves the queue, so that
  the pipeline never stalls, and
* for a first beat, the configuration queue holds an entry, ``tile_ready`` is
  high and no tile word waits for the builder.

A first beat pops its entry at the take, and the points counter counts a
beat at its take. ``pt_ready`` for the next cycle follows these rules:

* It is low while the buffer will hold a beat after the edge, so that the
  buffer has room for a beat transferred in the cycle before ``pt_ready``
  falls.
* Without a transfer at the edge, it is high if the next beat is not a first
  beat, or if a first beat could be admitted: an entry remains after the
  edge, ``tile_ready`` is high, no tile word waits, no entry is popped at the
  edge and no first beat is waiting.
* After a transfer, it is high only if the transferred beat was not a first
  beat and a first beat could be admitted, because the transferred beat's
  ``pt_data[55]`` is not yet registered. While the next tile has no entry,
  ``pt_ready`` therefore falls for a cycle after every transfer.

Only one first beat waits at a time, because ``tile_ready`` shows room for
one tile word. ``pt_ready`` is low at a first beat while the configuration
queue is empty or the tile queue is full, and a first beat that has been
transferred is taken without waiting for a push. With a steady source and
room downstream, the point register takes one beat every three cycles, and
two beats can be transferred in consecutive cycles while the buffer fills.

``pt_valid`` only sets the input register's valid bit and selects one of two
ready values computed from registers, and ``pt_data`` reaches the input
register through its load multiplexer alone. The clock gate of the active
configuration register is enabled by a take of a first beat. The port's
paths are therefore a few cells deep, within the 240 ps that the 1.6 GHz
grade leaves inside the block.

A core reset clears both valid bits. A beat transferred at an edge with
``rst_n`` low, or waiting when ``rst_n`` falls, is discarded like the beats
already in the pipeline and is never built after the reset, and the source
sends it again.

Cycle model
-----------

The admission rules were checked in a cycle model (``model/point_admission.py``)
before the RTL was written. You run it with ``make model``, and
``make model-literal`` runs the two rejected rules below and passes only when
the model refuses both. The model clocks the port, the slots, the point
register, the four pipeline stages, the output queue, the configuration queue
and the builder's tile queue cycle by cycle. It fails when a beat is
overwritten in a slot or the point register, a staging word meets a full
output queue, the staging words leave out of order or with a wrong first
flag, a first beat is transferred or taken with no entry or tile-queue room,
or a steady stream of three 256-point tiles takes more than three cycles a
point. It also runs a full tile queue, which must stop the stream at the
first beat of the fifth tile, and 200 seeds each of random short and empty
tiles with source gaps, staging stalls and late pushes, and of long tiles
with the staging side not ready half the time.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles a point, point register
     - Cycles a point, port
     - Result
   * - release 1.3, admission at the port
     - 2.996
     - 2.996
     - passes
   * - input register and buffer, admission at the take
     - 2.996
     - 2.992
     - passes
   * - release 1.3's rule run from the registered beat, output queue counted
       from the transfer
     - 3.328
     - 3.328
     - refused, three points in ten cycles, and a tile started with no entry
   * - the same, output queue counted from the take
     - 3.246
     - 3.246
     - refused, a staging word lost at the full output queue, and a tile
       started with no entry

The port reads 2.992 with the buffer because the first two beats are taken
ahead of the point register. Both rejected rules decide the first-beat rule
from a beat whose ``pt_data[55]`` is not yet known, so a second beat can start
a tile for which no entry was counted. The model leaves out resets, the
configuration crossing, and the staging FIFO and builder beyond
``stage_ready`` and ``tile_ready``.

Quantization and Morton code
============================

For an inserted point of a tile with origin ``O``, shift ``S`` and level count
``N``:

.. code-block:: text

   q[i] = (c[i] - O[i]) >> S          (21-bit signed difference, arithmetic shift)
   inside = 0 <= q[i] < 2**N for each axis
   M = interleave(q): M[3b+2] = q[2][b], M[3b+1] = q[1][b], M[3b] = q[0][b], b = 0 .. N-1

A point with ``sat`` set, or not inside, is dropped and counted in the
dropped-points counter. ``M`` has ``3N`` bits.

The node at level ``l`` (0 = root, up to ``N-1``) on the point's path has the
key ``{l[3:0], M >> 3*(N-l)}`` (34 bits, morton field right-aligned in 30 bits),
and the point sets child bit ``c = (M >> 3*(N-1-l)) & 7`` in it. A child index
is ``{z, y, x}``, with x in bit 0.

Hash
====

The hash is a four-round Feistel network over the 34-bit key, so it is a
bijection for every seed. All arithmetic is on 17-bit values, modulo ``2**17``.

.. code-block:: text

   rotl(v, n)  = ((v << n) | (v >> (17 - n))) mod 2**17
   F(v, k)     = rotl(((v ^ k) + rotl(v, 6)) mod 2**17, 3)
   k0 = seed[16:0]              k1 = seed[31:15]
   k2 = seed[16:0] ^ 0x0B5A3    k3 = seed[31:15] ^ 0x1C6E5
   L = key[33:17], R = key[16:0]
   for i in 0 .. 3:  L, R = R, L ^ F(R, k_i)
   hash = {L, R}

``hash[2:0]`` selects the bank, ``hash[10:3]`` the word and ``hash[33:11]`` is
the 23-bit tag. Because the hash is a bijection, a tag match is exact. The node
side and the builder instantiate the same hash module (``ogp_hash``), which
registers after every round, so the hash of a key is ready four enabled cycles
after the key. Each stage takes its round key from the seed of the beat's set,
selected by the tile parity that travels with the beat. A set's seed changes
only when the builder starts a tile in it, which needs the set EMPTY, so no
beat in the stages sees the change.

Store word
==========

Each store word is a two-way bucket. Way 0 is bits 31:0 and way 1 bits 63:32,
each ``{valid, tag[22:0], occupancy[7:0]}`` with ``valid`` in the top bit. A
cleared word is all zero.

Builder
=======

The builder keeps the previous inserted point's code ``P`` and a flag that it
is valid. The flag is cleared at a tile's first beat and by a core reset, and
is not changed by a dropped point or a beat with ``valid`` low.

For an inserted point with code ``M``:

* With no valid previous path, ``d = 1``.
* Otherwise ``d`` is the smallest ``l`` in 1 .. ``N`` for which
  ``M >> 3*(N-l)`` differs from ``P >> 3*(N-l)``. If ``M`` equals ``P``, the
  point issues nothing.
* The point issues one read-modify-write for each level from ``d-1`` down to
  ``N-1`` (coarse to fine), and ``P`` becomes ``M``.

A read-modify-write of node key ``k`` with child bit ``c`` reads word
``hash[10:3]`` of bank ``hash[2:0]`` and, with ``t = hash[33:11]``:

#. if way 0 is valid with tag ``t``, sets bit ``c`` of its occupancy;
#. else if way 1 is valid with tag ``t``, sets bit ``c`` of its occupancy;
#. else if way 0 is not valid, writes way 0 as ``{1, t, 1 << c}``;
#. else if way 1 is not valid, writes way 1 as ``{1, t, 1 << c}``;
#. else the bucket is full: nothing is written, and the build-overflow counter
   counts one.

The result in the store is exactly that of applying the read-modify-writes one
at a time in point order, and within a point from coarse to fine. Pipe ``p``
owns a fixed group of banks, so two pipes never meet on a word. Within a pipe,
a read that meets an older write to the same word still in flight takes the
forwarded word, and a read that meets a write to the same bank in the same
cycle waits a cycle. A tile's first read waits until every write of the
previous tile has landed.

The builder starts point tile ``t`` when set ``t mod 2`` is EMPTY, and records
the tile's seed and level count in the set. It marks the set BUILT once the
tile's last beat has been processed and every write has landed.

Lookup
======

A node slot with ``node_mask[s]`` set is looked up with the key
``{level, morton}`` (descriptor bits 33:0, morton used as given) and the seed
recorded in the set of its tile. If ``level`` is not below the set's level
count, the lookup is a miss. Otherwise the node hits when a valid way has its
tag (way 0 checked first), and the hit gives that way's occupancy ``r``. A
miss gives ``r = 0`` and ``h = 0``. Every miss of a valid slot is counted in
the lookup-miss counter.

Arbitration
-----------

Lookups wait in a window of beats, three at seven lanes and two at three to
six lanes. The youngest position is the node hashers' output, and the older
positions are held in the arbiter. Every beat's bank one-hots and the flags of
its slot pairs that share a bank are registered together with its hash, in
the last hash stage, and move down the window with it. In each cycle a bank
is granted to its oldest requesting node when fewer than ``LANES`` banks have
an older requester. A node that is not granted requests again in the next
cycle. The bank's macro address and enable are driven in the cycle in which
the bank is won, and no register is allowed on that path, because the
latency bound below has no cycle for it. The oldest beat leaves the window
when its set is ACTIVE and every pending node of it can be granted in the
cycle, which is decided from its registered pair flags.

Context former
==============

For child ``c`` of a looked-up node, with ``n[k] = node_data[40*s+34+k]``
(``-x, +x, -y, +y, -z, +z`` for ``k = 0 .. 5``):

.. code-block:: text

   siblings  = r[c^1] + r[c^2] + r[c^4]                         (0 to 3)
   neighbors = (c[0] ? n[1] : n[0]) + (c[1] ? n[3] : n[2]) + (c[2] ? n[5] : n[4])
   context   = {h, r[c], siblings[1:0], neighbors[1:0]}
   predicted = h ? r[c] : (neighbors >= 2)
   ctx_data[56*s + 7*c + 6 : 56*s + 7*c] = {predicted, context}

A slot with its mask bit clear gives 56 zero bits. Each context beat carries
the mask and last flag of its node beat. A beat with an empty mask passes
through like any other.

Sets
====

Node tile ``t`` and point tile ``t`` both use set ``t mod 2``. Tile counts on
both sides start at 0 after a core reset. Each set is in one of six states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - CLEARING
     - core reset (both sets, every group dirty), or DIRTY
     - none of its groups is dirty (section Clear sweep)
   * - EMPTY
     - the clear ends
     - the builder starts the next point tile of its parity
   * - BUILDING
     - the builder starts a tile; seed and level count are recorded
     - the tile's last beat is processed and every write has landed
   * - BUILT
     - building ends; the tiles counter counts one
     - the node tile of its parity is activated
   * - ACTIVE
     - see above
     - two cycles after the last grant of the tile's last beat
   * - DIRTY
     - leaving ACTIVE
     - at once, to CLEARING

Node tiles are activated in order, each as soon as its set is BUILT and the
node tile before it has been activated, whether or not any of its beats has
arrived. The set becomes ACTIVE one cycle after the activation pulse. A tile
does not wait for the release of the tile before it, so both sets can be
ACTIVE at once, for node tiles ``t`` and ``t+1``, and every bank read carries
the set of its node's tile. Each set is released on its own, two cycles after
the last grant of its tile's last beat, when that read has returned. Beats
leave the window in order, so this grant is the tile's last read in time. Only
a set leaving ACTIVE is ever cleared, and after a core reset no set is ACTIVE.

The first beat of node tile ``t`` is held ahead of the hashers until its set
holds the tile's seed. The set must be BUILDING or BUILT with node tile
``t-2``, its previous user, already activated, or ACTIVE with node tile ``t``
itself activated. An activation counts at the edge at which the set state
becomes ACTIVE. The beat can then take the youngest window position, and its
nodes request banks once the set is ACTIVE.

A beat leaves the window only while its set is ACTIVE, whether or not it has
a lookup. The slots without a lookup (empty slots, and slots whose level is
not below the set's level count) are marked done in the reorder buffer three
edges after the first cycle in which their beat is in the window with its
set ACTIVE, which is the edge at which the lanes write the nodes granted in
that cycle. Each beat is marked once. No context beat of node tile ``t``, not
even one of a beat without any lookup, is therefore offered before point tile
``t`` has been built. A point tile can lead its node tile by up to two built
tiles plus the staging FIFO.

Clear sweep
-----------

Each set keeps a dirty flag for every group of four word addresses, 64 groups
in all. A group is marked when the builder writes any of its words in any
bank of the set, and a core reset marks every group of both sets. One sweep
serves both sets. It visits only the groups that are dirty in a CLEARING set,
in address order and wrapping from group 63 to group 0, and a set that enters
CLEARING while the sweep runs takes it from where it stands. At each visit
the sweep writes zero to the group's four words, one a cycle, in the eight
macros of every CLEARING set. It clears the group's flag only in a set that
was CLEARING from the group's first word, so a set that joins in the middle
of a group counts that group from its next visit. A set becomes EMPTY once
none of its groups is dirty. A set with every group dirty, as after a core
reset, clears in 256 cycles. A point tile of one point at level count 10
marks at most ten groups, so its set clears in about 40 cycles.

Counters
========

Six 32-bit counters in the core, cleared by a core reset, wrap at ``2**32``.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - lookup misses
     - valid node slots that miss
   * - build overflows
     - read-modify-writes that find their bucket full without a match
   * - dropped points
     - point beats with ``pt_data[54]`` set that are saturated or outside the tile
   * - nodes
     - valid node slots whose context has been formed
   * - points
     - point beats with ``pt_data[54]`` set taken by motion compensation
   * - tiles
     - point tiles whose set became BUILT

Latency and rate
================

The lookup pipeline is counted from the edge at which a node beat is accepted
(edge 0) to the edge at which its context beat is accepted with ``ctx_ready``
high. A beat with no two valid slots on one bank, offered into an empty
window while its set is BUILT or ACTIVE for its tile, is accepted at the
output no later than edge 10. The first beat of a tile is included, because
the tile is activated as soon as its set is BUILT and the set is ACTIVE by
the time the beat leaves the hashers. With ``ctx_ready`` high, random keys
and node tiles of 512 nodes or more, behind point tiles that are built
within the lookups of a node tile, the block sustains at least
``2*LANES/3`` nodes per cycle across tiles as well as within one. Motion
compensation and the builder sustain one point per three cycles on
Morton-ordered tiles of at least 64 points whose nodes the hash spreads over
the banks. The builder's worst case for points that write two words each is
slower, at up to ``4 + 16/P`` cycles a point for a tile of ``P`` points, as
derived below.

Lookup latency
--------------

A node beat without bank conflicts is registered at the edges below. A beat
with at most ``LANES`` lookups is granted in one cycle and leaves at edge 9,
at every lane count, whether or not it has slots without a lookup, and so
does a beat without any lookup, since those slots are marked done at edge 7
with the lane writes (section Sets).
A full beat of eight needs two grant cycles at seven lanes and leaves at edge
10, the bound, so the testbench's latency run must read 10. At three lanes a
full beat needs three grant cycles and would leave at edge 11, so the block is
built and judged at seven lanes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 0
     - input register (or skid register)
   * - 1 to 3
     - hash rounds 0 to 2, with the beat's window fields
   * - 4
     - hash round 3, bank one-hots and same-bank pairs
   * - 5
     - macro address and enable
   * - 6
     - lane return register
   * - 7
     - reorder buffer
   * - 8
     - output register, ``ctx_valid`` high
   * - 9
     - context beat accepted with ``ctx_ready`` high

A beat's reorder entry is taken when the beat enters the hashers, so the
eight entries cover two more stages than in release 1.3 and the sustained rate
is about 4% lower, still above the bound. A core reset discards every beat in
these stages.

Builder worst case
------------------

Every bank macro has a single port, so a read-modify-write that changes its
word holds its bank for two cycles. A Morton-ordered point usually writes two
words, the new child bit in the deepest node it shares with the previous
point and the new node below it. The hash can put both words into one bank,
and for some seeds and paths it does so point after point. While the
staging FIFO has room, motion compensation keeps the port at one point per
three cycles and the FIFO hides the builder, but a tile that starts with a
full FIFO is built at the pace of its busiest bank, and the port follows it.

Take a tile of ``P`` points, each of which puts exactly two
read-modify-writes into bank ``b``, both changing their word, and none into
the other bank of the same pipe. Its other read-modify-writes go to other
pipes, each of which has less work a point than bank ``b``. When the next
tile's set is EMPTY by the time the tile ends, the time from the builder
taking the tile's first staging word to its taking the next tile's first
word is at most ``4P + 16`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycles
     - Cause
   * - ``4P``
     - ``2P`` reads and ``2P`` writes of bank ``b``, one access a cycle. The
       pipe issues three reads, then writes them back in the next three
       cycles, so the bank is never idle while its queue holds work.
   * - 8
     - from the first staging word to the tile's first read: the input
       buffer, the stage that subtracts the origin, shifts and interleaves,
       the level generator, the four hash stages and the bank queue
   * - 4
     - from the last write to the next tile's first word: the cycle in which
       every stage is seen empty, the done cycle, the idle cycle that starts
       the next tile, and that tile's start cycle. Because a tile's first
       read waits until every write of the previous tile has landed, these
       cycles never overlap the bank's work.
   * - up to 2
     - bank ``b`` idle at the start, while the first point's levels pass the
       level generator four a cycle
   * - up to 2
     - bank ``b`` idle before the last write, when the last run of reads is
       shorter than three

For ``P = 256`` this is 1,040 cycles, 4.06 cycles a point. The first point of
a tile issues one read-modify-write for every level, and only two of them
may fall into bank ``b`` for the table to hold.

Each of the 8 cycles is one register, so a register added anywhere from the
input buffer to the bank queue makes the bound ``4P + 17``. The hash takes
one round a stage, and the front end makes room for its four stages: the
origin subtraction shares a stage with the shift and interleave, and the
level generator drives the first round without a key register in between.

Unit interfaces
===============

These internal boundaries are fixed so that the units can be written apart.
Signals are in the ``clk`` domain unless marked. ``bus_reset`` is the
synchronized, active-high reset of ``hclk``. In the ``clk`` domain the
synchronizer's output is ``port_reset``, which clears only the registers that
drive ``node_ready``, ``pt_ready`` and ``ctx_valid``, and a register copy of
it is ``core_reset`` for the rest of the core. The three outputs are those
registers themselves, so they change only at ``clk`` edges. They fall at the
edge at which ``core_reset`` rises, the third rising ``clk`` edge that samples
``rst_n`` low, and after ``rst_n`` rises they stay low until ``core_reset``
falls, so no port accepts a transfer while the logic behind it is in reset.
This holds for every ``rst_n`` pulse that is low at three ``clk`` edges or
more, which is the shortest pulse. A beat that changes hands at the edge at
which the outputs fall, or at an edge before it, is taken by logic not yet in
reset and discarded by the core reset that follows. Raw ``rst_n`` reaches no
register but the synchronizer's first stage.

On the bus side ``hreadyout`` is ``!(data_phase && bus_reset && hresetn)``,
formed by two gates with the ``hresetn`` port, so it is high from time zero
at power-up, although the data phase and ``bus_reset`` power up unknown. Its
path from ``hresetn`` is bounded to two ``hclk`` periods with both port
budgets counted, so after a later fall it is high at the master within
3,000 ps of the fall at the pin. The gates switch ``hreadyout`` between
``hclk`` edges only while ``hresetn`` is low, or at the release for a
transfer addressed during the reset. ``hresetn`` is the reset of every master
on the bus, and such a master drives IDLE in reset, so no master out of reset
sees that switching. The interface description (section Resets) gives the
edge from which every output is defined.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``ogp_regs``
     - ``ogp_mc``
     - ``cfg_push`` (one-cycle pulse), ``cfg_data[334:0]`` (stable from the pulse until the next one)
   * - ``ogp_mc``
     - ``ogp_regs``
     - ``cfg_used[1:0]`` (entries in the configuration queue, 0 to 2)
   * - ``ogp_tile_ctrl``
     - ``ogp_regs``
     - ``counters[191:0]`` (misses, overflows, dropped, nodes, points, tiles from bit 0 up)
   * - ``ogp_mc``
     - ``ogp_stage``
     - ``stage_valid``, ``stage_ready``, ``stage_word[63:0]``
   * - ``ogp_mc``
     - ``ogp_builder``
     - ``tile_valid``, ``tile_ready``, ``tile_word[100:0]`` = ``{seed, levels[3:0], shift[4:0], oz, oy, ox}``
   * - ``ogp_stage``
     - ``ogp_builder``
     - ``build_valid``, ``build_ready``, ``build_word[63:0]``
   * - ``ogp_builder``
     - ``ogp_tile_ctrl``
     - ``build_start`` (pulse), ``build_seed[31:0]``, ``build_levels[3:0]``, ``build_done`` (pulse), and the bank writes ``build_we[7:0]``, ``build_addr[63:0]``, which mark dirty groups
   * - ``ogp_builder``
     - ``ogp_bank`` b
     - ``build_ce``, ``build_we``, ``build_addr[7:0]``, ``build_wdata[63:0]``; back ``build_rdata[63:0]``
   * - ``ogp_tile_ctrl``
     - ``ogp_builder``, node side
     - ``set_state[5:0]`` (3 bits a set), ``set_seed[63:0]``, ``set_levels[7:0]``
   * - ``ogp_tile_ctrl``
     - ``ogp_bank`` b
     - ``set_active_next[1:0]``, ``set_building_next[1:0]``, ``set_clearing_next[1:0]`` (decoded next state, per set), ``clear_addr[7:0]``
   * - node side
     - ``ogp_bank`` b
     - ``lookup_ce``, ``lookup_addr[7:0]``, ``lookup_set`` (the set of the node's tile); back ``lookup_rdata[63:0]``
   * - node side
     - ``ogp_tile_ctrl``
     - ``window_activate[1:0]``, ``window_release[1:0]`` (one pulse line a set)
   * - ``ogp_mc``, ``ogp_builder``, node side
     - ``ogp_tile_ctrl``
     - counter increments: ``count_points``, ``count_dropped``, ``count_overflows[2:0]``, ``count_nodes[3:0]``, ``count_misses[3:0]``

State codes are CLEARING 0, EMPTY 1, BUILDING 2, BUILT 3, ACTIVE 4, DIRTY 5.
Bank ``b`` drives the macro of an ACTIVE set from the lookup side, the macro
of a BUILDING set from the builder and the macro of a CLEARING set from the
clear sweep. A lookup enables only the macro of the set that it carries,
because both sets can be ACTIVE, and its read data is returned by a registered
copy of that set. The builder's read data is returned from the BUILDING set.
The bank takes the state choice from registers of its own, which hold whether
each set is ACTIVE, BUILDING or CLEARING. They load the decode of the next
state that the set state register loads, core reset included, so after every
``clk`` edge they equal the decode of that register, and ``make bank-state``
checks this on every testbench run. The macros' read data is valid after the
edge that follows ``ce`` and holds until the next access. A read of a word
being written in the same cycle returns the old word.

Timing margins
==============

Every stage before routing times the design with something missing, so each
stage's setup slack is read against a margin. The margins are in
``flow/margins.tcl``, and repair at each stage aims at its own margin. The
correlation requirement is that a stage's worst slack, less its margin, is at
most 15 ps better than the extracted worst slack of the same run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Not yet seen by the stage
   * - floorplan (synthesized netlist)
     - 120
     - wires, scan, clock tree, legalization
   * - placement
     - 40
     - clock tree, routing detours
   * - clock tree
     - 15
     - routing detours, layer choice, coupling
   * - global route
     - 5
     - extracted coupling and vias

The worst paths are the bank-cycle paths, from the arbitration to a macro
address and from a macro's read data to a lane, which cross 265 to 305 um.
Such a run on M6 and M7 with repeaters takes about 60 ps, which the
floorplan's netlist, timed without wires, does not see. The clock tree adds
about 25 ps at those paths, from the skew allowed at the macros (15 ps) and the
5% derate on the unshared part of a tree of about 300 ps insertion. The scan
multiplexer adds about 18 ps to every register path, and legalization and
detours take some 15 ps more, so the floorplan margin is 120 ps. The other
margins are measured. With the estimate refitted to OpenRCX, placement read
36.5 ps and the clock tree 12.3 ps over the extracted slack of the routed
layout (run closure-2), which rounds up to 40 and 15 ps. The global route
read 6.8 ps under it, and keeps 5 ps for the ECO stage. The plan's section
Stage margins gives the figures of later runs.

Protocol models
===============

The set ownership messages and the builder's read-modify-write pipe are
checked with two Murphi models in ``model/``. You run them with
``make model``, which is not part of CI. It generates, compiles and runs
both, runs the set ownership model a second time with the four hash stages
of the 1.6 GHz grade, prints each state count and fails on an error, a
deadlock or a run longer than five minutes. ``make model-literal`` runs a
model once more for each of its rule choices turned off and passes only
when the model finds the counterexample again.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - ``set_ownership``
     - 14,586,824
     - 54 s
     - no error, no deadlock
   * - ``set_ownership``, four hash stages
     - 34,531,784
     - 168 s
     - no error, no deadlock
   * - ``builder_pipe``
     - 2,775,848
     - 27 s
     - no error, no deadlock

Set ownership
-------------

The model starts from the state after a core reset (both sets CLEARING, no
set ACTIVE) and runs forever, with tile numbers kept modulo 4 so that tile
``t`` is told apart from tile ``t-2``. It contains the push crossing with the
free count that software reads, the configuration queue of two entries, motion
compensation popping an entry at each first beat, two entries of the tile
queue, two beats of staging, the builder's start and done, the clear sweep,
the hold point ahead of the hashers with its activation count, two hashed
beats, and a window of two beats of two nodes each. The window activates node
tiles in order and releases each set on its own, as section Sets states, so
both sets can be ACTIVE at once. Window nodes issue and return their reads in
any order, which stands for bank conflicts, and each read belongs to the set
of its tile. A beat's slots without a lookup are marked done as it enters
the window if its set is ACTIVE then, or else when its set becomes ACTIVE.
The oldest beat leaves the window once all its nodes have been granted,
while its set is ACTIVE. Tiles have one or more beats, and a tile's first
beat can have no lookup.

Build start, build done, window activate and window release reach the set
states through channels with any delay. A message that the addressed set's
state does not expect is an error. The model also fails when any of these
happens:

* a push finds the queue full, or a tile takes another tile's configuration
  or seed
* the builder writes a set that is not BUILDING
* a node tile is activated on a set built for another tile
* a node tile is hashed with, or reads, a set recorded for another tile
* the set of a hashed or window beat no longer holds the beat's tile
* a read returns after its set has left ACTIVE for the read's tile
* a slot of node tile ``t`` is marked done while set ``t mod 2`` is not BUILT
  or ACTIVE for point tile ``t``
* the activation count of the node input leaves the range from two tiles
  behind its tile to two tiles ahead
* no step changes the state

It leaves out a reset in mid-traffic, cycle timing (any delay between units
is allowed instead), the store contents, the reorder buffer beyond its done
marks, ``ctx_ready``, the counters, the builder's pipes (checked in the
second model), the last two entries of the tile queue and the third window
beat used at seven lanes. A clear ends after any delay, which covers a sweep
of any number of dirty groups. Two more cuts keep the four-stage run within
five minutes. Only a tile's first beat can come without lookups, because a
later one leaves the window right behind the beat before it, as a beat with
lookups can. A node is granted only while no other read of its set is in
flight. With both cuts lifted, the model with two hash stages passes with
55,449,240 states in 246 s (run model-lifted-1). That size was not run with
four hash stages.

Each rule below is a constant of the model that ``make model-literal``
turns off. Every one of them gives the counterexample shown.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Rule choice
     - Rule
     - Counterexample with the rule turned off
   * - ``HOLD_FOR_PREVIOUS_TILE``
     - The first beat of node tile ``t`` passes a BUILDING or BUILT set only
       when node tile ``t-2`` has been activated and tile ``t`` has not.
     - Node tiles 0, 1 and 2 of one beat each arrive after a reset. Tile 0 is
       hashed while set 0 is BUILDING and tile 1 while set 1 is BUILDING.
       Set 0 then reads BUILT for point tile 0 before tile 0 has been
       activated, and tile 2 is hashed with tile 0's seed.
   * - ``HOLD_FOR_OWN_ACTIVATION``
     - The first beat of node tile ``t`` passes an ACTIVE set only when tile
       ``t`` itself has been activated.
     - Node tiles 0, 1 and 2 of one beat each arrive, and tiles 0 and 1 are
       hashed. Tile 0's beat is in the window when set 0 becomes ACTIVE for
       it, and tile 2's first beat passes the ACTIVE set and is hashed with
       tile 0's seed.
   * - ``ACTIVATE_IN_ORDER``
     - Node tiles are activated in tile order.
     - Point tiles 0 and 1 are built, node tiles 0 and 1 have been hashed,
       and tile 1 is activated first. The node input counts that activation
       as tile 0's, so tile 2 is hashed with tile 0's seed from set 0, which
       still reads BUILT.
   * - ``OPEN_UNTIL_RELEASE``
     - A set is not activated again between its activation and its release.
     - Point tiles 0 and 1 are built and both are activated, with both
       messages still on their way. Set 0 still reads BUILT for point tile 0,
       and the window activates it again for node tile 2.
   * - ``MARK_ONLY_ACTIVE``
     - A beat's slots without a lookup are marked done only while the beat is
       in the window with its set ACTIVE: as it enters the window if the set
       is ACTIVE then, or else when the set becomes ACTIVE.
     - Node tile 0's first beat has no lookup and enters the window while set
       0 is BUILDING, and its slots are marked done before point tile 0 has
       been built.
   * - ``RELEASE_WHEN_DRAINED``
     - A set is released when its tile's last beat has left the window and
       every read of the set has returned.
     - Node tile 0 is one beat with two lookups. The beat leaves the window
       at its second grant, the set is released at once, and that read
       returns from a DIRTY set.

The model also settled these points.

#. The activation of a tile must be counted at the same edge at which its
   set state becomes ACTIVE, never earlier. Counted when the window decides,
   it lets tile ``t`` through while set ``t mod 2`` still reads BUILT for tile
   ``t-2``, with that tile's seed.
#. The activation count runs from two tiles behind the node input's tile to
   two tiles ahead, and the model fails with either end of that range taken
   away. A count of three bits, compared modulo 8, tells the five cases
   apart.
#. In the RTL a set reads ACTIVE from the second edge after the window
   decides to activate it, and the window looks at the same set again no
   earlier than that, so the open flag of ``OPEN_UNTIL_RELEASE`` guards only
   against a longer delay. It is kept so that the protocol does not depend
   on that delay.
#. The builder's first macro access of a tile follows the change of its set
   to BUILDING, and a node requests its bank only while its set is ACTIVE,
   because the bank enables each macro by the state of its set.
#. The free count that software reads can be stale only low, because it is
   refreshed at the end of each push crossing and pops only raise it. A push
   made while it reads above zero therefore always finds room.

Builder pipe
------------

The model is one pipe clocked cycle by cycle, with the tables the
specification states and nothing more. A request's registered address drives
its macro in cycle 0 (read stage), the read data is used in cycle 1 (modify
stage) and the write drives the macro in cycle 2 (write stage). The modify
stage takes the write stage's word when both are on the same bank and word,
comparing bank and word only. A read waits while the write stage holds the
same bank, and a tile's first read waits while the modify or write stage
holds a request. Each set has two banks of two bucket words, with three tags
and two child bits, so buckets can overflow. Tiles alternate between the two
sets, have one to three read-modify-writes, and start only on a free set. A
set is freed and cleared when its tile's last write lands.

The model fails when a built set differs from the read-modify-writes applied
one at a time in issue order, a write lands out of issue order, a read and a
write meet on one macro in one cycle, a read waits more than two cycles, way 1
is valid while way 0 is not, or no step changes the state.

It leaves out the other pipes, because pipes own disjoint bank groups and
share only the wait at a tile's first read. It also leaves out the front end
(quantization, path compare and hash), the full macro size, tiles longer than
three read-modify-writes or without any, the clear sweep and
backpressure other than idle cycles.

Without the wait at a tile's first read, a tile's first read-modify-write
takes the forwarded word of the previous tile's last write to the same bank
and word in the other set, and the new set gets the old tile's tag. Removing
forwarding or the wait on a bank write also fails, so all three rules are
needed. Comparing the set in the forward would also remove the first fault,
but the wait is kept because the set cannot become BUILT before every write
has landed anyway.

The verification notes (section Protocol model cases) give the testbench's
directed cases for the counterexamples of ``HOLD_FOR_PREVIOUS_TILE`` and
``FIRST_READ_WAITS`` and for a set released before its tile's last read. The
counterexamples of the other five rule choices of the set ownership model
have no directed case.
