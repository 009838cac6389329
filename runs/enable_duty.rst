==============================
Register enable duty, workload
==============================

Run enable-duty-1 measured how often each register group of the RTL loads
while its unit works, to choose the clock gates of the next release. It ran
``make enable-duty`` at commit ``8f2f3e7``: the testbench's ``workload`` run
on the RTL with ``power/ogp_duty_probe.sv`` beside it, and
``power/enable_duty.py`` on the probe's trace, with the bit counts held to the
register record of ``make synth`` at the same commit. You find the full
table in ``build/enable_duty.txt``.

Windows
=======

The probe samples every enable as the rising ``clk`` edge takes it, 3,899
edges in all (the bench ends at edge 3,900). The build and node-stream
windows come from the bench's own lines::

   [165] push configuration 0
   [2690] 1 tiles built
   3072 nodes from edge 2694 to edge 3304

The build window runs to the snapshot that first reads one tile built, so it
holds about 100 edges in which the builder is already idle. Bus-side groups
are sampled on ``hclk`` and counted in the window of the ``clk`` edge count
at each sample.

Groups worth a gate
===================

A gate is proposed where bits x (1 - duty) in the unit's working window is
64 flops or more. Where the RTL enable stays high while the data is not
valid, the duty is that of the load that carries valid data. Duty is in
percent of edges.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Gate enable
     - Working
     - Stream
     - Run
     - Reset
   * - ``u_builder.rmw[*].u_pipe.u_queue*.slots``
     - 1,632
     - ``enqueue & |select | dequeue``, per queue
     - 18.4
     - 0.0
     - 12.0
     - no
   * - ``u_reorder`` ``mask``, ``lookup``, ``last``, ``neighbors``
     - 520
     - ``fill[entry] & alloc_valid``
     - 7.9
     - 7.9
     - 1.3
     - no
   * - ``u_builder.tile_entry0`` to ``tile_entry3``
     - 404
     - ``tile_push & (tile_write == k)``
     - 0.0
     - 0.0
     - 0.1
     - no
   * - ``u_reorder`` ``hit``, ``occupancy``
     - 576
     - ``|write_select`` of the entry
     - 31.4
     - 31.4
     - 5.0
     - no
   * - ``u_regs.u_bus`` configuration registers (``hclk``)
     - 335
     - ``bus_write`` to a configuration address
     - 1.3
     - 0.0
     - 1.3
     - yes
   * - ``u_builder.rmw[*].u_pipe`` modify, write and last word
     - 952
     - ``return_valid``, ``modify_valid``, ``write_valid``
     - 20.3
     - 0.0
     - 13.2
     - no
   * - ``u_arbiter.held_hash``, ``held_banks``, ``held_pairs``
     - 728
     - ``shift_down[k] & present[k+1]``
     - 62.8
     - 62.8
     - 10.0
     - no
   * - ``u_node_in.skid_*``
     - 329
     - ``~skid_valid & accept & main_valid & ~take``
     - 25.4
     - 25.4
     - 4.0
     - no
   * - ``u_node_in`` hashers, both rounds
     - 816
     - ``advance & take``, ``advance & incoming_valid``
     - 62.8
     - 62.8
     - 10.0
     - no
   * - ``u_builder`` keys and hashers
     - 580
     - ``hash_advance`` and the valid of the stage before
     - 32.9
     - 0.0
     - 21.4
     - no
   * - ``g_lane[*].u_lane`` ``word``, ``tag``, ``address``
     - 651
     - ``|select``
     - 71.8
     - 71.8
     - 11.4
     - no
   * - ``u_tile_ctrl`` event counters
     - 192
     - step not zero, per counter
     - 7.1
     - 20.8
     - 7.1
     - yes
   * - ``u_mc.queue0`` to ``queue2``
     - 192
     - ``word_done & (queue_write == k)``
     - 10.6
     - 0.0
     - 6.9
     - no
   * - ``u_context.out_data``
     - 448
     - ``out_load``
     - 62.8
     - 62.8
     - 10.0
     - no
   * - ``u_stage.queue0`` to ``queue2``
     - 192
     - ``read_pending & (queue_slot == k) | build_pop``
     - 30.9
     - 0.0
     - 20.1
     - no
   * - ``u_context.skid_*``
     - 129
     - ``take & ~out_free``
     - 0.0
     - 0.0
     - 0.0
     - no
   * - ``u_node_in.main_*``
     - 329
     - ``(take | ~main_valid) & (skid_valid | accept)``
     - 62.8
     - 62.8
     - 10.0
     - no

The motion compensation pipeline (``s1`` to ``s4``, 560 flops without an
enable) is busy 95.0% of the build window, so it gains little from a
valid-based enable while points stream, and only its unit's idle gate pays.

Several RTL enables are high while their unit is idle: ``hash_advance`` of
the builder (99.8% of the build window, 100% of the stream),
``advance`` of the node input (100% of the build window), ``out_free`` of
the context former (100% everywhere) and ``take | ~main_valid`` of the node
input register. Note that ``generator_index`` counts down by four at every
``hash_advance`` even with ``generator_valid`` low, so the builder's keys
and both hasher rounds take new values at 1,308 of its 1,424 idle edges,
every edge of the node stream among them. The builder's modify stage also
takes the store's read data, which the lookups drive while nodes stream.

Whole-unit idle gates
=====================

The probe also records, at each edge, whether the edge changed a register of
the unit with a reset (control), one with an RTL enable (held) or one loaded
every cycle (free).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Idle run
     - Idle build
     - Idle stream
     - Control or held changed while idle
     - Free changed while idle
   * - builder
     - 4,229
     - 36.6
     - 4.1
     - 100.0
     - 0 of 1,424 edges
     - 1,311
   * - motion compensation
     - 1,878
     - 35.2
     - 4.6
     - 100.0
     - 0 of 1,372
     - 0
   * - staging FIFO
     - 230
     - 39.3
     - 8.4
     - 100.0
     - 0 of 1,532
     - none
   * - lookup side (node input, window, lanes, reorder, context)
     - 4,947
     - 83.0
     - 100.0
     - 0.0
     - 0 of 3,236
     - 4

The idle expressions are in ``power/ogp_duty_probe.sv``. Each is built from
signals that the RTL already has, and in each every output of the unit is
then driven from control or held registers, or is a data bus whose valid is
low. The builder's store ports are disabled because ``building`` is low and
``write_changed`` is 0 in every pipe. The lookup side is the exception to a
bit-exact gate: ``ctx_data`` comes from ``out_data``, which changed at 4 idle
edges while ``ctx_valid`` was low. The interface allows that, but the
mutant check reads outputs in every cycle, so you should either leave
``out_data`` out of the idle gate or accept that difference. The motion
compensation figure includes the 1,005 configuration flops that are already
gated.

What was not checked
====================

Only the workload run was traced. The idle conditions were shown to hold
every control and held register on that run alone, not proved, and no gate
was added to the RTL, so neither equivalence nor timing of the enables was
run. Duty counts unknown values as high, which touches only the edges before
the core leaves reset.
