Runs
====

One row per run that reached a stage. Figures are at the SS corner unless the
record says otherwise; SRAM timing rests on typical-only views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-depth`` (12, 14, 16 entries)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,397 / 6,766 / 7,088
   * - ``place`` (12 entries)
     - placement
     - -6.3
     - -15.0
     - not read
     - not run
     - not run
     - 6,397 (synthesis)
   * - ``place`` (16 entries)
     - placement
     - +31.4
     - 0
     - -10.5
     - not run
     - not run
     - 7,970
   * - ``cts`` (first attempt)
     - clock tree, failed in hold repair (RSZ-0060)
     - -185 (scan enable only)
     - not read
     - -56.6 (FF)
     - not run
     - not run
     - +5.4% area of buffers
   * - ``cts``
     - clock tree, repair
     - +12.4
     - 0
     - -34.3 (FF)
     - not run
     - not run
     - 8,940
   * - ``global-route``
     - global route
     - -24.7
     - -694.7
     - -26.1 (FF)
     - 0
     - not run
     - 8,940
   * - ``global-route`` (repaired)
     - global route, repair; detailed route started
     - +1.6
     - 0
     - -1.7 (FF)
     - 0
     - not run
     - 8,977
   * - ``detailed-route`` (first attempt)
     - detailed route, stopped at 90% of the first pass
     - 
     - 
     - 
     - 0
     - 13,956 (first pass)
     - 8,977

   * - ``place`` (rebuilt on a new machine, flow of ``bd5d690``)
     - placement, 570 s
     - met (no negative slack)
     - 0
     - not read
     - not run
     - not run
     - 48,349 cells synthesized, as before
   * - ``global-route`` trials (scratch, on the tree's database)
     - global route only, uniform 0.25 against M2 to M4 emptier
     - 
     - 
     - 
     - 0 for both
     - 
     - 
   * - ``cts`` (``631bab2``, 40 ps setup margin)
     - clock tree, repair
     - +17.3
     - 0
     - -34.2 (FF)
     - not run
     - not run
     - 8,940
   * - ``global-route`` (``631bab2``, M2 to M4 emptier)
     - global route, repair
     - +1.7
     - 0
     - +1.7 (FF)
     - 0
     - not run
     - 8,976
   * - ``detailed-route`` (``631bab2``)
     - detailed route, clean in five rounds
     - +20.4 (extracted)
     - 0
     - -3.4 (FF, extracted)
     - 0
     - 0 (router)
     - 8,976
   * - ``global-route`` (``27b70c1``, port buffers, margins)
     - global route, repair
     - +3.5
     - 0
     - +1.1 (FF)
     - 0
     - not run
     - 9,408
   * - ``eco`` (first attempts, stopped)
     - ECO on the routed database
     - 
     - 
     - 
     - 
     - 692,229 at 30% of the first round
     - 
   * - ``eco`` (extraction apart, stopped)
     - ECO on the routed database, 8 hold buffers
     - 
     - 
     - 
     - 
     - 1,021 after the first round
     - 
   * - ``signoff`` (second whole run, ``60a2184`` from ``631bab2``'s route)
     - final database, fill, GDS
     - +20.4
     - 0
     - -3.4 (FF)
     - 0
     - 0
     - 8,858
   * - ``signoff`` (first whole run, ``edb84d9``)
     - final database, fill, GDS
     - +20.4
     - 0
     - -3.4 (FF)
     - 0
     - 18,324 deck markers (patches lost)
     - 8,858
   * - ``cts`` (``db9629d``, stopped in the repair)
     - clock tree; stopped by hand
     - not read
     - 
     - 
     - not run
     - not run
     - 
   * - ``cts`` (``356b516``, stopped in the repair)
     - clock tree; stopped by hand
     - -138.7 before repair
     - 
     - 
     - not run
     - not run
     - 
   * - ``cts`` (``1a913bf``, clock branches repaired)
     - clock tree, repair
     - +41.0
     - 0
     - +10.1 (FF)
     - not run
     - not run
     - 9,396
   * - ``global-route`` (``1a913bf``, scaled wire capacitance)
     - global route, repair
     - +26.0
     - 0
     - +3.1 (FF)
     - 0
     - not run
     - 9,413
   * - ``detailed-route`` (``1a913bf``, 10 threads)
     - detailed route, clean in seven rounds
     - +3.5 (extracted)
     - 0
     - +3.2 (FF, extracted)
     - 0
     - 0 (router)
     - 9,413
   * - ``eco`` (``a52c2bd``, on the route of ``1a913bf``)
     - ECO stage: no hold miss, routed database passed on
     - +3.5 (extracted)
     - 0
     - +3.2 (FF, extracted)
     - 0
     - 0 (router)
     - 9,413
   * - ``eco`` (``0f4c4d8``, 3 hold buffers)
     - ECO, final database
     - +3.5 (extracted)
     - 0
     - +0.5 (FF, extracted)
     - 0
     - 0 (router)
     - 9,296
   * - release 1.4, pass A at ``04f5ecb`` (``cts``)
     - clock tree, repair
     - +40.2
     - 0
     - +10.7 (FF)
     - not run
     - not run
     - 8,888
   * - the same, ``global-route``
     - global route, repair
     - +45.2
     - 0
     - +9.6 (FF)
     - 0
     - not run
     - 8,907
   * - the same, ``detailed-route`` and ``eco``
     - detailed route, clean in seven rounds; no ECO change
     - +15.3 (extracted)
     - 0
     - +3.0 (FF, extracted)
     - 0
     - 0 (router)
     - 8,907

Sign-off runs of the session, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - sources
     - lock, design, bench, coverage, mutants
     - pass (in CI at ``56e64e1``, again at ``38b2bba``)
   * - early
     - ``--early`` on the placed database
     - partial: lock, placement, sdc, constrained, exceptions pass
   * - post-tree probe
     - equiv, gatesim, structure, crossings on ``cts.odb``
     - pass after the crossing and unread-input entries of ``a7f7f12``
   * - global-route database
     - whole run, from a copy of the configuration
     - SIGNOFF FAIL: routing and LVS open, no extraction
       (``runs/excerpts/signoff_global_route.txt``)
   * - first whole run
     - every check, both modes, SS, TT and FF, on the final database
     - SIGNOFF FAIL; of the failed checks, all but routing, drc, lvs, slack,
       clocks, electrical and record failed only on a stale pending row
       (``runs/signoff.rst``, ``runs/excerpts/signoff_first_whole.txt``)
   * - second whole run
     - every check, on the final database with its patches kept
     - SIGNOFF FAIL on the stale routing, drc and lvs rows only; open:
       slack, clocks, electrical, record
       (``runs/excerpts/signoff_second_whole.txt``)
   * - IR at offset b, first
     - ``-D feed=b --only ir`` on the first final database
     - FAIL: 4.25% on VSS, 12 VSS feed points (``runs/excerpts/signoff_ir_feed_b.txt``)
   * - IR at offset b, at ``86d3584``
     - the same, with the bump grid's first row and column
     - PASS: 1.82%, 20 VSS feed points
   * - own checks on the final database
     - ``make own-checks`` (flow at ``60a2184``)
     - all five pass (``runs/excerpts/own_checks_final.txt``)
   * - views
     - the views stage's commands on the final database
     - LEF, Liberty and SPEF at SS, TT and FF written (``runs/signoff.rst``)
   * - CI at ``edb84d9`` and ``08c7154``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass, about 18 and 16 minutes (``runs/excerpts/ci_signoff.txt``,
       ``own_checks_placed.txt``, from ``08c7154``)
   * - third whole run
     - every check, same database, only the open rows pending
     - SIGNOFF OPEN, 25 passed; open: slack, clocks, electrical, record
       (``runs/excerpts/signoff_third_whole.txt``)
   * - CI at ``a52c2bd``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 1,051 s
   * - second pass, run 1 (``make signoff`` at ``a63daac``)
     - every check, both modes, SS, TT and FF, on the pass's routed database
       with no ECO change; IR at offset b; own checks
     - SIGNOFF FAIL, 24 passed; failed: gatesim (4 seed-2 runs), clocks (an
       empty pending row only); open: slack (hold -4.0 ps at FF), electrical
       (15 pins of slew), record. IR at offset b 1.82%; own checks pass
       (``runs/excerpts/signoff_pass2_run1.txt``)
   * - second pass, ECO at ``f5cac44``
     - hold and slew repair on the routed database
     - stopped: the slew repair's buffer net was left with M2 shorts to two
       held nets after three routing passes (``runs/eco.rst``)
   * - second pass, ECO at ``3c71148``
     - hold buffers only, one per missing endpoint
     - stopped by its own check: the lighter port nets left 4 other loads at
       -4.5 ps at FF
   * - second pass, ECO at ``7576146``
     - one hold buffer for each missing net
     - no buffer went in (escaped pin names, RSZ-3015) and the routed
       database was passed on; stopped by hand
   * - second pass, ECO at ``0f4c4d8``
     - one hold buffer for each missing net, from the timer's pin names
     - 3 buffers, 6 nets routed clean; hold at FF -4.0 -> +0.5 ps, 0 misses;
       setup unchanged (+3.5 ps at SS)
   * - second pass, last run (``make signoff`` at ``a2ab41a``)
     - every check on the final database after the ECO; IR at offset b; own
       checks
     - SIGNOFF OPEN, 27 passed; open: electrical (15 pins of slew at SS),
       record (``runs/excerpts/signoff_pass2_last.txt``)
   * - views on the old final database (``1a913bf`` and the views change)
     - ``make views``, ``make read-views``, ``check-fault-views``,
       ``--only rebuilt`` in a scratch copy
     - views written; read-back passes at SS, TT and FF, fails on a late
       ``xch_out[5]``; rebuilt 4 of 4 (``runs/views.rst``)
   * - finish-stage check on the old final database
     - ``drt::check_drc`` at three gcell grids, the new stage on a copy and on
       a copy with a short
     - 928, 130, 45 markers, none shared; new stage 0, and 7 with the short
       (``runs/finish-checks.rst``)
   * - ECO on the old routed database (scratch runs of the new stage)
     - one round at 0 ps, two rounds, no rounds, 5 ps margin
     - 11 buffers routed clean, hold -5.4/-3.4 -> +2.1/+0.1 ps; the 5 ps run
       ran out of memory (``runs/eco.rst``)
   * - ECO at ``f5cac44`` on a copy of the pass's routed database
     - one-corner slack, hold and slew repair
     - slack equal to sign-off's; second routing pass stopped on DRT-0218
       (a held net's guides), which led to taking up only the ECO's own nets
   * - gate-simulation diagnosis
     - the check's compiled bench rerun from its logged commands, RTL seed
       sweeps
     - testbench reset order; RTL 27 of 1,200 runs fail, 0 with the change
       (``runs/gatesim.rst``)
   * - ``make signoff`` at ``4b1953d`` and at ``ceffbb2``
     - the whole chain after the views
     - stopped by hand to drop the gate-simulation row; then did nothing, since
       ``signoff`` was not phony (mended at ``a2ab41a``)
   * - ECO after the review mends, on a copy of the pass's routed database
     - ``make`` of ``eco.odb`` with ``flow/eco.tcl`` and ``flow/extract.tcl``
       as committed after ``bf62abc``
     - the same 3 buffers and 6 nets; extraction equal to the pass's; hold
       +12.7 / +0.5 ps at SS / FF (``runs/eco.rst``)
   * - CI at ``946dfcd``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 1,112 s
   * - CI at ``97b4eee``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 1,146 s
   * - correlation on the pass of ``1a913bf`` (scratch copy of its
       ``global_route.odb``, ``route.odb``, ``route.spef``)
     - ``make correlation`` with the fitted and the platform layer RC,
       ``make margins``; first by hand, then by the committed scripts
     - per-layer fit, per-net ratios, residuals and margins
       (``runs/correlation.rst``, ``runs/excerpts/correlation_pass2.txt``);
       ``make margins`` at ``e90117c`` stopped at FF, where no setup endpoint
       lies within 60 ps (mended at ``d82607f``)
   * - one-corner slack of the pass's routed database with the shared Liberty
       loop (scratch)
     - ``flow/corner_slack.tcl`` at SS after the change
     - +3.5 ps setup, +5.8 ps hold, 15 slew misses: equal to the pass's
   * - global-route stage on the pass's tree database (scratch), fitted RC,
       40 ps setup target, hold repair without a setup margin
     - global route and repair
     - 8 nets buffered for slew, 13 setup endpoints repaired to +40.0 ps, then
       +32.5 ps after the hold repair and legalization; hold +9.0 ps at FF
   * - the same at ``e90117c``: 45 ps target, hold repair with the setup margin
     - global route and repair
     - 8 nets for slew, 27 setup endpoints to +45.1 ps; +31.9 ps after (worst
       ``u_stream.g_bank[3].u_bank.u_write_gate.u_icg/ENA``, whose residual on
       the pass was 6.1 ps); the ``g_bank[7]`` write data at +49.7 ps or more
       (``scripts/estimate_slack.tcl``); 295 hold buffers
   * - views stage at SS on the pass's final database with the shared Liberty
       loop (scratch)
     - ``flow/views.tcl`` with ``VIEW_CORNER=SS``
     - Liberty, SPEF, clock figures and report written
   * - ``make signoff`` at ``e90117c`` in a fresh clone
     - synthesis to the clock tree; stopped in the repair after the tree
     - stopped by hand when CI at the same commit failed; its tree equalled
       the previous pass's (2 leaf buffers, 15 repeaters, same database size)
   * - CI at ``e90117c``
     - ``.ci/run`` in a fresh clone, first in a cleared environment, then with
       only HOME emptied
     - first stopped at synthesis (``FLOW_HOME`` unset by the invocation);
       then failed at ``check-floorplan``: ``scripts/check_floorplan.py`` does
       not read a continued line of ``flow/config.mk`` (mended at
       ``f8b51c6``; the rest of ``make ci`` then passed in that clone)
   * - CI at ``f8b51c6``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 1,081 s
   * - third pass: ``make signoff`` at ``f8b51c6`` in a fresh clone, empty build
       folder, lock's source folder beside it
     - synthesis to GDS, views, read-back, whole run, IR at offset b, own
       checks
     - SIGNOFF FAIL, 26 passed; failed: routing (21 violations on the ECO's
       rerouted nets), electrical (stale pending row only), rebuilt (Liberty
       views moved, committed after); open: record. Setup +19.9 / +173.6 /
       +223.4 ps, hold +14.1 / +9.9 / +5.1 ps, no slew miss
       (``runs/signoff.rst``, ``runs/excerpts/signoff_pass3.txt``)
   * - third pass, stages
     - global route and repair; detailed route; ECO
     - global route +30.2 ps setup, +8.7 ps hold at FF, no overflow; detailed
       route 17,028 to 0 violations in five rounds (6,681 s); extraction -1.4
       ps setup, ECO of 16 threshold-voltage swaps to +19.9 ps
       (``runs/global-route.rst``, ``runs/eco.rst``)
   * - global-route stage on the third pass's tree (scratch), slack printed
       between steps, second setup round
     - global route and repair
     - +45.2 after repair and after legalization, +30.2 after the closing
       incremental route, +45.2 after a second round (``runs/global-route.rst``)
   * - correlation and margins on the third pass (scratch links to its
       databases)
     - ``make correlation``, ``make margins``
     - ``runs/correlation.rst``
   * - ECO with cells compared by footprint, on a copy of the third pass's
       routed database (not committed)
     - ``flow/eco.tcl``, then ``flow/eco_route.tcl``
     - no net to route by footprint, yet 55 nets came to the routing step
       without wires; stopped (``runs/eco.rst``)
   * - ``--only rebuilt`` on the third pass's build after ``make commit-views``
     - rebuilt
     - pass, 4 of 4
   * - CI at ``61a8177``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 1,088 s (``runs/excerpts/ci_pass3.txt``, with the run at
       ``f8b51c6``)
   * - hold-buffer counts on the second and third passes' global-route
       databases
     - ``scripts/hold_buffers.tcl``
     - 10,341 (9,220 shift-only) and 10,457 (9,204 shift-only)
       (``runs/signoff.rst``)
   * - the third pass's global-route database on the fitted estimate
     - ``scripts/estimate_slack.tcl`` at SS
     - worst setup +30.2 ps on ``g_bank[7]``'s write-gate enable, the
       ``g_bank[7]`` write data from +39.3 ps (``runs/global-route.rst``)
   * - ``swapMaster`` on the third pass's routed database (a few lines by hand)
     - one cell swapped from OR4x1 (R) to OR4x1 (L)
     - the net's wire stayed (``runs/eco.rst``)
   * - CI at ``34394f3``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 940 s (``runs/excerpts/ci_pass3.txt``)
   * - ECO after keeping and restoring wires moved into ``flow/wires.tcl``, on
       copies of the third pass's databases
     - ``flow/eco.tcl`` to one-corner slack; ``flow/eco_route.tcl`` alone on
       a database with the 55 nets unwired
     - extraction equal to the earlier copy's but for the date (+20.1 ps at
       SS); the routing path gave the pass's own lines (55 nets, 0
       violations after pass 1, 19 markers in the check)
   * - ECO with unwired nets counted between steps, on a copy of the third
       pass's routed database (not committed)
     - ``flow/eco.tcl``
     - 0 unwired nets before the setup repair, 55 after it (``runs/eco.rst``)
   * - ECO with the swaps' wires put back, on a copy of the third pass's
       routed database, then the finish stage and ``--only routing``
     - ECO, extraction, one-corner slack, finish, routing check
     - 55 wires put back, no net routed, setup +20.1 ps at SS, hold +4.9 ps
       at FF; routing check clean but for its pending row
   * - CI at ``bf4209a``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the fourth pass
     - pass in 1,294 s
   * - ``signoff run --release`` on the third pass's build (clone at
       ``f8b51c6``, views committed after it, no lock's source folder beside it)
     - the release bars, whole run
     - SIGNOFF FAIL: routing (the 21 violations), electrical (the clone's stale
       pending row), record (no ``runs/signoff.csv``); lock not applicable;
       rebuilt passes; no bar beyond the whole run's appeared
       (``runs/excerpts/release_probe_pass3.txt``)
   * - fourth pass: ``make signoff`` at ``bf4209a`` in a fresh clone, empty
       build folder, lock's source folder beside it
     - synthesis to GDS, views, read-back, whole run, IR at offset b, own
       checks
     - SIGNOFF FAIL, 27 passed; failed: routing (stale pending row only, no
       violation), rebuilt (Liberty views moved, committed at ``06003cd``);
       open: record. Setup +9.0 / +173.4 / +222.7 ps, hold +15.0 / +11.1 /
       +5.6 ps, no slew miss; 243 min (``runs/signoff.rst``,
       ``runs/excerpts/signoff_pass4.txt``)
   * - fourth pass, stages
     - global route and repair; detailed route; ECO
     - global route +29.0 ps before repair, +45.8 ps after two setup rounds,
       hold +9.6 ps at FF, no overflow; detailed route 16,935 to 0 violations
       in seven rounds (6,567 s); extraction +9.0 ps, ECO no change
       (``runs/excerpts/pass4_details.txt``)
   * - hold-buffer count on the fourth pass's global-route database
     - ``scripts/hold_buffers.tcl``
     - 10,449 (9,207 shift-only, 1,242 functional, 761.7 um2)
       (``runs/excerpts/pass4_details.txt``)
   * - ``make build/views/vc_cluster.lef`` in the third pass's clone, with
       the views committed after it in its working tree
     - every stage's stamp
     - no stage redone, exit 0: a commit that changes only ``views/`` leaves
       the build as it is, so ``make signoff`` on the same build goes
       straight to the read-back and sign-off
   * - ``signoff run --record`` on the fourth pass's build, in its clone at
       ``06003cd`` (views from that build, ``signoff/pending`` empty)
     - whole run, figures written to ``runs/signoff.csv``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
       faults, record (written, not compared); 24 min
       (``runs/excerpts/signoff_record_pass4.txt``)
   * - ``signoff run --release`` at ``478bd23`` on the fourth pass's build,
       first start
     - killed after 6 min 53 s by the kernel's out-of-memory killer, while it
       ran beside ``make signoff``'s own run and CI
     - no verdict; says nothing of the design
       (``runs/excerpts/release_killed_478bd23.txt``)
   * - ``make signoff`` at ``478bd23`` on the fourth pass's build
     - no stage redone; read-back, whole run, IR at offset b, own checks
     - SIGNOFF PASS, 30 passed (record compared: 21 of 21); IR 1.82% at
       offset b; every own check passes; exit 0 after 42 min
       (``runs/excerpts/signoff_final_478bd23.txt``)
   * - ``signoff run --release`` at ``478bd23`` on the same build, started
       again with its out-of-memory score raised
     - the release bars, whole run
     - SIGNOFF PASS, 30 passed; 24 min (``runs/excerpts/release_478bd23.txt``)
   * - CI at ``478bd23``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the two runs
       above
     - pass in 1,868 s (``runs/excerpts/ci_478bd23.txt``)
   * - CI at ``bea08f2`` (hand-over records on top of the release)
     - ``.ci/run`` in a fresh clone with an empty HOME, alone on the machine
     - pass in 1,179 s

   * - scratch run of the gate-group stitching, ``make pdn`` in a clone of
       ``d73b9b1``
     - synthesis, floorplan, power grid
     - 48,349 cells after synthesis; about 4 minutes
   * - scratch run of the gate-group stitching, placement under ``make``
       with a first order of the groups (clone of ``d73b9b1`` with the new
       ``flow/scan.py`` copied in)
     - placement
     - chains of 1,318 to 1,356 flops, but three ended 72 to 105.5 um from
       their ports; 791 s on 4 threads
   * - the same, stitch and ``flow/place.tcl`` again by hand on the same
       global placement with the order of ``dabb4bb``
     - placement, floorplan check, own checks on the placed database
     - 296 boundaries, last flops 3.2 to 28.0 um from their ports, 49.6 mm
       of scan wire (18.0 mm by location); every check passed
       (``runs/scan-groups.rst``)
   * - the stitcher of ``d73b9b1`` (order by location) run on the same
       released global placement, for comparison
     - stitch only, not kept
     - 18.0 mm of scan wire from flop to flop, against 49.6 mm
   * - ``scripts/scan_boundaries.tcl`` on the scratch run's ``clock_tree.odb``
     - hold slack of every scan link before repair
     - 78 of 10,470 links within gates and 222 of 296 boundaries under 12 ps
       (the specification's scan section)
   * - the same, placement again under ``make`` after the stitcher's
       refactor (same chains)
     - placement
     - 884 s on 4 threads; ``place.odb`` byte-equal to the hand-run one
   * - the same, tree and repair under ``make``
     - clock tree
     - setup +27.4 ps at SS, hold +10.8 ps at FF (estimates); 1,519 hold
       buffers, 323 of them shift-only; 2,362 s
   * - the same, global route under ``make`` (flow of ``76fc1ab``)
     - global route, repaired
     - no overflow; setup +45.2 ps at SS, hold +6.0 ps at FF (estimates);
       56,702 cells, 8,787.1 um2; 1,695 hold buffers, 366 shift-only;
       1,812 s beside CI
   * - scan shift on the netlist of that global-route database
     - ``scripts/scan_shift.py``
     - pass, nine chains, 122 s
   * - CI at ``ca7256a``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the scratch
       run's tree stage
     - pass in 1,500 s
   * - the scratch run, ``make signoff`` from its global-route database
       (flow of ``76fc1ab``)
     - detailed route, extraction, ECO, finish, views, read-back, whole
       sign-off run
     - routed clean in seven rounds (10,312 s on 14 threads); +23.6 ps setup
       at SS, +4.6 ps hold at FF; the ECO changed nothing (468 s); finish
       358 s, views 525 s; read-back passed at SS, TT and FF; SIGNOFF FAIL,
       28 passed, failing only on rebuilt and record (2,220 s)
   * - the same ``make signoff``: IR at offset b and the own checks
     - IR run, own checks on the final database
     - IR 1.82% at offset b (788 s); scan shift through the nine chains on
       the final netlist and every other own check passed; 248 minutes from
       the global-route database, exit 1 on the whole run's verdict
   * - ``signoff run --record`` on the same build with its views in place
     - whole sign-off run
     - SIGNOFF PASS, 29 passed; ``runs/signoff.csv`` written (``e8cadb5``)
   * - ``make correlation`` and ``make margins`` on that routed database
     - estimate against extraction
     - hold residual 10.3 ps at FF, 15.4 ps at SS; setup 37.4 ps; slew ratio
       1.469 (``runs/correlation.rst``)
   * - ``flow/eco_check.tcl`` and ``make check-fault-eco`` on a small routed
       database of the flow's example design, outside the project
     - the ECO stage's check, clean and with a laid short
     - 0 markers clean, 7 with the short; the check inside the routing
       session had found none, so it moved to a session of its own
       (``runs/eco.rst``)
   * - ``make check-fault-eco`` on that ``eco.odb``
     - the ECO stage's check on a laid short
     - stopped with 7 markers at both tilings, the short among them (78 s)
   * - CI at ``f832434`` (the flow as it stands for the 1.1 pass)
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the scratch
       run's detailed route on 14 threads
     - pass in 1,833 s
   * - CI at ``169fb18`` (hand-over check, alone on the machine)
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 1,784 s, placement 1,045 s of it; over the 20 minutes that
       CI aims at, on this slower host
   * - ``scripts/clock_probe.tcl`` at SS and TT on the scratch run's final
       database
     - where the clock-pin slew and the skew come from
     - one leaf of bank 3's write gate at 56.1 ps (next 33.8 ps); the latest
       ten registers on one ungated leaf behind a 95 um repeater
       (``runs/clock.rst``)
   * - ``flow/clock_tree.tcl`` alone, twice, on the scratch run's
       ``place.odb`` with ``runs/patches/clock_far_sinks.diff`` (in the flow from ``9f82097``) and a first
       version of it
     - tree-stage clock figures
     - midway repeater: skew 91.7 ps at SS against 87.1; far registers moved
       or on sibling leaves: worst clock-pin slew 48.7 ps at SS against
       72.6, skew 87.0 ps (about 3 minutes each)
   * - ``flow/scan.py stitch`` on the scratch run's ``released.odb`` with
       ``runs/patches/scan_two_opt.diff``
     - scan wire of an in-group 2-opt order
     - 40.5 mm flop to flop against 49.6 mm, groups, boundaries and chain
       ends unchanged (16 s)
   * - CI at ``71df62c``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the 1.1 pass's
       tree and global route
     - pass in 1,612 s (``runs/excerpts/ci_71df62c.txt``)
   * - the 1.1 pass: ``make signoff`` at ``d1a41f2`` from an empty build
       folder in a fresh clone
     - synthesis to GDS, views, read-back, whole sign-off run, IR at offset
       b, own checks
     - 17,907 s; routed clean in five rounds (8,325 s on 14 threads); the ECO
       passed one slew miss on; SIGNOFF FAIL, 28 passed, failing on
       electrical (one pin 1.3 ps over at SS) and rebuilt (views moved);
       IR 1.82% at offset b and every own check pass
       (``runs/excerpts/signoff_pass_1.1.txt``)
   * - ``detailed_placement`` and ``optimize_mirroring`` four times on the
       scratch run's ``clock_tree.odb``, at 1 and 4 threads
     - whether the mirroring repeats
     - 17,088 mirrored each time, byte-equal databases; the pass's one-cell
       difference from the scratch run is not explained (``runs/signoff.rst``)
   * - ``report_check_types -max_slew`` and ``report_net`` on the pass's
       final database at SS
     - the pin that failed ``electrical``
     - ``_51848_/A`` 321.3 ps against 320, on an 88 um net (23.2 fF) from
       ``row_q[6]`` of bank 6 (``runs/eco.rst``)
   * - ``signoff run --record`` on the pass's build with its views committed
       (``21d68b5``)
     - whole sign-off run
     - SIGNOFF FAIL, 28 passed, failing on electrical only (1,997 s, beside
       the pass's whole run); its ``runs/signoff.csv`` was not committed
   * - ``make correlation`` and ``make margins`` on the pass's routed
       database
     - estimate against extraction
     - hold residual 14.2 ps at FF on four endpoints with estimates of
       24.6 ps or more, 11.5 ps at SS; setup 34.0 ps; slew ratio 1.455
       (469 s)
   * - ``flow/eco.tcl`` with the flavour swap and the recipe's later steps on
       a copy of the pass's routed database
     - ECO for slew
     - one flop swapped from L to SL, no slew miss left, no net routed,
       setup and hold unchanged (``runs/eco.rst``)
   * - ``make views`` at ``a6d692c`` on a copy of the pass's build
     - extraction and ECO, finishing, views
     - 926 + 374 + 428 s; the same swap; views equal to those of ``21d68b5``
   * - ``make signoff`` at ``a6d692c`` on that build
     - read-back, whole sign-off run, IR at offset b, own checks
     - SIGNOFF PASS, 30 passed (2,316 s); IR 1.82% at offset b; every own check passed; 3,119 s in all
       (``runs/excerpts/signoff_release_1.1.txt``)
   * - ``signoff run --release`` at ``a6d692c`` on that build
     - the release bars
     - SIGNOFF PASS, 30 passed (2,480 s, beside the run above;
       ``runs/excerpts/release_a6d692c.txt``)
   * - ``signoff run --record`` at ``a6d692c`` on the release build
     - whole sign-off run
     - SIGNOFF PASS, 29 passed (1,340 s, beside CI); ``runs/signoff.csv``
       written and committed
   * - CI at ``d7f6aa3``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the record run
     - pass in 1,514 s (``runs/excerpts/ci_d7f6aa3.txt``)
   * - ``scripts/clock_probe.tcl`` at SS and TT on release 1.1's final
       database
     - clock figures
     - the same leaf at 58.6 ps at TT; the same late tail
       (``runs/excerpts/clock_probe_1.1.txt``)
   * - rebuild of ``bb71b49``: ``make signoff`` in a fresh clone with an
       empty build folder (AMD EPYC), beside the probes, the scratch run and
       CI
     - synthesis to GDS, views, whole sign-off run, IR at offset b, own checks
     - ``Mirrored 17961 instances`` after the tree, as the 1.1 scratch run;
       SIGNOFF FAIL, 29 passed, failing on rebuilt only; every figure of the
       1.1 scratch run reproduced (setup +23.6 ps, hold +4.6 ps at FF, 52,678
       cells); detailed route 5,114 s on 14 threads (``runs/rebuild.rst``)
   * - the tree stage's repair twice more from that rebuild's
       ``clock_tree.odb``, side by side under load, with the database written
       before and after ``optimize_mirroring``
     - whether the repair and the mirroring repeat
     - databases before the mirroring byte-equal; 17,961 and 17,962 mirrored,
       the difference one clock buffer's orientation (``runs/rebuild.rst``)
   * - ``optimize_mirroring`` in fresh sessions on that database (eleven runs:
       environment, allocator settings, allocations ahead of the read)
     - whether a fresh session repeats
     - 17,962 every time, byte-equal
   * - ``flow/mirror.tcl`` on the same database and on the rebuild's
       placement
     - whether the replacement repeats and keeps the gain
     - byte-equal at 1 and 4 threads and with more environment; HPWL within
       0.004% of the tool's; ``place.odb`` byte-equal to the tool's
   * - CI at ``bb71b49``, twice, and on the changes of ``runs/ci.rst``,
       twice
     - ``.ci/run`` in a fresh clone with an empty HOME, one run at a time
       beside other runs
     - pass in 741 and 953 s before, 835 and 871 s after; every database of
       the place stage byte-equal (``runs/ci.rst``)
   * - placement, tree and global route twice from the rebuild's global
       placement, the order within groups against the 2-opt order
     - global route
     - shift-only hold buffers 369 against 371, scan wire 49.6 against
       40.5 mm, no overflow in either; 2-opt not adopted
       (``runs/scan-groups.rst``)
   * - the rebuild's first placement with band members returned, and with
       macro registers anchored at their pins
     - placement
     - macro registers over 50 um from their pin 164, 162 and 4; HPWL +2.1%
       and -3.7% (``runs/place.rst``)
   * - scratch run of release 1.2: ``make`` to global route in a fresh clone
       at ``32057d1`` (hold margins 18 ps)
     - placement
     - stopped by the spare check: one link gate 35.0 um from its nearest
       cluster, over 35 um; the limit became 36 um (``b41f752``)
   * - the same at ``b41f752``
     - tree stage
     - 8,414 hold buffers, 6,188 shift-only, utilization 57.5%; stopped in
       global route (``runs/hold.rst``)
   * - the same from its placement at ``2998786`` (hold margins 12 ps)
     - global route
     - no overflow, setup +45.5 ps at SS, hold +8.2 ps at FF, 1,953 hold
       buffers (347 shift-only), clock-pin slew 43.4 ps at the tree stage
       (``runs/signoff.rst``)
   * - ``scripts/scan_shift.py`` on that global-route netlist
     - scan shift through the nine chains
     - pass, 1,531 cycles in 62 s
   * - CI at ``5770295``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside the scratch
       run and the rebuild
     - pass in 1,288 s
   * - pass A: ``make signoff`` at ``2998786`` in a fresh clone with an
       empty build folder (AMD EPYC)
     - synthesis to GDS, views, read-back, whole sign-off run, IR at offset
       b, own checks
     - 7,355 s; routed clean in seven rounds (3,767 s on 14 threads); the ECO
       found nothing; SIGNOFF FAIL, 29 passed, failing on rebuilt only (1.1's
       views committed); IR 1.83% at offset b and every own check pass;
       placement, tree and global route byte-equal to the scratch run's
   * - ``signoff run --record`` on pass A's build with its views
     - whole sign-off run
     - SIGNOFF PASS, 29 passed (975 s, beside pass A's whole run);
       ``runs/signoff.csv`` committed in ``cf538d9``
   * - ``make flat-top`` at ``cf538d9`` on pass A's build
     - flat top of eight copies, SS, TT and FF, both modes
     - pass; worst hold 8.4 ps at FF; no endpoint slower flat than alone
       (1,550 s)
   * - CI at ``cf538d9``
     - ``.ci/run`` in a fresh clone with an empty HOME, beside pass B
     - pass in 774 s
   * - pass B: ``make signoff`` at ``cf538d9`` in a new fresh clone with an
       empty build folder (AMD EPYC)
     - synthesis to GDS, views, read-back, whole sign-off run, IR at offset
       b, own checks
     - 7,834 s; SIGNOFF PASS, 30 passed, ``rebuilt`` among them; IR 1.83% at
       offset b and every own check pass; every database byte-equal to pass
       A's (``runs/rebuild.rst``)
   * - ``signoff run --release`` on pass B's build
     - whole sign-off run, release
     - SIGNOFF PASS, 30 passed (1,123 s, beside pass B's whole run)
   * - CI at ``4bf5509``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 764 s
   * - ``make place`` on ``bb71b49``'s flow with the spare fabric added
     - placement, floorplan check, own checks, ``signoff run --early``
     - pass; 858 spares, 1.6% of cells, nearest cluster at most 32.0 um;
       ``check-fault-spares`` fails as it must (``doc/spec.rst``)
   * - ``make flat-top`` on the final build of the rebuild of ``bb71b49``
     - flat top of eight copies, SS, TT and FF, both modes
     - pass; no endpoint slower flat than alone; hold margins kept at 12 ps
       (``runs/hold.rst``)
   * - ``make read-views`` on the views of that rebuild and on the committed
       views, with the read-back's array moved into
       ``scripts/cluster_array.tcl``
     - read-back at SS, TT and FF
     - logs identical to those before the move
   * - ``make check-fault-flat-top`` on that build
     - flat top on a SPEF with one net left out
     - fails as it must (about 2.7 minutes)
   * - ``make finish views`` at ``2df475f`` from an empty build folder (new
       host, AMD EPYC), then ``signoff run signoff/vc_cluster.toml``
     - synthesis to GDS and views, whole sign-off run
     - SIGNOFF PASS, 30 passed; setup +20.8, hold +6.3 ps; views byte-equal to
       the committed 1.2 views (``runs/eco1.rst``)
   * - ECO trials on that build, ``M2-M3``, ``M2-M4``, ``M2-M5``
     - ECO route and check
     - M2-M3 refused by the global route (GRT-0029); M2-M4 7 masks, M2-M5 9
       masks; first tries stopped on DRT-0155, DRT-0415 and on markers the
       router missed (``runs/eco1.rst``)
   * - ECO, enable qualified at the chain's foot (``2a4a991``'s form)
     - ECO to extraction
     - -88.8 / -291.0 ps at SS
   * - ECO, each chain net ORed with all ones (not committed)
     - ECO to extraction
     - -157.8 / -658.8 ps at SS
   * - ECO, carry split at bit 16 (``fddf1ae``)
     - ECO to extraction, views
     - +20.8 / 0 ps at SS, hold +6.3 ps at FF; 0 router markers after one
       obstruction round
   * - ``signoff run signoff/vc_cluster_eco1.toml --record``, first
     - whole sign-off run
     - SIGNOFF FAIL: ``frozen`` (V4, M5) and ``routing`` (M4 minimum area)
       on vias the router put on 44 unread inputs
   * - the same after ``eco/write.tcl`` takes single-pin wires off
     - whole sign-off run
     - SIGNOFF PASS, 30 passed; ``nets_rerouted`` 74, cells added, removed,
       moved and resized 0
   * - CI at ``fddf1ae``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 724 s, the ECO configuration's bench, coverage and mutants
       among its steps
   * - ``make eco-flat-top``, ``make eco-read-views`` and IR at offset b on
       the ECO's build
     - flat top, read-back, IR
     - pass; flat hold +30.3 / +17.6 / +8.4 ps; IR 1.83% at offset b
   * - CI at ``f208e0b``
     - ``.ci/run`` in a fresh clone with an empty HOME
     - pass in 813 s
   * - ``make eco-bench-signoff`` on the patched copy (before the first ECO)
     - lock, design, bench, coverage, mutants of ``vc_cluster_eco1``
     - pass (bench 16 of 16, mutants 2 of 2)
   * - ``make eco-bench-wrap``: the patched bench on 1.2's RTL
     - bench
     - fails as it must: 13 of 16 items pass, ``ring`` and both ``random`` runs
       fail
       (``runs/eco1.rst``)
   * - ``make -n signoff`` on the ECO's build, started by mistake
     - read-back, 1.2's whole sign-off run, part of its IR run at offset b
     - stopped; its whole run gave SIGNOFF PASS with the same figures, and
       nothing from it was committed
   * - release 1.3, pass A: ``make signoff`` at ``b38f9a7`` in a fresh clone
       with an empty build folder (AMD EPYC)
     - 1.2 from synthesis to GDS, its views, read-back, whole run, IR at
       offset b and own checks; then the ECO, its views, read-back, whole
       run, IR at offset b and own checks
     - about 9,950 s; detailed route 3,742 s on 14 threads, ECO stage 522 s on 6;
       ``vc_cluster`` SIGNOFF PASS, 30 passed; ``vc_cluster_eco1`` SIGNOFF
       PASS, 31 passed, ``rebuilt`` and ``frozen`` among them; IR 1.83% at
       offset b and every own check pass on both; databases, views and spare
       list byte-equal to the ECO's first build (``runs/signoff.rst``)
   * - ``signoff run --record`` on pass A's build, both configurations
     - whole sign-off runs
     - SIGNOFF PASS, 29 and 30 passed, beside pass A's whole runs;
       ``runs/signoff.csv`` unchanged
   * - CI at ``afcc8fd``, the release commit of 1.3
     - ``.ci/run`` in a fresh clone with an empty HOME, beside pass B's
       synthesis and placement, on the replaced host
     - pass in 725 s (``runs/excerpts/ci_afcc8fd.txt``)
   * - release 1.3, pass B: ``make signoff`` at ``afcc8fd`` in a new fresh
       clone with an empty build folder, on the replaced host (AMD EPYC)
     - as pass A
     - 8,621 s; detailed route 3,429 s on 14 threads (seven rounds), ECO
       stage 396 s on 6; ``vc_cluster`` SIGNOFF PASS, 30 passed;
       ``vc_cluster_eco1`` SIGNOFF PASS, 31 passed, ``rebuilt`` and
       ``frozen`` among them; IR 1.83% at offset b and every own check pass
       on both; every timing, wire, via and power figure equal to pass A's;
       views and spare list byte-equal to the committed ones
       (``runs/signoff.rst``)
   * - ``signoff run --release`` on pass B's build, both configurations
     - whole sign-off runs
     - SIGNOFF PASS, 30 and 31 passed, beside pass B's whole runs
   * - CI at ``4a28191``, the records of release 1.3
     - ``.ci/run`` in a fresh clone with an empty HOME, alone on the host
     - pass in 608 s (``runs/excerpts/ci_4a28191.txt``)
   * - ``signoff run --only design,bench``: the cases of ``33f0ee4`` on the
       RTL of ``132cde0``, and on that of ``c131050``
     - bench
     - fails as it must on ``132cde0`` (15 of 16 items; the streams run drops
       a push); passes on ``c131050`` (``runs/excerpts/bench_end_counts_1.4.txt``)
   * - release 1.4, first start: ``make signoff`` at ``c131050`` in a fresh
       clone with an empty build folder
     - global route, stopped
     - tree repair from -138.5 ps to met, 947 hold buffers, 1,078 s; stopped
       when finding E3 changed the stream-in compare (``runs/end-counts.rst``)
   * - CI at ``7c50e8a``, the end counts and their tests
     - ``.ci/run`` in a fresh clone with an empty HOME, beside release 1.4's
       pass A
     - pass in 983 s
   * - release 1.4, pass A: ``make signoff`` at ``04f5ecb`` in a fresh clone
       with an empty build folder (AMD EPYC)
     - synthesis to GDS, views, read-back, whole sign-off run, IR at offset
       b, own checks
     - about 10,510 s; tree and repair 2,463 s, detailed route 4,426 s on 14
       threads (seven rounds); the ECO found nothing; SIGNOFF FAIL, 28
       passed, failing on rebuilt and record only (1.2's views and record
       committed); IR 1.81% at offset b and every own check pass
       (``runs/signoff.rst``, ``runs/end-counts.rst``)
   * - ``signoff run --record`` on pass A's build, from a checkout of
       ``d52b7e9`` with pass A's views
     - whole sign-off run
     - SIGNOFF PASS, 29 passed, beside pass A's whole run;
       ``runs/signoff.csv`` committed in ``2b4a92a``
   * - ``signoff run --only design,bench``: the cases of ``7c50e8a`` with the
       counter wrapping (``eco/rtl.patch`` reversed)
     - bench
     - fails as it must: 13 of 16 items, both random runs and the ring run
       read a wrapped register 9
   * - ``signoff run --only coverage,mutants`` on the cases of ``fd94eef``
     - coverage, mutants
     - pass: lines and branches 100%, mutants 30 of 30 and 19 of 20
   * - CI at ``c271f74``, the README of release 1.4 before pass B ended
     - ``.ci/run`` in a fresh clone with an empty HOME, beside pass B
     - pass in 815 s (``runs/excerpts/ci_c271f74.txt``)
   * - release 1.4, pass B: ``make signoff`` at ``2b4a92a`` in a new fresh
       clone with an empty build folder (AMD EPYC)
     - as pass A
     - 8,928 s; detailed route 3,704 s on 14 threads (seven rounds); SIGNOFF
       PASS, 30 passed, ``rebuilt`` and ``record`` among them; IR 1.81% at
       offset b and every own check pass; every figure equal to pass A's and
       every database byte-equal (``runs/excerpts/compare_1.4.txt``)
   * - ``signoff run --release`` on pass B's build
     - whole sign-off run
     - SIGNOFF PASS, 30 passed, beside pass B's whole run
   * - CI at ``73765e3``, the records of release 1.4
     - ``.ci/run`` in a fresh clone with an empty HOME, alone on the host
     - pass in 822 s (``runs/excerpts/ci_73765e3.txt``)
   * - ``make flat-top`` on pass A's build, from a checkout of ``d52b7e9``
     - flat top of eight copies, SS, TT and FF, both modes
     - pass; worst hold 29.2 / 15.0 / 5.4 ps at SS / TT / FF, worst setup
       +20.9 ps at SS; no endpoint slower flat than alone (1,617 s)

``runs/excerpts/`` holds short copies of the reports behind these figures:
the floorplan record and the synthesis cell counts (earlier session), the
flow's one-line stage summaries and the clock figures after the tree (flow at
``631bab2``), the CI run's sign-off and own-check lines (``08c7154``), the
own checks on the final database, the IR runs at offset b, and the verdict
lines of the sign-off run on the global-route database (earlier session) and
of the whole runs of each pass; for the fourth pass its verdict and stage
lines, its global-route, summary, hold-buffer and worst-path lines, the record
run, ``make signoff`` and the release run at ``478bd23`` with the killed first
start, and CI at ``bf4209a`` and ``478bd23``; for the 1.1 scratch run its
placement, tree and global-route lines (``scan_groups_scratch.txt``) and its
routing, sign-off, record, IR and own-check lines
(``signoff_scratch_1.1.txt``); for release 1.1 the pass's stage, route,
sign-off, IR, own-check and hold-buffer lines (``signoff_pass_1.1.txt``), the
release build's (``signoff_release_1.1.txt``), the release run
(``release_a6d692c.txt``), the clock probe (``clock_probe_1.1.txt``) and CI
at ``71df62c``; for release 1.2 the lines of pass A (``signoff_passA_1.2.txt``),
of pass B, the release run and the comparison of the two builds
(``signoff_passB_1.2.txt``), and of the rebuild of 1.1, the scratch run and CI
(``rebuild_scratch_1.2.txt``); for release 1.3 the stage times, verdicts
and record runs of pass A (``signoff_passA_1.3.txt``), the stage times,
verdicts, routing rounds, release runs and database digests of pass B
(``signoff_passB_1.3.txt``), and CI at ``afcc8fd`` and ``4a28191`` (``ci_afcc8fd.txt``,
``ci_4a28191.txt``); for release 1.4 the stage times, verdicts, record run
and hold-buffer lines of pass A (``signoff_passA_1.4.txt``), those of pass B
with the release run and database digests (``signoff_passB_1.4.txt``), the
comparison of the two builds (``compare_1.4.txt``), the flat top
(``flat_top_1.4.txt``), the bench and mutant runs of the new tests
(``bench_end_counts_1.4.txt``) and CI at ``c271f74`` and ``73765e3``
(``ci_c271f74.txt``, ``ci_73765e3.txt``). They are copied from
``build/flow``, the sign-off output folders and the CI log of the named runs.
