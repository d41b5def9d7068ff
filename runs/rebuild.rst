Rebuilding a release
====================

Release 1.1 did not rebuild. ``make signoff`` at ``bb71b49``, whose flow
inputs are those of ``a6d692c``, in a fresh clone with the lock's source folder
beside it and an empty build folder, on a host with an AMD EPYC CPU and 15
cores, gave ``SIGNOFF FAIL vc_cluster (not signed off): 29 passed; failed:
rebuilt``. The committed Liberty views differed from the rebuilt ones in about
1,400 entries per corner beyond the check's 1% (the ``clk`` pin capacitance
12.53 fF against 13.02 fF). That build mirrored 17,961 instances after the
tree's repair (HPWL after 409,154.4 um), as the 1.1 scratch run had, where
the 1.1 pass that the views came from mirrored 17,962. Everything else in it
passed: setup +23.6 / +196.1 / +239.4 ps at SS / TT / FF, hold +15.3 / +10.1
/ +4.6 ps in both modes, 52,678 placed cells, 8,669.8 um2, utilization
55.39%, clock-pin slew 56.1 ps, power 51.28 mW, IR 2.18% at offset a and a
pass at offset b, every own check. Those are the scratch run's figures to the
last digit (``runs/signoff.rst``), so two hosts reproduced each other, and
the pass alone differed.

The split inside ``optimize_mirroring``
---------------------------------------

A rebuild of ``bb71b49`` on this session's host (AMD EPYC, 15 cores) gave the
same tree stage as the scratch run (``Mirrored 17961 instances``, HPWL before
414,767.4 um, after 409,154.4 um). From its ``clock_tree.odb``, the tree
stage's repair ran twice more side by side, under a load average near 20 on
the 15 cores, with ``bb71b49``'s ``flow/cts.tcl`` and two ``write_db`` lines
added, one just before ``optimize_mirroring`` and one after it:

.. list-table::
   :header-rows: 1

   * - Run
     - Database before the mirroring (md5)
     - Mirrored
     - HPWL after (um)
   * - rebuild's own tree stage
     - not written
     - 17,961
     - 409,154.4
   * - repeat 1
     - ``37e870b1``
     - 17,961
     - 409,154.4
   * - repeat 2
     - ``37e870b1``
     - 17,962
     - 409,155.0

The two databases before the mirroring are byte-equal, so the repair and
legalisation repeated exactly, and ``scripts/db_dump.py`` on the two results
(instances with master, location, orientation and status, every net's pins,
and the instance order) differs in one line::

   < inst delaybuf_71_clk BUFx12f_ASAP7_75t_L 90450 116910 MX PLACED
   > inst delaybuf_71_clk BUFx12f_ASAP7_75t_L 90450 116910 R180 PLACED

One clock-tree delay buffer is flipped in one run and not in the other, which
is enough to move the tree's wiring, the routing and the views.

``optimize_mirroring`` gathers the nets from a hash table keyed by each net's
address and sorts them by HPWL with an unstable sort. Nets of equal HPWL, of
which there are thousands, keep the table's order, which follows where the
heap put each net, and the greedy flips that follow depend on that order. In
a fresh session the tool read repeat 1's database before the mirroring and
mirrored 17,962 instances every time, byte-equal (md5 ``a3ff3506``): twice
plainly, with 50 kB and with 300 bytes more environment, with
``MALLOC_ARENA_MAX=1``, with ``MALLOC_TOP_PAD_`` at 1 MB, and after 3, 50 and
400 Tcl allocations ahead of ``read_db``. A database read in one go lays its
nets out in one order. In the tree stage the nets that the repair creates are
allocated between four-thread timing updates, whose own allocations and frees
interleave as the threads are scheduled, so the load on the host moves them.
The checkout's path, the environment and the host did not change the result
in these runs (the scratch run on an Intel Xeon host and the two rebuilds on
AMD EPYC hosts agree); the heap layout of the tree stage's session, under
load, did.

The fix
-------

``flow/mirror.tcl`` does the same greedy flip about each cell's vertical axis
in an order that depends only on the database: nets under 100 pins by HPWL,
longest first, ties by name; the cells with a pin on the edge of each net's
box in that order; a flip kept only where the cell's nets get shorter. It
replaces ``optimize_mirroring`` in the placement and tree stages.

.. list-table::
   :header-rows: 1

   * - Input
     - ``optimize_mirroring``
     - ``mirror_cells``
   * - placement, after legalisation
     - 15,707 mirrored
     - 15,707 flipped; ``place.odb`` byte-equal to the tool's
   * - tree stage, repeat 1's database before the mirroring
     - 17,961 or 17,962 mirrored; HPWL of nets under 100 pins 409,122.4 or
       409,123.1 um
     - 16,158 flipped (the tool also counts cells whose nets do not change);
       409,140.0 um from 414,735.4 um, at 1 and 4 threads and with 50 kB
       more environment, byte-equal each time (md5 ``82a1e72f``)

The gain of mirroring, 1.35% of HPWL at the tree stage, is kept to within
18 um (0.004%). The flip takes 10 s on the placed database.

Two builds compared
-------------------

``scripts/compare_builds.py`` lists, stage by stage, which stamps, databases
and logs of two build folders are equal, and the first filtered log line
where they differ. The rebuild of ``bb71b49`` against a build of the same
placement with ``flow/mirror.tcl`` (run beside it under a different load)
had equal synthesis, floorplan, grid, global placement, stitch and
``place.odb``; the first difference is the mirroring line in ``place.log``.
Pass A and pass B of release 1.2 (``runs/signoff.rst``), the first at
``2998786`` and the second at ``cf538d9``, which adds only the views and the
record, ran in two fresh clones on the same host under different loads.
``scripts/compare_builds.py`` on their flow folders found every stamp and
every database equal, from ``synth.v`` through ``global_place.odb``,
``cts.odb``, ``global_route.odb`` and ``route.odb`` to ``final.odb``,
``final.v`` and ``final.def``, and every stage log equal once times and
paths are filtered. The only file that differs is ``route.spef``, in its
``*DATE`` line. The router reported the same counts in each of its seven
rounds (18,024, 2,319, 1,587, 24, 1, 1, 0), and the Liberty views and the LEF
of pass B are byte-equal to those that pass A committed. Pass A's placement,
tree and global route were also byte-equal to the scratch run's, made at
another time under another load.
