eco: hold buffers with an incremental route
===========================================

The ECO stage takes the routed database, extracts it, and puts one
``ECO_HOLD_BUFFER`` ahead of each endpoint whose hold slack is under
``ECO_HOLD_MARGIN_PS`` at SS or FF (scan enable free), where setup has
``ECO_HOLD_SETUP_ROOM_PS`` to spare. Only the nets whose pins changed are
routed again, and the changed database is extracted and timed once more.

All runs below started from a copy of the routed database of the second
detailed-route run (``route.odb``, 0 router violations,
runs/detailed-route.rst), on 4 threads, in a scratch flow folder ``$DIR``,
with the flow of ``1a913bf`` plus the change described here. The stage ran
as make runs it, with the settings named in each case::

   make FLOW_DIR=$DIR ROUTE_THREADS=4 -o $DIR/route.odb $DIR/eco.odb

Cause
-----

The stage as it stood (``flow/eco.tcl`` of ``289e7a2``) was run by hand up to
its detailed route, with ``ECO_HOLD_ROUNDS=1`` and the global route made
verbose. The incremental global route touched nothing beyond the change.
Exactly the 14 changed nets had no wire before and after it::

   ECO: 14 nets to route again
   [INFO GRT-0009] rerouting 12 nets.
   [INFO GRT-0018] Total wirelength: 402 um

The time goes into the detailed router. It leaves routed nets alone in its
first three rounds, but its first round still builds and checks every window
of the block with all 55,000 routed nets loaded, whatever the change. Started
on that database with ``detailed_route -droute_end_iter 5`` on 4 threads,
the router spent 6 min 18 s on pin access for the whole block, and its first
round then reached 10% after 5 min 14 s, with 0 violations, and was stopped.
At that rate the round takes about 50 minutes, like the 45 minutes on 8
threads of the first attempt. The 1,021 violations that attempt left after
its first round were not reproduced.

The hold search had a fault of its own. It passed the margin to
``find_timing_paths -slack_max`` in seconds (5e-12), but the command takes the
libraries' unit, ps, so the stage buffered only endpoints under 0 ps. With
the margin in ps, the same database has 541 endpoints under 5 ps where it has
11 under 0 ps.

Fix
---

``flow/eco_route.tcl`` routes in a session of its own, from the placed and
globally routed ECO database (``eco_placed.odb``). Every routed net is held
as a special net for the route, with its shapes copied into special wires,
and its guides are put aside. The router then has only the changed nets to
route, and every window without one is quick. Afterwards the held nets get
back their own wires and guides, and each is checked against its length and
entry count before the route.

A held net cannot give way, so a violation against one stays. The first pass
therefore stops after five rounds, the wires of every net that a remaining
violation names are taken up, and the route runs again with only those (the
cure that ``signoff help closing`` gives for DRT-1231). A third pass that
still leaves a violation, or an unrouted net, stops the stage with an error,
and ``drt::check_drc`` checks the finished wiring 5 um round the routed nets'
cells. A marker there is reported with a warning and left to sign-off's
routing check, because the checker also reports false markers where shapes
cross the edge of a worker's view (``runs/finish-checks.rst``); the check was
first written to stop the stage.

Two shortcuts failed on the way, and the script guards against both:

- Nets made special with their own wires: the router ignores a special net's
  own wire, reported 0 violations, and ``drt::check_drc`` round
  ``link_in_data[61]`` found 67 (28 shorts against held nets).
- With the stored access points left in place, the router crashed in its
  write-back (``dbITerm::setAccessPoint``). They are now cleared, and the
  router finds new ones for the routed nets' pins.

``flow/eco.tcl`` reads the slack that ``flow/extract.tcl`` now writes
(``route_slack.txt``). With setup met and either hold met or
``ECO_HOLD_ROUNDS`` at 0 it copies ``route.odb`` to ``eco.odb`` without
loading a library. Setup repair runs only when setup misses. The old stage
ran it every time, and found 8 endpoints under 0 ps where the extracted
database has 11, most likely because the repair put placement estimates back
on every net before the hold search. After the route, ``flow/extract.tcl``
extracts ``eco.odb`` and fails the stage when hold at either corner or the
count of hold misses is worse than before, or setup falls under
``ECO_SETUP_MARGIN_PS`` (or under its value before, if that was lower).

Result
------

With the settings now in ``flow/config.mk`` (``ECO_HOLD_MARGIN_PS=0``,
``ECO_HOLD_ROUNDS=1``), one round put 11 buffers, which changed 19 nets, and
the first pass of the router cleared them. That make run was ended from
outside during the check round the routed nets, and ``eco_route.tcl`` run
again by hand from its ``eco_placed.odb`` was killed for memory in the same
check (25 GB, beside the 24 GB of another detailed route). The database and
timing after the ECO are therefore those of the first make run, before the
margin was mended and before the later passes existed. It made the same 11
buffers and 19 nets, and its router the same figures, and its check and
extraction ran through. The lines below come from the runs of the current
scripts, except the last two::

   ECO: hold round 1, 11 endpoints under the margin, 0 without setup room
   ECO: 19 nets to route again: net7675 net7441 net7431 net7346 {link_in_data[56]} {link_in_data[61]} ...
   [INFO GRT-0009] rerouting 18 nets.
   ECO: pass 1, 19 nets to route, 55001 held
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:10:30, elapsed time = 00:02:48, memory = 4537.55 (MB), peak = 5133.84 (MB)
   ECO: pass 1 left 0 violations on 0 nets
   ECO: 0 violations in the check of 7960 -2840 73202 151610 (dbu)
   eco: setup_ss_ps 20.4 setup_ff_ps 248.0 hold_ss_ps 2.1 hold_ff_ps 0.1 hold_misses 0

The first round of the router ended with 4 violations (a short on M2 and on
M5, a cut spacing on V4, a recheck on M3) and the second with none.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place (um)
     - Ahead of
   * - ``eco_hold_111598``
     - 60.480, 139.320
     - ``u_datapath.u_ir.imm[5]_reg/D``
   * - ``eco_hold_211599``
     - 67.932, 2.160
     - ``u_stream.g_bank[2].u_bank.u_sram.u_ram/wd_in[49]``
   * - ``eco_hold_311600``
     - 45.954, 64.260
     - ``u_stream.g_bank[2].u_bank.write_q_reg/SI``
   * - ``eco_hold_411601``
     - 15.282, 57.240
     - ``u_stream.g_in[0].u_link_in.g_entry[1].stored[56]_reg/D``
   * - ``eco_hold_511602``
     - 12.960, 59.130
     - ``u_stream.g_in[0].u_link_in.g_entry[1].stored[61]_reg/D``
   * - ``eco_hold_611603``
     - 15.822, 56.700
     - ``u_stream.g_in[0].u_link_in.g_entry[3].stored[56]_reg/D``
   * - ``eco_hold_711604``
     - 13.068, 58.050
     - ``u_stream.g_in[0].u_link_in.g_entry[3].stored[61]_reg/D``
   * - ``eco_hold_811605``
     - 33.210, 50.220
     - ``u_stream.g_in[1].u_link_in.g_entry[1].stored[0]_reg/D``
   * - ``eco_hold_911606``
     - 34.938, 50.220
     - ``u_stream.g_in[1].u_link_in.g_entry[2].stored[0]_reg/D``
   * - ``eco_hold_1011607``
     - 22.248, 64.800
     - ``u_stream.g_region[0].u_region.level[3]_reg/SI``
   * - ``eco_hold_1111608``
     - 24.732, 72.630
     - ``u_stream.g_region[0].u_region.write_addr[10]_reg/SI``

Timing is from the flow's own extraction of each database (``route_slack.txt``
and ``eco_slack.txt``): setup in the functional mode, hold with the scan
enable free.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route.odb``
     - ``eco.odb``
   * - Setup slack SS / FF (ps)
     - +20.4 / +248.0
     - +20.4 / +248.0
   * - Hold slack SS / FF (ps)
     - -5.4 / -3.4
     - +2.1 / +0.1
   * - Endpoints under 0 ps of hold
     - 11
     - 0
   * - Cells
     - 59,015
     - 59,026
   * - Router violations
     - 0
     - 0
   * - Stage time on 4 threads (s)
     - 
     - 842

The stage time is that of the first run before the margin was mended, which
did the same work in one make run: 178 s for extracting ``route.odb`` and
finding its slack, 143 for ``eco.tcl``, 342 for ``eco_route.tcl`` (167 of
them in the router and 128 in the check round the changed nets) and 179 for
extracting ``eco.odb``.

Other runs of the stage on the same database:

- ``ECO_HOLD_ROUNDS=0``: ``route.odb`` was copied unchanged (``cmp``) in
  156 s, all of it the extraction of ``route.odb``.
- Before the hold search took the margin in ps (so at 0 ps whatever the
  setting), with one round and with two: both gave the figures above (842 and
  838 s). The second round found no endpoint under the margin, since it reads
  placement estimates on the new nets.
- ``ECO_HOLD_MARGIN_PS=5``, ``ECO_HOLD_ROUNDS=2``: 541 endpoints in the first
  round and 5 more in the second (scan enables of ``u_config.command_data``
  and an SRAM data input) got buffers, 1,059 nets. The router's rounds left
  428, 46, 35, 25, 25 and 25 violations, the last 25 all M2 shorts against
  held nets, in 9 minutes for the first round and 17 GB. The first attempt,
  without the later passes, was stopped there. The second, with them, was
  killed for memory at 25 GB before its first pass ended, while the long
  detailed route beside it held 24 GB, so the later passes have not been seen
  to run.

Checks seen to fail
-------------------

- The timing comparison, given a ``route_slack.txt`` that claimed 5.0 and
  3.0 ps of hold before, on the ``eco.odb`` above::

     Error: extract.tcl, 63 ECO made timing worse: hold at SS 2.1 ps, 5.0 ps before; hold at FF 0.1 ps, 3.0 ps before

- The check round the routed nets: the 67 violations above, from the same
  ``drt::check_drc`` command run by hand on the failed shortcut's database,
  not through ``eco_route.tcl``.

The checks on router violations, unrouted nets and altered held nets have not
been seen to fail.

Open
----

- Hold at FF is +0.1 ps, with no margin for sign-off's extraction, since the
  stage now buffers only endpoints under 0 ps. The worst endpoint after the
  ECO, ``u_datapath.u_ir.unit_bits[36]_reg/D`` at FF, was at +0.07 ps before
  it too. A margin needs the later passes proven on a large change, less
  memory (about 17 GB for 1,059 nets), and a new extraction between rounds.
- ``eco.odb`` keeps stored access points only on the 22,697 pins that the
  router worked on (``route.odb`` had them on 204,145). Nothing downstream
  reads them, and a later router run finds them again.
- ``eco.odb`` is 100 MB against 91 MB for ``route.odb``, with the same
  wires, guides and special wires; the cause was not looked into.
- The check round the routed nets needs much memory: one run of it was
  killed at 25 GB beside a 24 GB detailed route, and one was ended from
  outside. In ``make signoff`` the stage runs alone, but it has not yet run
  to the end with the current scripts.
- Not run on ``eco.odb``: the finish stage, a whole-block ``drt::check_drc``
  and sign-off. The technology LEF states no antenna rules, so the flow
  cannot see an antenna that the rerouted nets break, and sign-off's antenna
  check has not seen them.
- The runs still sourced ``flow/cut_resistance.tcl`` in ``flow/extract.tcl``,
  which ``356b516`` had dropped as already covered by ``flow/corners.tcl`` and
  which is now gone. The routed figures came out as before (20.4, -5.4,
  248.0, -3.4).

On the full pass of ``1a913bf``
-------------------------------

The stage first ran in ``make signoff`` at ``a52c2bd`` on the pass's own
routed database. Its extraction read setup +3.5 ps at SS and hold +3.2 ps at
FF with no endpoint under 0 ps, so it passed ``route.odb`` on. The whole
sign-off run then found hold misses of up to -4.0 ps at FF on 8 link inputs
(``runs/signoff.rst``), with setup equal to the flow's figure.

Both extractions are the same, so the difference lay in the timing. The link
inputs' budgets count from a reference register that the constraints choose by
its clock arrival when they are read. The flow read the constraints before
the parasitics, so it chose the register by ideal-wire arrivals, and that
register's extracted arrival at FF was 167.6 ps where sign-off's choice sat at
160.3 ps. Every input launch moved by the 7.3 ps difference::

   flow   clock network delay (propagated) 167.6   input external delay   ...   3.2 slack (MET)
   signoff  u_stream.g_out[1].u_out.g_word[4].stored[19]_reg/CLK  0.1603   ...  -0.0040 slack (VIOLATED)

``flow/corner_slack.tcl`` (``f5cac44``) now times each corner in a session of
its own, reading the SPEF before and after the constraints, and the ECO takes
its hold endpoints from there. On a copy of the pass's routed database it gave
sign-off's figures exactly: setup +3.5 ps at SS and +245.2 ps at FF, hold
+5.8 ps at SS and -4.0 ps at FF on 8 endpoints, and 15 slew misses at SS.

The same change let the ECO repair slew when the extraction shows misses. In
``make signoff`` at ``f5cac44`` it put 8 hold buffers ahead of the 8 link
input registers and ``repair_design`` mended 3 slew violations, 19 nets in all.
The first routing pass left one short, and the passes that took up only the
ECO's own nets left two and then three, all on one new net::

   violation type: Short
        srcs: net:_14674_ net:net17876
        bbox = (137.1550, 66.0960) - (137.2190, 66.1140) on Layer M2
   Error: eco_route.tcl, 157 ECO route left 3 violations on 3 nets (eco_drc.rpt): _14674_ net17876 net6518

The repair's buffer had been legalized where its pin could be reached only
across two held M2 wires. Taking up the held nets as well fails in this
session, because their stored guides no longer reach their pins once the
others have moved (``DRT-0218`` on the first try), so the slew repair is off
(``ECO_SLEW_REPAIR = 0``, ``8cc7674``) and the 15 slew misses stay open. A
fix would give the held neighbours of a failed net new guides from an
incremental global route in the routing session, or keep the repair's new
cells clear of crowded M2.

With the slew repair off, the stage at ``3c71148`` put one buffer ahead of
each of the 8 link input registers that missed at FF, routed 11 nets clean in
one pass, and then stopped on its own check::

   route at ff: setup 245.2 ps, hold -4.0 ps, 8 endpoints under 0 ps of hold, 0 slew misses
   eco at ff: setup 245.2 ps, hold -4.5 ps, 4 endpoints under 0 ps of hold, 0 slew misses
   Error: corner_slack.tcl, 65 ECO made timing worse at ff: hold -4.5 ps, under -4.0 ps

The 8 registers share three port nets (``link_in_data[8]``, ``[9]`` and
``[42]`` of stream 1, each through its port buffer to the four FIFO entries).
A BUFx2 input is lighter than a register's data pin, so the buffered nets got
faster and their other loads missed instead. From ``7576146`` a hold buffer
takes every register input of the missing endpoint's net that has setup room.

At ``0f4c4d8`` (the groups taken from the timer's own pin names; the first
try at ``7576146`` gave the database's escaped names, matched nothing and
passed the routed database on, which the stage now refuses), the ECO ran in
``make signoff`` in 627 s on 10 threads:

.. list-table::
   :header-rows: 1

   * - Figure (one corner a session, scan enable free for hold)
     - ``route.odb``
     - ``eco.odb``
   * - Setup slack SS / FF (ps)
     - +3.5 / +245.2
     - +3.5 / +245.2
   * - Hold slack SS / FF (ps)
     - +5.8 / -4.0
     - +12.7 / +0.5
   * - Endpoints under 0 ps of hold
     - 8
     - 0
   * - Slew misses at SS
     - 15
     - 15
   * - Hold buffers, nets routed, router violations
     - 
     - 3 (8 loads each), 6, 0 after one pass

::

   ECO: eco_hold_117882 at (15.174, 50.220) ahead of 8 loads of net6745
   ECO: eco_hold_217883 at (57.726, 49.410) ahead of 8 loads of net6719
   ECO: eco_hold_317884 at (17.820, 49.140) ahead of 8 loads of net6746
   ECO: pass 1, 6 nets to route, 61309 held
   ECO: pass 1 left 0 violations on 0 nets

After the pass, the stage was made simpler with its decisions unchanged: the
search for later rounds' endpoints is gone (it timed both corners in one
session, with the constraints read before the parasitics, and never ran at one
round), ``ECO_HOLD_ROUNDS`` above 1 now stops the stage, and ``flow/eco.tcl``
and ``flow/extract.tcl`` read the constraints again after the parasitics. Run
as make runs it on a copy of the pass's routed database, it put the same 3
buffers at the same places and routed the same 6 nets clean in one pass, and
its extraction equals the pass's byte for byte apart from the date (hold +12.7
ps at SS, +0.5 at FF; 1,070 s on 10 threads beside other work). The routed row
of ``flow/extract.tcl``'s summary, both corners in one session, now reads hold
+4.1 ps at SS and -4.5 ps at FF, where it read +19.5 and +3.2 with the
constraints first; sign-off, one corner a session, reads +5.8 and -4.0, as
``flow/corner_slack.tcl`` does. The ECO's decisions rest on the latter.

Third pass, at ``f8b51c6``
--------------------------

The routed database of the third pass read -1.4 ps of setup at SS after
extraction (one corner a session), with hold at +14.1 and +4.9 ps and no slew
miss. The stage's setup repair, which runs only on a setup miss, swapped the
threshold voltage of 16 cells on the extracted parasitics and needed no
hold buffer. 55 nets were routed again, in one pass without violations::

   route at ss: setup -1.4 ps, hold 14.1 ps, 0 endpoints under 0 ps of hold, 0 slew misses
   route at ff: setup 223.1 ps, hold 4.9 ps, 0 endpoints under 0 ps of hold, 0 slew misses
   ECO: 55 nets to route again: ...
   ECO: pass 1, 55 nets to route, 61406 held
   ECO: pass 1 left 0 violations on 0 nets
   ECO: WARNING 19 markers round the changed nets (eco_check_drc.rpt)
   eco at ss: setup 19.9 ps, hold 14.1 ps, 0 endpoints under 0 ps of hold, 0 slew misses
   eco at ff: setup 223.4 ps, hold 5.1 ps, 0 endpoints under 0 ps of hold, 0 slew misses

The stage took 1,339 s on 10 threads. The 19 markers of the check round the
changed nets are a warning only; sign-off's routing and DRC checks judge the
final database.

The whole run of the pass then failed its routing check on those 55 nets:
21 violations, all between a rerouted net and a held neighbour (corner
spacing on M2 and M4, end-of-line keep-out and spacing on M2 to M4;
``runs/excerpts/signoff_pass3.txt``). The router saw the neighbours only as
special wires, and these rules are not held against special wires. The
stage's own check round the changed nets had reported 19 markers as a
warning.

A threshold-voltage swap needs no new wire, since ASAP7's flavours of a cell
differ only in their implant layers (the R, L and SL LEFs of each cell are
equal but for the RVTN/RVTP, LVTN/LVTP or SLVTN/SLVTP obstructions). A copy
of the stage that compares cells by their pin shapes and routing
obstructions, not by master name, found no net to route again on the pass's
routed database, but the same 55 nets still came to the routing step without
wires. A second copy with the count of unwired nets printed between the steps
found the step:

.. list-table::
   :header-rows: 1

   * - After
     - Signal nets without a wire
   * - reading the routed database, ``global_route -start_incremental``
     - 0
   * - ``repair_timing -setup`` (16 threshold-voltage swaps)
     - 55
   * - legalization, ``global_route -end_incremental``
     - 55

The repair itself takes up the wires of every net of a cell that it swaps.
The database's own ``swapMaster`` keeps them: swapping ``_50607_`` from
OR4x1 (R) to OR4x1 (L) on the routed database left the wire of ``_17596_`` in
place. So the ECO can keep its swaps' wires by copying the wires before the
repair and putting them back on the nets whose pins kept their shapes, or by
applying the repair's swaps with ``swapMaster`` to the routed database.

The stage now does the first. ``flow/eco.tcl`` compares cells by footprint
(size, pin shapes and routing obstructions), copies every routed net's wire
into its global-wire slot before the repair, and after the closing
incremental route puts the copy back on each net whose pins kept their
shapes; ``flow/eco_route.tcl`` writes the database straight on when no net is
left to route. On a copy of the third pass's routed database::

   ECO: 0 nets to route again:
   ECO: wires put back on 55 nets whose pins kept their shapes
   ECO: 16 cells new or of another master
   ECO: no net to route
   eco at ss: setup 20.1 ps, hold 14.1 ps, 0 endpoints under 0 ps of hold, 0 slew misses
   eco at ff: setup 223.1 ps, hold 4.9 ps, 0 endpoints under 0 ps of hold, 0 slew misses
   FAIL  routing      6 of 7 items passed, 400 s
           fail pending/*: nothing fails under the pending row vc_cluster:routing: remove the row

(``runs/excerpts/eco_wires_kept.txt``). Keeping a wire and putting it back
is now shared with ``flow/eco_route.tcl``, which holds routed nets the same
way (``flow/wires.tcl``); rerun after that change, the stage gave an equal
extraction, and its routing step, given the 55 unwired nets, the pass's own
lines. The finish stage on that database and ``signoff run --only routing`` then
found no violation: the check failed only on the pending row, which has
nothing under it on this copy (``routing 6 of 7 items passed``, "nothing fails
under the pending row vc_cluster:routing"). The row stays until a whole pass
runs with the mended stage.

In the fourth pass (``make signoff`` at ``bf4209a``) the extracted route had
no setup, hold or slew miss (+9.0 ps setup at SS, +5.6 ps hold at FF), so the
stage reported "no change" and passed the routed database on. The kept and
restored wires therefore did not run in a whole pass; the routing check of
that pass found no violation, and its pending row is gone.

The check round the changed nets
--------------------------------

The check after the ECO's routing used to print a warning only. It now runs
in ``flow/eco_check.tcl``, a session of its own that reads the written
``eco.odb`` and the list of nets routed again, checks 5 um round their cells
at the two tilings of the finish stage (``flow/drc_tiling.tcl``) and stops
the recipe on any marker that both report. It runs apart from the routing
session because there the checker still holds the held nets as the router's
special wires: on a small routed database of the flow's example design
(``gcd`` on the ASAP7 platform, routed in a folder outside the project), with
a short laid between two held nets, the check inside the routing session
reported no marker (that log was not kept), while ``flow/eco_check.tcl`` on
the written database, and on a clean copy, gave::

   ECO: 7 DRC markers found at both tilings, of 7 and 7
   Error: eco_check.tcl, 37 ECO check left 7 DRC markers round the changed nets (eco_check_drc.rpt)
   violation type: Short
           srcs: net:_003_ net:_004_

   ECO: 0 DRC markers found at both tilings, of 0 and 0

``make check-fault-eco`` on the scratch run's ``eco.odb`` of the 1.1 flow
(``runs/scan-groups.rst``) replaced the wiring of net ``_00005_`` by one M2
segment on a wire of ``_00004_`` and ran the check on that copy, which
stopped in 78 s::

   bad_inputs: the wiring of _00005_ replaced by M2 on that of _00004_, 102.393 to 103.761 um at y = 127.557 um
   ECO: check of 96790 121090 113216 144590 (dbu)
   ECO: 7 DRC markers found at both tilings, of 9 and 11
   Error: eco_check.tcl, 37 ECO check left 7 DRC markers round the changed nets (eco_check_drc.rpt)
   violation type: Short
           srcs: net:_00004_ net:_00005_
           bbox = (102.3840, 127.5480) - (103.7700, 127.5660) on Layer M2

In that run the extracted route had no miss (+23.6 ps setup at SS, +4.6 ps
hold at FF), so the ECO changed nothing and the check itself did not run in
the stage.

Flavour swap for slew, 1.1 pass
-------------------------------

The 1.1 pass (``make signoff`` at ``d1a41f2`` from an empty build folder,
``runs/signoff.rst``) routed with one slew miss at SS, which the extraction
showed and the ECO, with its slew repair off, passed on::

   route at ss: setup 22.7 ps, hold 18.4 ps, 0 endpoints under 0 ps of hold, 1 slew misses
   ECO: setup 22.7 ps, hold 7.1 ps at the worse corner, 0 hold misses, 1 slew misses
   ECO: no change, route.odb passed on

Sign-off's ``electrical`` check failed on it in ``func`` and ``shift``:
``_51848_/A 0.3213 ns (at most 0.32)``. The pin is the input of an inverter
at (126, 65) um on net ``_02702_``, which ``row_q[6]`` of bank 6's row
address, an ``SDFHx1_ASAP7_75t_L`` at (38, 65) um, drives through 88 um of
wire (23.2 fF) beside the scan input of ``row_q[4]``. ``report_check_types
-max_slew -violators`` and ``report_net`` on the pass's final database at SS,
with the views' extraction::

   _51848_/A                             320.0  321.3   -1.3 (VIOLATED)
   Net _02702_
    Wire capacitance: 23.22-23.22
   Driver pins
    u_stream.g_bank[6].u_bank.row_q[6]_reg/QN output (SDFHx1_ASAP7_75t_L) (38, 65)
   Load pins
    _51848_/A input (INVx1_ASAP7_75t_R) 0.42-0.58 (126, 65)
    u_stream.g_bank[6].u_bank.row_q[4]_reg/SI input (SDFHx1_ASAP7_75t_L) 0.45-0.57 (36, 64)

The ECO now swaps the driver of each net over its slew limit to the next
faster flavour of the same footprint (``ECO_SLEW_SWAP``, ``a6d692c``): the
flavours differ only in their implant layers, so every wire stays, and no net
is routed again. The pins come from ``report_check_types -max_slew
-violators``, and a line of that report that does not parse, or a count that
differs from ``sta::max_slew_violation_count``, stops the stage. On a copy of
the pass's routed database, the recipe's steps in their own folder gave::

   ECO: _51848_/A misses its slew limit; u_stream.g_bank\[6\].u_bank.row_q\[6\]_reg swapped from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   ECO: 1 drivers swapped for slew, 0 slew misses left on these parasitics
   ECO: 0 nets to route again: 
   ECO: wires put back on 5 nets whose pins kept their shapes
   ECO: 1 cells new or of another master
   ECO: no net to route
   ECO: no net was routed again, so none is checked
   eco at ss: setup 22.7 ps, hold 18.4 ps, 0 endpoints under 0 ps of hold, 0 slew misses
   eco at ff: setup 240.3 ps, hold 7.1 ps, 0 endpoints under 0 ps of hold, 0 slew misses

The five nets whose wires were put back are the first case of that mend
inside a run of the stage; the global route's incremental end had taken
their wires although their pins kept their shapes.
