==================
Verification notes
==================

The self-checking testbench compares every context beat with the reference
model. The protocol models of the specification (section Protocol models)
each found a counterexample to a rule as first worded, and each counterexample
is a directed sequence in one of the testbench's runs. Because the hash is a
bijection, you can build a node key for a chosen bank, word and tag by running
the Feistel rounds backwards with the tile's seed.

Protocol model cases
====================

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected
     - Run
   * - Node tile hashed with the seed of the tile two before it
     - After a core reset, push configurations for tiles 0 to 3, each with
       its own seed and origin. Offer node tiles 0, 1 and 2, one beat each,
       before any point arrives. Then send point tiles 0, 1 and 2 of one point
       each. Repeat with 0 to 4 idle cycles between point tiles, so that node
       tile 2's first beat reaches the hashers in each cycle around the
       activation of node tile 0.
     - Every context of node tile 2 matches the reference model with tile 2's
       seed and point tile 2's store.
     - ``test=config``
   * - Set released before the tile's last read
     - A node tile of two beats. The first beat has three valid slots on one
       bank, on word 0, which the clear sweep writes first. The second beat
       has one valid slot on each of three other banks. Every slot is a node
       that exists in the reference tile. Follow it with the next node tile
       and point tile, so that the set is cleared and rebuilt.
     - The three slots of the first beat hit and give the reference
       occupancy. The next tiles are unaffected.
     - ``test=tiles``
   * - Builder forwards a word across sets
     - Two point tiles of one point each, back to back, with level count 1,
       the same seed and points in different children (child 1, then
       child 6). Then node tiles 0 and 1 of one beat each, holding the root
       node (level 0, morton 0).
     - The root of node tile 0 has occupancy 0x02 and the root of node tile 1
       has occupancy 0x40 (0x42 shows a forwarded word).
     - ``test=tiles``
