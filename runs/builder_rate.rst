================================
Builder rate on a single bank
================================

Run builder-rate measured the builder on a tile whose points each write both
of their words into one bank, starting from a full staging FIFO. It ran the
testbench of commit ``686b2dd`` on the RTL, which is that of release 1.1,
with ``signoff run signoff/ogp.toml --only lock,design,bench``, then
``--only mutants`` and ``--only coverage``, each with its own output folder,
and ``make four-state-bench``.

Until this run the verification notes gave about four cycles a point for
such a tile from a small cycle model, while the specification promised one
point per three cycles for every Morton-ordered tile of at least 64 points.

The tile
========

The one-bank tile is tile 24 of ``tiles``, 256 points built for the seed of
its own configuration. Every point puts exactly two read-modify-writes into
bank 2, the bank of the tile's root for that seed, and none into bank 3,
and every read-modify-write of the tile writes its word. The node tiles
from tile 22 on are held back until the point port has waited 64 cycles,
so the tile waits in a full staging FIFO for its set::

   [6046] offer node tiles 22 to 25
   one-bank tile 24 on bank 2: 256 points, 259 beats taken before the staging FIFO filled
   one-bank tile 24 built from a full staging FIFO: points taken from edge 6320 to edge 7357, 1037 cycles
   FIGURE pt_one_bank_cycles_per_point 4.051
   check pt_one_bank_cycles_per_point 4.051 is at most 4.062 (1040 cycles)
   6226 checks, 0 errors
   BENCH PASS

The bound
=========

The specification (section Builder worst case) allows ``4P + 16`` cycles
from the tile's first word taken to the next tile's first word, 1,040 for 256
points. A trace of the builder's signals, made in a copy of the testbench,
gave the tile's 1,037 cycles as below. Its one idle cycle of bank 2 came
after the first point's two reads, before the second point's entries
reached the queue.

.. list-table::
   :header-rows: 1

   * - Part
     - Bound (cycles)
     - Measured (cycles)
   * - first word to first read
     - 8
     - 8
   * - bank 2 from the first read to the last write
     - 1,024 and up to 4 idle
     - 1,025, one idle
   * - last write to the next tile's first word
     - 4
     - 4
   * - whole tile
     - 1,040
     - 1,037

The point port took each point three cycles after the builder took a word,
at both ends of the window, so the port's figure equals the builder's.

The figure is within the bound, so no RTL change followed. Two slower pipes
made in copies of the RTL failed the new check (verification notes, section
One-bank tile), at 5.047 and 4.066 cycles a point.

Other results
=============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, twelve runs
     - PASS, 16 of 16 items, in 72 s; ``pt_short_tiles_cycles_per_point``
       2.998, as before
   * - mutants, default draw
     - PASS, 30 of 30 over the design, 20 of 20 in control logic with one
       more proved equivalent, in 347 s
   * - coverage
     - PASS, 99.8% of lines (1,007 of 1,009) and 99.4% of branches (492 of
       495), the same lines and branches as before
   * - four-state runs
     - 12 of 12 pass, the one-bank tile with the same 1,037 cycles

Not run: the gate-level runs of sign-off on the netlists, the mutant draw
with ``--seed 2`` and the power-up case, whose ``registers`` run this change
does not touch. The bound is held on one tile, one seed and one bank. Points
that put more than two read-modify-writes into one bank are slower still and
no run builds them.
