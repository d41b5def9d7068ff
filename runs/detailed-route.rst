detailed-route: first attempt, stopped
======================================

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
