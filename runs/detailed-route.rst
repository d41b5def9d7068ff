detailed-route: detailed routing
================================

The first clock-tree run failed in hold repair::

   [INFO RSZ-0032] Inserted 10934 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the scan enable free during setup repair, its 11,000 loads were timed
against the 1.111 ns clock, and the 374 ungated registers got a sparse tree
whose star wires put the SRAM clock pins hung on it 60 to 90 ps late (SRAM
input hold -101 ps). The second run (record ``cts``) kept the scan enable's
case analysis for setup repair, clustered the sinks with buffers every 25 um
and gave each SRAM clock pin its own buffer fed from the tree net nearest the
register mean less 30 ps.

Detailed routing then started from the repaired global route on 8 threads. It
was stopped after 61 minutes, still in its first pass at 90% with 13,956
violations, because the session's time was running out. No routed database
exists yet. ``make route`` now reruns only the detailed route.

A whole sign-off run on the global-route database, filled and streamed from a
copy of the configuration, passed lock, size, design, bench, coverage and
mutants, and its equivalence, gate simulation, structure, crossings,
placement, macros, grid, antenna and judged DRC windows failed only on
pending rows. Routing and LVS are open (55,011 of 55,055 nets unrouted), and
no extraction, timing, power or IR check could run. The verdict was SIGNOFF
FAIL, as expected without routing.

Second run, at ``631bab2``
--------------------------

The second run routed from the global route with M2 to M4 kept emptier
(runs/global-route.rst), on 8 threads with nothing else loading the machine.
It ended clean after five rounds, in 7,486 s for the stage (2 h 1 min in the
router, 3.4 min of it for pin access)::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 17368.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1956.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1255.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
   * - 0
     - 17,368
     - 32.5
   * - 1
     - 1,956
     - 47.6
   * - 2
     - 1,255
     - 26.3
   * - 3
     - 20
     - 13.4
   * - 4
     - 0
     - 1.2

The first round passed 90% after about 26 minutes, against 61 minutes in the
first attempt. The wire ended as 459 mm in the first round, most of it on M3
and M4 (136 and 115 mm), with 75 mm on M2 and 7 mm on M7, and 622,836 vias.
Peak memory was 22 GB.

Extraction of the routed database (OpenROAD's extractor with the platform's
rules, in the ECO stage) gave::

   routed   cells  59015  ...  ss_wns_ps    20.4  ss_tns_ps       0.0  ss_hold_ps    -5.4  ff_wns_ps   248.0  ff_hold_ps    -3.4

Setup came out 19 ps better than on global-route estimates, and hold missed
by a few picoseconds at both corners, which the ECO stage repairs.

The first ECO attempt read the extracted parasitics alone. Its hold repair
inserted one buffer and then stopped with the worst hold at -39.2 ps, since
the nets that the buffer split had no parasitics at all and read as ideal
wires::

   0 |       0 |       0 |            0 |    +0.0% |  -3.406 | -10.097 | u_stream.g_region[0].u_region.level[3]_reg/SI
   final |       0 |       1 |            0 |    +0.2% | -39.237 | -135.805 | u_stream.g_in[0].u_link_in.g_entry[3].stored[56]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That run was stopped, and so was a second one with placement estimates under
the extracted values, which gave the same table. A scratch session showed
that one BUFx2 ahead of the worst endpoint moved it from -3.4 to +7.9 ps, so
the ECO now puts one buffer at each endpoint under the 5 ps margin where setup
has 30 ps to spare. It found 8 such endpoints and 14 nets to route again.

Its detailed route then went wrong twice:

- The ECO session had extracted the database before repairing it, and
  extract_parasitics drops the router's patches from the database in memory.
  The detailed route of the 14 nets stood at 692,229 violations at 30% of
  its first round and was stopped. The same loss reached the first final
  database (runs/signoff.rst). Extraction now runs in a session of its own.
- From the unextracted database, the first round ended with 1,021
  violations after 45 minutes, since the router walks every window of the
  block whatever the change, and the second round was at 40% after 12 more
  minutes when it was stopped.

The ECO has no hold rounds until its routing is mended (``60a2184``), and the
routed database goes on unchanged. The four hold misses stay open.
