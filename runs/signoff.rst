signoff: whole runs on the final database
=========================================

``signoff run signoff/vc_cluster.toml --out build/signoff/vc_cluster`` ran on
the final database, netlist and GDS of the first full pass, both modes at SS,
TT and FF. The flow was that of ``edb84d9``, with the ECO stage making no
change (its routing step was off), so the final database is the detailed
route with fill. The verdict lines are in
``runs/excerpts/signoff_first_whole.txt``.

First whole run
---------------

Every check ran. The checks of function, logic, placement, macros, grid,
antenna, power, IR at the first feed-point offset, corners, parasitics, sdc,
constrained, exceptions and goals passed; they failed only because their
pending rows (written before a final database existed) no longer had anything
under them, and those rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, SS / TT / FF (func)
     - +20.4 / +200.5 / +244.2 ps
   * - Hold slack, SS / TT / FF (func and shift)
     - -2.4 / +0.7 / -3.4 ps, 4 of 22,477 endpoints
   * - Clock arrival at the registers, SS / TT / FF
     - 285 / 213 / 173 ps
   * - Power on the workload (TT)
     - 51.2 mW, of which the SRAMs 35.9 mW and the clock 4.4 mW
   * - Static IR drop, feed points at offset a
     - 2.18% (15.3 mV), limit 3%
   * - Placed cells, cell area, utilization
     - 54,991 cells, 8,858 um2, 56.1%
   * - Wire, vias
     - 458 mm, 607,518

The misses that are not pending-row only:

- Routing and DRC. extract_parasitics drops the router's patches from the
  database in memory, and the ECO stage wrote its database after
  extracting::

     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
     fail rule/V1.M2.EN.2: 17208 of 'enclosure of V1 by M2 on one side : 5nm' ...

  The router itself had ended with no violation. Extraction now runs in a
  session of its own (``flow/extract.tcl``, at ``185b0ca``).
- GDS against the database: 13 wires, vias or pins on M2 missing from the
  GDS (check gds/wires, in drc and lvs). The cause is not yet found.
- Hold: 4 endpoints miss by at most 3.4 ps (a link input's FIFO entry at SS,
  a scan input at FF). The global-route estimates had met them by 1.7 ps at
  FF and 7.1 ps at SS.
- Electrical: 5 pins at 325 ps slew at SS against 320 ps, and 78 ports that
  meet logic with no buffer (the flow had no ``buffer_ports``).
- Clocks: clock-pin slew at TT of 83.9 ps on 2 pins
  (``u_config.stall_seen_reg/CLK``), against the 60 ps of ASAP7. Port
  registers passed, within the 5% of the period.

IR at the second offset
-----------------------

``signoff run signoff/vc_cluster.toml -D feed=b --only ir`` on the same
database first failed::

   fail drop/VSS: 4.2474 % (at most 3), 29.7 mV at u_stream.g_bank[0].u_bank.u_sram.u_ram (15.01, 22.944)
   note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 12 points of power.sources

At offset b the generator began the VSS bumps at 50 um, though the chip's
40 um grid also puts a row and a column at 10 um over the block, so the
lower-left SRF bank had no VSS bump within 45 um. With each rail's grid
started at its offset modulo the pitch (``86d3584``), offset b has 20 VSS
points and offset a is unchanged. The run then passed::

   PASS  ir           2 of 2 items passed, 499 s
   note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 20 points of power.sources

.. list-table::
   :header-rows: 1

   * - Offset
     - Feed points, VDD / VSS
     - Worst static drop
   * - a
     - 20 / 16
     - 2.18% (15.3 mV)
   * - b
     - 16 / 20
     - 1.82% (12.7 mV)

The own checks (``make own-checks``) passed on the same final database and
netlist: scan shift through all nine chains in 99 s, the four-state reset
simulation, SLVT 7.4% of 54,991 cells, every register on a chain in the
listed order, and the outline.

Second whole run
----------------

The second final database is the same detailed route (flow at ``631bab2``)
taken through the extraction, ECO and finish stages of ``60a2184``:
extraction in its own session, no ECO change, fill and stream. These stages
were run with the make recipes' own commands and environment, because the
placement stage had changed in between (``1cdc2b5``) and make would have
started again from placement. ``runs/excerpts/signoff_second_whole.txt`` has
the verdict lines::

   SIGNOFF FAIL vc_cluster (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, drc and lvs failed only because their pending rows had nothing left
under them: with the patches kept, the router's check and the kit's deck found
no violation in the judged windows, the GDS held every shape of the database
(the 13 M2 shapes missing in the first run did not recur, and their cause
was not found), and no net was open or shorted. Those rows are gone. A third run on the same database, with only the four
open rows pending, gave (``runs/excerpts/signoff_third_whole.txt``)::

   SIGNOFF OPEN vc_cluster (not signed off): 25 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack at SS
     - +20.4 ps
     - +20.4 ps
   * - Hold slack, SS / TT / FF
     - -2.4 / +0.7 / -3.4 ps
     - -2.4 / +0.7 / -3.4 ps
   * - Router violations, deck markers judged
     - 20,402, 18,324
     - 0, 0
   * - Shapes missing from the GDS
     - 13
     - 0
   * - Clock latency, skew, port registers (SS)
     - 285, 67, 31.2 ps
     - 285, 67, 31.2 ps
   * - Power, static IR drop at offset a
     - 51.2 mW, 2.18%
     - 51.2 mW, 2.18%

What stays open is in ``signoff/pending``: four hold endpoints, two clock pins
whose slew is 84 ps at TT, five pins 5 ps over the slew limit at SS, and 78
ports with no buffer. The last two are mended in the flow from placement
(``1cdc2b5``, ``27b70c1``), which needs a new pass through detailed routing.
The own checks passed again on this database and netlist.

Hand-off views
--------------

The views stage's commands (``flow/views.tcl`` once for each corner in a
session of its own, then ``flow/abstract.tcl``) ran on the second final
database and wrote the LEF abstract, Liberty and SPEF at SS, TT and FF, the
constraints, the netlist and the GDS into ``build/views``. They read the
constraints without ``set_driving_cell``, so their clock arrivals (262 ps mean
at SS) and hold figures (-17.8 ps at SS from ideal input edges) are those of
the block's own pins and differ from sign-off's.

Second full pass: make signoff from a clean checkout
----------------------------------------------------

``make signoff`` ran in a fresh clone with an empty build folder. The
checkout started at ``4b16bd6``, and the clone was brought forward between
stages, so that each stage ran from the commit that was current when make
reached it, and make redid a stage only when its inputs' content changed:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit of the flow
   * - synthesis, floorplan, power grid, placement
     - ``4b16bd6`` (unchanged since, so a clean make at the head rebuilds the
       same databases)
   * - clock trees and repair, global route, detailed route
     - ``1a913bf``
   * - extraction and ECO, finish, views, whole run 1
     - ``a52c2bd`` to ``a63daac``
   * - extraction and ECO, finish, views
     - ``0f4c4d8``, views committed at ``4b1953d``
   * - last whole run, IR at offset b, own checks
     - ``a2ab41a``

Run 1 (``runs/excerpts/signoff_pass2_run1.txt``) judged the routed database
with no ECO change. It gave SIGNOFF FAIL with 24 checks passed, and showed
that the clock fixes of the pass had worked: clock-pin slew 47.8 ps at TT
(60 allowed), port registers 44.9 ps from the mean (55.5 allowed), the
``clocks`` row of ``signoff/pending`` left with nothing under it, and every
port buffered. It also found what the flow's own figures had missed: hold
-4.0 ps at FF on 8 link inputs, from a reference register chosen before the
parasitics were read (``runs/eco.rst``), slew 356 ps at SS on 15 pins, and
four gate-simulation runs that failed with one seed, from the testbench's
reset order (``runs/gatesim.rst``). IR at offset b passed at 1.82%, and the
own checks passed on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - Setup slack, SS / TT / FF (func)
     - +3.5 / +191.1 / +245.2 ps
   * - Hold slack, SS / TT / FF (func and shift)
     - +5.8 / -0.3 / -4.0 ps, 8 of 22,477 endpoints at FF
   * - Clock arrival at the registers (SS), skew, port registers
     - 285 ps, 80 ps, 44.9 ps
   * - Clock-pin slew at TT
     - 47.8 ps
   * - Slew at SS
     - 356 ps on 15 pins (320 allowed)
   * - Power on the workload (TT)
     - 51.4 mW, of which the SRAMs 35.9 mW and the clock 4.5 mW
   * - Static IR drop, offsets a and b
     - 2.18%, 1.82%
   * - Placed cells, cell area, utilization
     - 61,300 cells, 9,295 um2, 57.7%
   * - Gate simulation
     - 4 runs of seed 2 fail (ring, streams, units, workload)

Between run 1 and the last run the ECO stage was mended three times on this
database (``runs/eco.rst``), and the testbench's power-up was mended
(``runs/gatesim.rst``). Three ``make signoff`` attempts stopped in the ECO
stage, as its checks require, and one went no further than make itself:
``signoff`` was not a phony target, and the folder ``signoff/`` looked newer
than the views (``a2ab41a``). The last run judged the final database after an
ECO of 3 hold buffers (``runs/excerpts/signoff_pass2_last.txt``): SIGNOFF
OPEN, 27 checks passed, open only electrical (slew) and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Last run
   * - Setup slack, SS / TT / FF (func)
     - +3.5 / +191.1 / +245.2 ps
     - +3.5 / +191.1 / +245.2 ps
   * - Hold slack, SS / TT / FF (func and shift)
     - +5.8 / -0.3 / -4.0 ps, 8 endpoints at FF
     - +12.7 / +6.2 / +0.5 ps
   * - Clock arrival (SS), skew, port registers, clock-pin slew at TT
     - 285 ps, 80 ps, 44.9 ps, 47.8 ps
     - 285 ps, 80 ps, 44.9 ps, 47.8 ps
   * - Slew at SS
     - 356 ps on 15 pins
     - 356 ps on 15 pins
   * - Gate simulation
     - 20 of 24 items
     - 24 of 24 items
   * - Power on the workload (TT)
     - 51.4 mW
     - 51.3 mW
   * - Static IR drop, offsets a and b
     - 2.18%, 1.82%
     - 2.18%, 1.82%
   * - Placed cells, cell area, utilization
     - 61,300, 9,295 um2, 57.7%
     - 61,303, 9,296 um2, 57.7%
   * - Wire, vias
     - not read
     - 463 mm, 634,344

The slew misses are on long nets whose routed delay exceeds the global-route
estimate (``place4820/A`` and the ``B2`` inputs of four like gates,
``_51553_``, ``_51750_``, ``_51931_``, ``_52143_``). The ECO's slew repair
(``ECO_SLEW_REPAIR``) mended three of them on a copy but its new buffer could
not be routed between held wires, so it is off and the row stays pending.

Third pass, at ``f8b51c6``
--------------------------

``make signoff`` ran uninterrupted at ``f8b51c6`` in a fresh clone whose build
folder started empty, with a copy of the lock's source folder beside it, so the lock
check compared and passed. Nothing was pulled into the clone while it ran. It
started at 22:16 UTC; placement took 634 s, the tree and its repair 2,950 s,
global route 883 s, detailed route 6,681 s on 10 threads (17,028 violations
to 0 in five rounds) and the ECO 1,339 s. The flow read the constraints after
the parasitics in every stage, estimated with the fitted layer R and C and
repaired to the derived margins (``doc/margins.rst``). An earlier start at
``e90117c`` was stopped in the tree stage when CI at that commit failed.

The whole run on the final database gives SIGNOFF FAIL, 26 checks passed
(``runs/excerpts/signoff_pass3.txt``)::

   FAIL  routing      5 of 12 items passed, 784 s
           fail rules/Corner_Spacing/M2: 4 in build/signoff/vc_cluster/routing/violations.txt: ...
   FAIL  electrical   13 of 14 items passed, 244 s
           fail pending/*: nothing fails under the pending row vc_cluster:electrical: remove the row
   FAIL  rebuilt      1 of 4 items passed, 1 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vc_cluster (not signed off): 26 passed; failed: routing, electrical, rebuilt; open: record; ...


- routing: 21 violations on nets that the ECO routed again (``runs/eco.rst``);
- electrical: only the stale pending row; slew, capacitance and fanout pass,
  so the row is gone;
- rebuilt: the three Liberty views moved with the new database; they are
  committed from this build (``make commit-views`` in the clone), and
  ``--only rebuilt`` then passes on it. No flow input changed;
- record: open, since no whole run has passed.

The same ``make signoff`` then passed the IR check at offset b (1.82%,
12.7 mV) and every own check (scan shift through the nine chains on the final
netlist, four-state reset, SLVT share 6.5% of 61,449 cells, chain order and
coverage, outline); the read-back of the views passed at SS, TT and FF. It
took 250 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass, last run
     - Third pass
   * - Setup slack, SS / TT / FF (func)
     - +3.5 / +191.1 / +245.2 ps
     - +19.9 / +173.6 / +223.4 ps
   * - Hold slack, SS / TT / FF (func and shift)
     - +12.7 / +6.2 / +0.5 ps
     - +14.1 / +9.9 / +5.1 ps
   * - Slew at SS
     - 356 ps on 15 pins
     - met
   * - Clock arrival (SS), skew, port registers, clock-pin slew
     - 285 ps, 80 ps, 44.9 ps, 47.8 ps
     - 286.5 ps, 78.6 ps, 45.1 ps, 35.4 ps
   * - Placed cells, cell area
     - 61,303, 9,296 um2
     - 61,449, 9,309 um2
   * - Router violations, wire
     - 0, 463 mm
     - 21, 463.4 mm
   * - Power on the workload (TT)
     - 51.3 mW
     - 51.4 mW
   * - Static IR drop, offsets a and b
     - 2.18%, 1.82%
     - 2.18%, 1.82%
   * - Gate simulation
     - 24 of 24 items
     - 24 of 24 items

Slew is met: the fitted estimate and the 28% margin had the global-route
repair buffer 10 nets. Setup after extraction was -1.4 ps before the ECO,
which the ECO's swaps took to +19.9 ps; the global-route repair had reached
+45.2 ps, but its closing incremental route took the repaired paths back to
+30.2 ps (``runs/global-route.rst``).

The five worst setup paths at SS after the ECO (sign-off's
``timing/func/SS/setup.rpt``) all start at ``u_stream.g_in[0].u_in.read_ptr[1]_reg``, the read pointer
of stream input 0, and run through the SRF bank arbitration:

.. list-table::
   :header-rows: 1

   * - End point
     - Slack (ps)
     - What dominates
   * - ``u_stream.g_bank[6].u_bank.u_access_gate.u_icg/ENA``
     - +19.9
     - the last gate, ``_81467_`` (NAND3x1, SLVT), drives 19.6 fF at 225 ps of
       slew (100 ps of delay), and the clock gate's setup is 58.5 ps
   * - ``u_stream.g_bank[7].u_bank.wdata_q[25]_reg/D``
     - +37.9
     - the 64-load write-data select net of ``place3949`` (BUFx5, 51.1 fF),
       whose slow slew gives the ``_52122_`` AO222x2 ahead of the register
       174 ps
   * - ``u_stream.g_bank[7].u_bank.wdata_q[48]_reg/D``
     - +39.0
     - the same select net
   * - ``u_stream.g_bank[6].u_bank.u_write_gate.u_icg/ENA``
     - +39.5
     - the bank's write-gate enable after the same arbitration
   * - ``u_stream.g_bank[7].u_bank.wdata_q[23]_reg/D``
     - +40.3
     - the same select net

Hold buffers, counted by ``scripts/hold_buffers.tcl`` on each pass's
global-route database:

.. list-table::
   :header-rows: 1

   * - Pass
     - Hold buffers
     - Shift-only paths
     - Functional paths
     - Area (um2)
   * - second (``1a913bf``)
     - 10,341
     - 9,220
     - 1,121
     - 753.9
   * - third (``f8b51c6``)
     - 10,457
     - 9,204
     - 1,253
     - 762.3

The functional count rose by 132, spread over many groups (the scratchpad's
from 30 to 44, the largest rise); the repairs after the tree and at global
route now read the constraints after the parasitics. The share of each cause
was not traced.

Fourth pass, at ``bf4209a``
---------------------------

``make signoff`` ran uninterrupted at ``bf4209a`` in a fresh clone whose build
folder started empty, with a copy of the lock's source folder beside it; nothing was
pulled into the clone while it ran, and CI passed at that commit. It started
at 03:42 UTC and took 243 minutes: placement 859 s, the tree and its repair
2,930 s, global route 1,154 s, detailed route 6,567 s on 10 threads (16,935
violations to 0 in seven rounds), extraction and the ECO 331 s
(``runs/excerpts/signoff_pass4.txt``). Beside the pass ran only CI and, during
placement, the release run on the third pass's build.

The flow's own one-corner figures (``build/flow/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - after the tree and its repair
     - +41.9
     - +25.6
     - +10.1
   * - global route, before repair
     - +29.0
     - +18.3
     - +1.1
   * - global route, repaired (two setup rounds, hold between them)
     - +45.8
     - +23.9
     - +9.6
   * - routed and extracted
     - +9.0
     - +14.5
     - +5.7

The two setup rounds at global route are in ``runs/global-route.rst``.
Extraction read +9.0 ps, 36.8 ps below the estimate, within the 45 ps margin
of ``doc/margins.rst``. With no endpoint under zero,
the ECO changed nothing and passed the routed database on, so the routing
that sign-off judged is the detailed router's own, with no net routed again.

The whole run on the final database gives SIGNOFF FAIL, 27 checks passed::

   FAIL  rebuilt      1 of 4 items passed, 1 s
           fail views/vc_cluster_ss.lib: 1338 entries differ from build/views/vc_cluster_ss.lib: ...
   FAIL  routing      6 of 7 items passed, 699 s
           fail pending/*: nothing fails under the pending row vc_cluster:routing: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vc_cluster (not signed off): 27 passed; failed: routing, rebuilt; open: record; ...

- routing: no violation; only the pending row, written for the third pass's
  ECO, had nothing under it. The row is gone;
- rebuilt: the three Liberty views moved with the new database (the LEF is
  equal); they are committed from this build (``06003cd``). No flow input
  changed;
- record: open, since no whole run had passed; written from this build by
  ``--record`` (below).

The same ``make signoff`` passed the IR check at offset b (1.82%) and every own
check (scan shift through the nine chains on the final netlist in 143 s,
four-state reset, SLVT 6.5% of 61,439 cells, chain order and coverage,
outline); the read-back of the views passed at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - Setup slack, SS / TT / FF (func)
     - +19.9 / +173.6 / +223.4 ps
     - +9.0 / +173.4 / +222.7 ps
   * - Hold slack, SS / TT / FF (func and shift)
     - +14.1 / +9.9 / +5.1 ps
     - +15.0 / +11.1 / +5.6 ps
   * - Slew, capacitance, fanout
     - met
     - met
   * - Clock arrival (SS), skew, port registers, clock-pin slew
     - 286.5 ps, 78.6 ps, 45.1 ps, 35.4 ps
     - 286.3 ps, 77.8 ps, 43.7 ps, 44.2 ps
   * - Placed cells, cell area, utilization
     - 61,449, 9,309 um2, 57.8%
     - 61,439, 9,308 um2, 57.8%
   * - Router violations, wire, vias
     - 21, 463.4 mm, 636,824
     - 0, 463.1 mm, 636,160
   * - Power on the workload (TT)
     - 51.4 mW
     - 51.4 mW
   * - Static IR drop, offsets a and b
     - 2.18%, 1.82%
     - 2.18%, 1.82%
   * - Gate simulation
     - 24 of 24 items
     - 24 of 24 items

Setup at SS is 10.9 ps thinner than the third pass's, whose ECO had swapped 16
cells' threshold voltage from -1.4 ps; here extraction found no miss, so the
ECO had nothing to do. The five worst setup paths at SS (sign-off's
``timing/func/SS/setup.rpt``, lines in ``runs/excerpts/pass4_details.txt``)
all start at ``u_stream.g_region[3].u_region.size[0]_reg`` and end at write-data registers
of SRF bank 7, through the bank arbitration:

.. list-table::
   :header-rows: 1

   * - End point
     - Slack (ps)
   * - ``u_stream.g_bank[7].u_bank.wdata_q[44]_reg/D``
     - +9.0
   * - ``u_stream.g_bank[7].u_bank.wdata_q[47]_reg/D``
     - +10.1
   * - ``u_stream.g_bank[7].u_bank.wdata_q[56]_reg/D``
     - +10.1
   * - ``u_stream.g_bank[7].u_bank.wdata_q[34]_reg/D``
     - +10.4
   * - ``u_stream.g_bank[7].u_bank.wdata_q[20]_reg/D``
     - +10.4

Two things dominate the worst of them. The launching register sits behind the
region's clock gate and two levels of its own tree, and its clock arrives at
325.8 ps against 252.6 ps at the capturing register behind bank 7's write
gate, so 73 ps of the period go to skew. And, as in the third pass, the
64-load write-data select net of ``place3946`` (BUFx5, 52.1 fF, 110 ps of
slew) makes the ``_52097_`` AO222x2 ahead of the register take 185 ps.

Hold buffers on this pass's global-route database (``scripts/hold_buffers.tcl``,
``runs/excerpts/pass4_details.txt``):
10,449 in all, 761.7 um2, 9,207 of them on shift-only paths and 1,242 on
functional ones (third pass: 10,457, 9,204 and 1,253).

The views were committed from the pass's build and the two pending rows
removed (``06003cd``); no flow input changed, so the clone was moved to that
commit with its build as it was. ``signoff run signoff/vc_cluster.toml
--record`` on that build then gave (``runs/excerpts/signoff_record_pass4.txt``)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  routing      6 of 6 items passed, 704 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vc_cluster: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff.csv`` is that run's output, committed as written.

Release 1.0, at ``478bd23``
---------------------------

``runs/signoff.csv`` was committed at ``478bd23`` with the records above, and
the clone was moved to that commit with its build as it was. ``make signoff``
there redid no stage (no stamp changed) and took 42 minutes: the read-back
passed at SS, TT and FF, the whole run gave SIGNOFF PASS with 30 checks
passed and the record compared (21 of 21 figures), the IR run at offset b
passed (1.82%), and every own check passed
(``runs/excerpts/signoff_final_478bd23.txt``)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vc_cluster: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/vc_cluster.toml --release`` at the same commit, on the
same build and with the lock's source folder beside the clone, gave SIGNOFF PASS, 30
passed (``runs/excerpts/release_478bd23.txt``). Its first start was killed by
the kernel's out-of-memory killer after 7 minutes, while it, ``make
signoff``'s own run and CI ran together; it was started again with its
out-of-memory score raised, so that any further shortage would stop it rather
than the other two. CI passed at ``478bd23`` (1,868 s). The release is named
by that commit in the README's releases table; it has no tag.

Release 1.1: the pass at ``d1a41f2``
------------------------------------

``make signoff`` at ``d1a41f2`` (which had landed with CI green) ran
uninterrupted in a fresh clone with an empty build folder and the lock's
source folder beside it, detailed routing on 14 threads. Beside it ran CI at
``71df62c`` during the tree and global route, short probes of 4 threads or
fewer, and, beside its whole sign-off run, the record run below. It took
17,907 s (``runs/excerpts/signoff_pass_1.1.txt``): placement 1,082 s, tree and
repair 2,766 s, global route and repair 1,510 s, detailed route 8,325 s (five
rounds, 17,888 violations after the first and none after the fifth),
extraction and ECO 405 s, finish 336 s, views 378 s, read-back 15 s, the
whole sign-off run 2,065 s, IR at offset b 612 s and the own checks 139 s.

Synthesis, floorplan, grid, placement and the tree before its repair were
byte-equal to those of the scratch run of the same flow (``76fc1ab``,
``runs/scan-groups.rst``). After the tree's repair the first difference in
the logs is ``optimize_mirroring``, which mirrored 17,962 instances here and
17,961 there from the same legal placement (HPWL 414,767.4 um before it in
both); ``cts.log`` of the pass against the scratch run's, the only lines that
differ::

   < [INFO DPL-0020] Mirrored 17962 instances
   > [INFO DPL-0020] Mirrored 17961 instances
   < [INFO DPL-0022] HPWL after           409155.0 u
   > [INFO DPL-0022] HPWL after           409154.4 u

``detailed_placement`` and ``optimize_mirroring`` run four times on the
scratch run's ``clock_tree.odb`` (before the repair, so not the same input),
twice at 1 and twice at 4 threads, each gave ``Mirrored 17088 instances``
and byte-equal databases, so the cause was not found. From there on the two
builds differ slightly: the pass's final database has 52,636 placed cells
(52,678), +22.7 ps of setup at SS (+23.6) and +7.1 ps of hold at FF (+4.6).

The whole run gave ``SIGNOFF FAIL vc_cluster (not signed off): 28 passed;
failed: electrical, rebuilt``. ``rebuilt`` failed because the Liberty views
moved with the database (the LEF did not); ``record`` passed against the
scratch run's ``runs/signoff.csv`` (21 of 21). ``electrical`` failed on one
pin, ``_51848_/A`` at 321.3 ps against Liberty's 320 ps at SS, in both modes:
the ECO had seen it and, with its slew repair off, passed the routed database
on (``runs/eco.rst``). IR at offset b passed (1.82%), and every own check
passed on the final database: scan shift through the nine chains (107 s), the
four-state reset, SLVT 7.7% of 52,636 cells, scan coverage and the outline.
The views were committed from that build (``21d68b5``), and ``signoff run
--record`` on it with them gave ``SIGNOFF FAIL ... 28 passed; failed:
electrical``.

Hold buffers on the pass's final database by ``scripts/hold_buffers.tcl``:
1,666 in all, 356 on shift-only paths (101 within a gate's flops, 246 at
boundaries, 9 after ``scan_in``), 1,310 on functional paths, no latch; the
same counts on its ``global_route.odb``, and 1,519 (323 shift-only) on its
``cts.odb`` (``runs/excerpts/signoff_pass_1.1.txt``).

Release 1.1, at ``a6d692c``
---------------------------

``a6d692c`` adds the ECO's flavour swap for slew (``runs/eco.rst``) to the
commit of the pass's views (``21d68b5``). A clone of it used a copy of the
pass's build folder, so that the pass's own outputs stayed as they were.
``make views`` there found the ECO stage's inputs changed and no earlier
stage's (their content stamps matched), and redid extraction and ECO (926 s,
beside the margins run), finishing (374 s) and views (428 s). The ECO swapped
``row_q[6]`` of bank 6 from ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_SL``,
left no slew miss at SS or FF, routed no net and kept setup (+22.7 ps at SS)
and hold (+7.1 ps at FF) as they were. The new views were equal to those of
``21d68b5``.

``make signoff`` at ``a6d692c`` on that build then redid no stage: the
read-back passed at SS, TT and FF, and the whole run gave ``SIGNOFF PASS
vc_cluster: 30 passed; not applicable: frozen, antenna, levels, faults``
(2,316 s), with ``record`` passing against the committed
``runs/signoff.csv`` (21 of 21 figures; that file came from the scratch run,
``e8cadb5``). IR at offset b passed (1.82%, 600 s), and every own check
passed on the final database, scan shift through the nine chains included
(179 s); ``make signoff`` took 3,119 s in all
(``runs/excerpts/signoff_release_1.1.txt``). ``signoff run
signoff/vc_cluster.toml --release --out build/signoff/release`` at the same
commit, on the same build and with
the lock's source folder beside the clone, gave SIGNOFF PASS, 30 passed, in 2,480 s
beside that run (``runs/excerpts/release_a6d692c.txt``). CI had passed at
``71df62c``, whose CI-run inputs ``a6d692c`` leaves unchanged apart from the
ECO stage's, which CI does not run.

Against pass 4 of 1.0, on the final database of release 1.1: hold buffers on
shift-only paths 356 against 9,207 (the target was at most 1,000), no lockup
latch, functional 1,310 against 1,242, all 1,666 against 10,449; placed
cells 52,636 against 61,439; cell area 8,665.2 against 9,307.9 um2;
utilization 55.4% against 57.8%; setup at SS +22.7 ps against +9.0; hold
+18.4 / +12.0 / +7.1 ps at SS / TT / FF against +15.0 / +11.1 / +5.6; wire
487.3 against 463.1 mm; power on the workload at TT 51.3 against 51.4 mW,
4.5 mW of it in the clock in both. The layout picture is ``runs/final_1.1.png``
(``runs/final_1.0.png`` is release 1.0's, ``runs/final_1.2.png`` release
1.2's and ``runs/final.png`` release 1.4's).

After the release, ``signoff run --record --out build/signoff/record`` at
``a6d692c`` on the same build gave ``SIGNOFF PASS vc_cluster: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` (1,340 s, beside CI) and
wrote ``runs/signoff.csv``, which is committed as written, so that later runs
compare against release 1.1's own figures (cell area 8,665.2 um2, setup
+22.7 ps, hold +7.1 ps, wire 487,278 um, power 51.27 mW) rather than the
scratch run's.

The five worst setup paths at SS of release 1.1 (sign-off's
``timing/func/SS/setup.rpt``), all from region 0's level register to bank
7's write data, where the scratch run's ran from region 3 (``runs/scan-groups.rst``):

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - ``u_stream.g_region[0].u_region.level[10]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[26]_reg``
     - +22.7
   * - ``u_stream.g_region[0].u_region.level[10]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[48]_reg``
     - +24.7
   * - ``u_stream.g_region[0].u_region.level[10]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[23]_reg``
     - +26.0
   * - ``u_stream.g_region[0].u_region.level[10]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[25]_reg``
     - +26.5
   * - ``u_stream.g_region[0].u_region.level[10]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[30]_reg``
     - +26.8

Release 1.1 rebuilt from a clean checkout
-----------------------------------------

``make signoff`` at ``bb71b49`` (the flow inputs of ``a6d692c``) in a fresh
clone with an empty build folder on this session's host (AMD EPYC, 15 cores),
beside the probes of ``runs/rebuild.rst``, the scratch run below and CI, gave
``SIGNOFF FAIL vc_cluster (not signed off): 29 passed; failed: rebuilt``, as
the same rebuild had on another host of this kind. Every figure equals that
rebuild's and the 1.1 scratch run's: 52,678 placed cells, 8,669.8 um2,
utilization 55.39%, setup +23.6 / +196.1 / +239.4 ps and hold +15.3 / +10.1 /
+4.6 ps at SS / TT / FF, clock-pin slew 56.1 ps, skew 84.8 ps, wire
487.4 mm, 617,137 vias, power 51.28 mW (clock 4.52 mW), IR 2.18% at offset a;
IR at offset b and every own check passed. Stage times: placement 404 s,
tree 1,113 s, global route 1,009 s (4 threads), detailed route 5,114 s (14
threads), ECO 241 s, finishing 177 s, views 239 s, the whole sign-off run
713 s, IR at offset b 342 s, own checks 82 s.

Release 1.2: the scratch run
----------------------------

The scratch run of release 1.2 ran placement, the tree and global route in a
fresh clone with a build folder of its own, with the deterministic mirroring,
the guides that hold the macro registers by their pins, the spare cells, the
far clock sinks and the 32% slew margin. Its first start stopped in placement
on the spare check (``b41f752`` set the reach to 36 um), and its first tree
stage ran the hold repairs at 18 ps and was stopped (``runs/hold.rst``). The
run below is its placement from ``b41f752`` and its tree and global route at
``2998786``, against the same stages of the rebuild of 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 rebuilt (``bb71b49``)
     - 1.2 scratch run
   * - Cells after global-route repair (spares), cell area (spares)
     - 56,702, 8,787.1 um2
     - 57,805 (858), 8,879.9 um2 (80.2)
   * - Function's cells, cell area, utilization
     - 56,702, 8,787.1 um2, 55.4%
     - 56,947, 8,799.7 um2, 55.7%
   * - Hold buffers at global route: all, shift-only (within groups,
       boundaries, after ``scan_in``), functional
     - 1,695, 366 (109, 248, 9), 1,329
     - 1,953, 347 (89, 250, 8), 1,606
   * - Setup at SS, hold at SS and FF after the repair
     - +45.2, +20.8, +6.0 ps
     - +45.5, +26.7, +8.2 ps
   * - Worst register clock-pin slew at the tree stage, SS and FF
     - 73.4, 66.0 ps (``wdata_q[55]`` of bank 3)
     - 43.4, 38.6 ps
   * - Skew at the tree stage, SS
     - 87.7 ps
     - 88.8 ps
   * - Scan wire, flop to flop
     - 49.6 mm
     - 44.5 mm
   * - Global-route wire, vias, overflow
     - 592,277 um, 547,366, 0
     - 574,784 um, 548,563, 0
   * - Stage times, 4 threads, AMD EPYC
     - placement 404 s, tree 1,113 s, global route 1,009 s
     - placement 599 s, tree 843 s, global route 373 s

Functional hold buffers rose by 277, most of them on the IR's inputs and the
second link input's FIFO, whose registers moved with the guides; the cause
was not traced further. ``scripts/scan_shift.py`` on the netlist of the
scratch run's global-route database shifted the pattern through all nine
chains (1,531 cycles in 62 s). With these figures pass A was started.

Release 1.2: pass A
-------------------

``make signoff`` at ``2998786`` in a fresh clone with an empty build folder
and the lock's source folder beside it (AMD EPYC, 15 cores), uninterrupted, with CI,
the flat top and the record run beside parts of it, took 7,355 s: synthesis
79 s, floorplan 3 s, grid 1 s, placement 376 s, tree and repair 690 s, global
route and repair 447 s (4 threads each), detailed route 3,767 s on 14 threads
(seven rounds: 18,024, 2,319, 1,587, 24, 1, 1 and 0 violations), extraction
and ECO 192 s, finishing 149 s, views 189 s, read-back 6 s, the whole
sign-off run 994 s, IR at offset b 360 s and the own checks 90 s. Its
synthesis, placement, tree and global-route databases are byte-equal to the
scratch run's, made under another load (``scripts/compare_builds.py``).

The ECO found nothing to mend (``ECO: setup 20.8 ps, hold 6.3 ps at the worse
corner, 0 hold misses, 0 slew misses``), so the 32% slew margin met every
slew limit after extraction and the flavour swap made no swap. The whole run
gave ``SIGNOFF FAIL vc_cluster (not signed off): 29 passed; failed:
rebuilt``, since the views committed at ``2998786`` were still 1.1's; IR at
offset b passed (1.83%) and every own check passed, scan shift through the
nine chains and the spare check among them. ``make commit-views`` on its
build and ``signoff run --record --out build/signoff/record`` there (SIGNOFF
PASS, 29 passed, 975 s, beside the whole run) gave the views and
``runs/signoff.csv`` of ``cf538d9``, the release commit.

The five worst setup paths at SS (``timing/func/SS/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - ``u_stream.g_out[1].u_out.write_ptr[2]_reg``
     - ``u_stream.g_bank[6].u_bank.u_write_gate.u_icg`` (enable)
     - +20.8
   * - ``u_stream.g_in[1].u_in.land_ptr[0]_reg``
     - ``u_stream.g_in[1].u_in.head[7]_reg``
     - +25.6
   * - ``u_stream.g_in[1].u_in.land_ptr[0]_reg``
     - ``u_stream.g_in[1].u_in.head[4]_reg``
     - +32.5
   * - ``u_datapath.g_mul[1].u_mul.amount[1]_reg``
     - ``u_datapath.g_mul[1].u_mul.result[4]_reg``
     - +34.3
   * - ``u_datapath.g_mul[1].u_mul.amount[1]_reg``
     - ``u_datapath.g_mul[1].u_mul.result[5]_reg``
     - +34.5

Setup at SS is 1.9 ps under the 1.1 pass's +22.7 ps and 2.8 ps under the
rebuild's +23.6 ps, within the 5 ps allowed. The worst path now ends on bank
6's write gate, whose enable comes from the second output stream's pointer
across the block.

Release 1.2: pass B and the release run
---------------------------------------

``make signoff`` at ``cf538d9``, the commit of pass A's views and record, in a
new fresh clone with a build folder of its own, empty, and the lock's source folder
beside it (AMD EPYC, 15 cores), uninterrupted, beside CI at ``cf538d9`` and
the flat top on pass A's build, took 7,834 s: synthesis 96 s, floorplan
3 s, grid 2 s, placement 478 s, tree and repair 689 s, global route and
repair 457 s (4 threads each), detailed route 3,859 s on 14 threads (the same
seven rounds as pass A), extraction and ECO 229 s, finishing 184 s, views
217 s, read-back 8 s, the whole sign-off run 1,042 s, IR at offset b 464 s
and the own checks 93 s. Its whole run gave ``SIGNOFF PASS vc_cluster: 30 passed; not applicable: frozen, antenna, levels, faults``, with
``rebuilt`` passed (4 of 4 items): the views it built are byte-equal to the
committed ones. IR at offset b passed at 1.83%, and every own check passed. Every
database of the build is byte-equal to pass A's (``runs/rebuild.rst``), so
the figures of pass A above are pass B's too. ``signoff run
signoff/vc_cluster.toml --release --out build/signoff/release`` on pass B's
build, beside its whole run, gave ``SIGNOFF PASS vc_cluster: 30 passed`` (1,123 s).

Release 1.3: pass A
-------------------

``make signoff`` at ``b38f9a7`` in a fresh clone with an empty build folder
and the lock's source folder beside it (AMD EPYC, 15 cores), uninterrupted,
with the two record runs beside parts of it, took about 9,950 s (05:39 to 08:25
UTC): synthesis 97 s, floorplan 3 s, grid 2 s, placement 441 s, tree and
repair 788 s, global route and repair 562 s (4 threads each), detailed route
3,742 s on 14 threads (the same seven rounds as 1.2's passes), extraction and
ECO 206 s, finishing 174 s, views 211 s, read-back 5 s, 1.2's whole sign-off
run 1,034 s, its IR at offset b 363 s, its own checks 91 s; then the ECO and
its views 827 s (the ECO stage 522 s on 6 threads), the ECO's read-back 6 s,
its whole sign-off run 917 s, its IR at offset b 380 s and its own checks
88 s (``build/flow/signoff_runtime.txt``).

1.2's whole run gave ``SIGNOFF PASS vc_cluster: 30 passed; not applicable:
frozen, antenna, levels, faults`` and the ECO's ``SIGNOFF PASS
vc_cluster_eco1: 31 passed; not applicable: antenna, levels, faults``, with
``rebuilt`` and ``frozen`` passed; IR at offset b passed at 1.83% on both
databases, and every own check passed on both, the 1.2 spare check on 1.2's
database and the ECO spare check on the ECO's. The figures equal those of
the ECO's first build (``runs/eco1.rst``): setup +20.8 / +170.0 / +222.6 ps
and hold +19.2 / +13.1 / +6.3 ps at SS / TT / FF for 1.3, ``nets_rerouted``
74, cells added, removed, moved and resized 0, 471.9 mm of wire, 618,504
vias, 51.345 mW.

1.2's final database, 1.2's views, the ECO's final database, 1.3's views and
the list of used spares are byte-equal to those of the ECO's first build and
to the committed files; the two GDS files differ from that build's only in
the dates of their library and structure records. ``signoff run
signoff/vc_cluster.toml --record`` (07:23 to 07:40, beside 1.2's whole run)
gave ``SIGNOFF PASS vc_cluster: 29 passed``, and ``signoff run
signoff/vc_cluster_eco1.toml --record`` (beside the ECO's whole run, ended
08:17) ``SIGNOFF PASS vc_cluster_eco1: 30 passed``; each wrote its 19
figures to ``runs/signoff.csv``, which came out unchanged. ``make
commit-views commit-eco-views`` on the build changed no file. The release
commit is therefore the commit that adds this record.

Release 1.3: pass B and the release runs
----------------------------------------

The host was replaced after pass A (a new machine of the same kind, AMD EPYC,
15 cores), and pass A's build folder went with it. ``make signoff`` at the
release commit ``afcc8fd`` in a new fresh clone, with a build folder of its
own, empty, and the lock's source folder beside it, ran uninterrupted from
08:55 to 11:18 UTC (8,621 s), beside CI for its first 12 minutes and beside
the two release runs from read-back on: synthesis 81 s, floorplan 3 s, grid
2 s, placement 422 s, tree and repair 598 s, global route and repair 353 s (4
threads each), detailed route 3,429 s on 14 threads (seven rounds, 0
violations after the last, as in pass A), extraction and ECO 181 s,
finishing 144 s, views 187 s, read-back 5 s, 1.2's whole sign-off run 901 s,
its IR at offset b 309 s, its own checks 76 s; then the ECO and its views
665 s (the ECO stage 396 s on 6 threads), the ECO's read-back 5 s, its whole
sign-off run 833 s, its IR at offset b 340 s and its own checks 75 s
(``runs/excerpts/signoff_passB_1.3.txt``).

1.2's whole run gave ``SIGNOFF PASS vc_cluster: 30 passed; not applicable:
frozen, antenna, levels, faults`` and the ECO's ``SIGNOFF PASS
vc_cluster_eco1: 31 passed; not applicable: antenna, levels, faults``, with
``rebuilt`` and ``frozen`` (17 of 17 items) passed; IR at offset b passed at
1.83% on both databases, and every own check passed on both. The figures of
the two ``report.json`` files equal pass A's to the digits that they carry:
for 1.2 setup +20.8 / +170.3 / +222.5 ps and hold +19.4 / +13.4 / +6.3 ps
at SS / TT / FF, 471.0 mm of wire, 617,815 vias, 51.344 mW; for 1.3 setup
+20.8 / +170.0 / +222.6 ps and hold +19.2 / +13.1 / +6.3 ps, 471.9 mm,
618,504 vias, 51.345 mW, ``nets_rerouted`` 74 and 0 cells added, removed,
moved or resized. ``make commit-views commit-eco-views`` on pass B's build
left the clone unchanged, so 1.2's views, 1.3's views and
``eco/used_spares.txt`` are byte-equal to the committed ones, which are
pass A's. With pass A's build gone, ``scripts/compare_builds.py`` was not run
between the two builds; the digests of pass B's final databases are in the
excerpt, for the next build to compare.

``signoff run signoff/vc_cluster.toml --release --out
build/signoff/release`` (10:25 to 10:39, beside 1.2's whole run) gave
``SIGNOFF PASS vc_cluster: 30 passed``, and ``signoff run
signoff/vc_cluster_eco1.toml --release --out build/signoff/release_eco1``
(10:58 to 11:12, beside the ECO's whole run) ``SIGNOFF PASS
vc_cluster_eco1: 31 passed``; both ``report.json`` files say ``release``
true. CI at ``afcc8fd`` passed in 725 s (``runs/excerpts/ci_afcc8fd.txt``).
Release 1.3 is therefore commit ``afcc8fd``.

Release 1.4: pass A
-------------------

``make signoff`` at ``04f5ecb``, the RTL of the end counts with the flow of
release 1.2, in a fresh clone with an empty build folder and the lock's
source folder beside it (AMD EPYC, 15 cores), uninterrupted, ran from 22:45
to 01:40 UTC (about 10,510 s): synthesis 104 s, floorplan 3 s, grid 2 s,
placement 537 s, tree and repair 2,463 s, global route and repair 660 s (4
threads each), detailed route 4,426 s on 14 threads (seven rounds: 18,062,
2,063, 1,331, 27, 4, 4 and 0 violations), extraction and ECO 237 s,
finishing 172 s, views 212 s, read-back 6 s, the whole sign-off run 1,217 s,
IR at offset b 395 s and the own checks 69 s
(``runs/excerpts/signoff_passA_1.4.txt``). Its placement and tree stages ran
beside CI at ``7c50e8a`` and two coverage and mutant runs of the testbench.
The tree stage took 2,463 s against 690 s in 1.2's pass A, most of it in the
setup repair, which began at -171.7 ps over 915 endpoints; 1.2's figures at
that point were not recorded.

The ECO found nothing to mend (``ECO: setup 15.3 ps, hold 3.0 ps at the
worse corner, 0 hold misses, 0 slew misses``). The whole run gave ``SIGNOFF
FAIL vc_cluster (not signed off): 28 passed; failed: rebuilt, record``: the
views and ``runs/signoff.csv`` committed at ``04f5ecb`` were release 1.2's,
and the record missed on the workload's stalls (0 against 3), setup and hold.
IR at offset b passed at 1.81%, and every own check passed: scan shift
through the nine chains (1,328, 1,345, 1,341, 1,348, 1,327, 1,333, 1,330,
1,342 and 89 flops), the four-state reset, SLVT at 6.7%, scan coverage of
10,783 registers, the outline and the spare check (nearest cluster at most
35.8 um).

``signoff run signoff/vc_cluster.toml --record --out build/signoff/record``
on pass A's build, from a checkout of ``d52b7e9`` (the same RTL, flow and
constraints, with the later tests) holding pass A's views, ran beside pass
A's whole run and gave ``SIGNOFF PASS vc_cluster: 29 passed; not applicable:
frozen, antenna, levels, faults, record``. Its views and ``runs/signoff.csv``
make the release commit ``2b4a92a``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (pass A, ``2998786``)
     - 1.4 (pass A, ``04f5ecb``)
   * - Cells after synthesis, registers
     - 48,349, 10,775
     - 48,156, 10,783
   * - Placed cells (spares), cell area, utilization
     - 53,781 (858), 8,762.6 um2, 55.7%
     - 53,803 (858), 8,789.2 um2, 55.8%
   * - Hold buffers shift-only, functional, all
     - 347, 1,606, 1,953
     - 370, 1,508, 1,878
   * - Setup at SS / TT / FF
     - +20.8 / +170.3 / +222.5 ps
     - +15.3 / +171.0 / +222.6 ps
   * - Hold at SS / TT / FF, func and shift
     - +19.4 / +13.4 / +6.3 ps
     - +8.1 / +8.3 / +3.0 ps
   * - Clock arrival, skew, port registers, clock-pin slew at SS
     - 280.2, 92.1, 53.2, 34.9 ps
     - 278.8, 78.4, 33.6, 31.4 ps
   * - Wire, vias, router violations
     - 471.0 mm, 617,815, 0
     - 498.5 mm, 622,078, 0
   * - Power on the workload (TT), clock, SRAMs
     - 51.34, 4.63, 35.88 mW
     - 51.15, 4.42, 35.88 mW
   * - Static IR drop at offsets a and b
     - 2.19%, 1.83%
     - 2.19%, 1.81%
   * - Workload stalls, issue rate
     - 3 of 3,914 cycles, 0.999
     - 0 of 3,911 cycles, 1.000

The five worst setup paths at SS (``timing/func/SS/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - ``u_stream.g_out[1].u_out.write_ptr[2]_reg``
     - ``u_stream.g_bank[2].u_bank.wdata_q[39]_reg``
     - +15.3
   * - ``u_stream.g_out[1].u_out.write_ptr[2]_reg``
     - ``u_stream.g_bank[3].u_bank.wdata_q[39]_reg``
     - +26.3
   * - ``u_stream.g_out[1].u_out.write_ptr[2]_reg``
     - ``u_stream.g_bank[0].u_bank.u_access_gate.u_icg`` (enable)
     - +31.3
   * - ``u_stream.g_in[1].u_in.land_ptr[1]_reg``
     - ``u_stream.g_in[1].u_in.head[27]_reg``
     - +32.3
   * - ``u_stream.g_out[1].u_out.write_ptr[2]_reg``
     - ``u_stream.g_bank[2].u_bank.u_write_gate.u_icg`` (enable)
     - +32.4

The worst path starts, as in 1.2, at the second output stream's write
pointer, which selects the drain data and the bank across the block; the
end counts do not lie on it. The worst hold at FF, +3.0 ps, is from
``u_stream.u_link_out.g_entry[2].stored[14]_reg`` to bank 7's
``enable_q_reg``; the stream-link inputs follow at +3.1 ps.

Release 1.4: pass B and the release run
---------------------------------------

``make signoff`` at the release commit ``2b4a92a`` in a new fresh clone, with
a build folder of its own, empty, and the lock's source folder beside it, ran
uninterrupted from 01:33 to 04:02 UTC (8,928 s), beside the flat top on pass
A's build for its first half hour, CI at ``c271f74`` during its global route
and the start of detailed routing, and the release run from read-back on: synthesis 104 s, floorplan 4 s, grid
2 s, placement 430 s, tree and repair 1,954 s, global route and repair 479 s
(4 threads each), detailed route 3,704 s on 14 threads (the same seven rounds
as pass A), extraction and ECO 230 s, finishing 167 s, views 232 s, read-back
5 s, the whole sign-off run 1,103 s, IR at offset b 404 s and the own checks
96 s (``runs/excerpts/signoff_passB_1.4.txt``).

Its whole run gave ``SIGNOFF PASS vc_cluster: 30 passed; not applicable:
frozen, antenna, levels, faults``, with ``rebuilt`` (4 of 4 items) and
``record`` passed; IR at offset b passed at 1.81%, and every own check
passed. Every figure of its ``report.json`` equals pass A's.
``scripts/compare_builds.py`` on the two flow folders found every stamp and
database equal, from ``synth.v`` to ``final.odb``, ``final.v`` and
``final.def``; ``route.spef`` differs only in its date line, and two logs
only in times (``runs/excerpts/compare_1.4.txt``). ``signoff run
signoff/vc_cluster.toml --release --out build/signoff/release`` on pass B's
build (03:35 to 03:53, beside its whole run) gave ``SIGNOFF PASS vc_cluster:
30 passed``, with ``release`` true in its ``report.json``. Release 1.4 is
therefore commit ``2b4a92a``.
