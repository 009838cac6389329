=====================
Alpamayo-OGP interface
=====================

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
     - see fields
     - [1:0] free configuration entries (0 to 2); [2] push busy; [3] snapshot busy; [8] core reset seen (sticky, W1C); [9] push rejected (sticky, W1C)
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
``STATUS`` clears the sticky bits written with 1.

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
counters, and discards every beat in flight, including those accepted in the
cycles before the synchronized reset asserted. ``pt_ready``, ``node_ready``
and ``ctx_valid`` are low while the synchronized core reset is asserted. Store
contents are not reset, because both sets are cleared before first use. The
register interface keeps its values. The core then signals the reset to the
register interface, which cancels a pending push and sets core reset seen.
Until that cancellation has been acknowledged the core ignores push requests
and ``STATUS`` shows no free entries.

A register-interface reset (``hresetn``) alone returns the registers to their
reset values while the core keeps its configuration queue and counters.
``hreadyout`` is high while ``hresetn`` is low. A transfer whose address phase
arrives while the synchronized ``hresetn`` is still asserted is held with wait
states until it ends and is then completed normally. After its reset a
requester waits for the acknowledge to be low before raising a new request.
Holding registers are not cleared by their own domain's reset, so a transfer
cut by either reset is never torn.
