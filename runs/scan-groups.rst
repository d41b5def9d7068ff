scan-groups: chains stitched by clock-gate group
================================================

Release 1.0 carried 10,449 hold buffers on its global-route database, 9,207
of them on shift-only paths into ``SI`` pins (``runs/signoff.rst``, pass 4).
Its chains were stitched by location alone, so consecutive flops often sat
behind different register-file entry gates, and every such link came under
the 12 ps hold margin of the repair. ``flow/scan.py`` now keeps each gate's
flops in one run of a chain, and the specification's scan section gives the
order and the boundary treatment.

The scratch run used its own clone and build folder, with the flow of
``dabb4bb`` (stitching) and ``76fc1ab`` (the same stitching; detailed routing
on 14 threads, which only the later stages read). Synthesis, floorplan and
the power grid ran under ``make``. Placement ran under ``make`` once with a
first version of the order, which ended each chain on the ungated flops and
left three chain ends far from their ports, against the 40 um that the
floorplan check allows::

   scan: chain 3 on clk, 1342 flops behind 38 gates, 37 boundaries, 9837 um flop to flop, last flop 105.5 um from its port
   scan: chain 5 on clk, 1344 flops behind 42 gates, 41 boundaries, 9520 um flop to flop, last flop 72.1 um from its port
   scan: chain 7 on clk, 1336 flops behind 37 gates, 36 boundaries, 8977 um flop to flop, last flop 76.0 um from its port

That order also took 85 mm of scan wire with four-row stripes in every group.
The committed order ends each chain with the group that reaches farthest west
and sizes each serpentine by its group's box; the stitch and ``flow/place.tcl`` were then run again by hand on the
same global placement with the order of ``dabb4bb``, and the tree started
under ``make`` on that database. A later ``make`` target in the same clone
found the stitcher's file changed (the gate walk moved into a shared
function, with the same chains) and ran the whole placement again (884 s):
its ``place.odb`` was byte-equal to the hand-run one, since the tree stage's
content stamp, taken on the first, matched the second when ``make signoff``
later started from it. The global route and the later stages ran under
``make``.

Chains and boundaries
---------------------

On the placement, ``scan: chain ...`` lines of the stitch::

   scan: chain 0 on clk, 1318 flops behind 22 gates, 21 boundaries, 5959 um flop to flop, last flop 3.4 um from its port
   scan: chain 4 on clk, 1325 flops behind 56 gates, 55 boundaries, 5944 um flop to flop, last flop 3.2 um from its port
   scan: chain 7 on clk, 1336 flops behind 37 gates, 36 boundaries, 5489 um flop to flop, last flop 28.0 um from its port
   scan: chain 8 on ring_clk, 89 flops behind 1 gates, 0 boundaries, 163 um flop to flop, last flop 13.1 um from its port

The nine chains hold 1,318 to 1,356 flops on ``clk`` and 89 on ``ring_clk``,
with 296 boundaries between 301 groups (299 gates and the two clock roots).
The floorplan check passed with the new rule (``check_floorplan: scan chains
of 1318 1356 1324 1342 1325 1344 1341 1336 89 flops, 301 clock gates and
roots, 296 boundaries between them``), and ``check-fault-chain-groups`` saw
it fail on chain 3 with two flops of different gates swapped (``chain 3
enters the flops of u_datapath.g_file\[11\].u_file.g_entry\[10\].u_gate.u_icg
3 times``). The own checks on the placed database passed, scan shift through
the nine chains included (118 s).

Flop to flop, the chains measure 49.6 mm, against 18.0 mm for the order by
location of 1.0 on the same placement (the old stitcher run on the same
database). A register file's 16 entries interleave in the placement, so each
gate's serpentine spans much of the file. The global route's demand rose from
801,904 to 844,042 (30.3% of the resource, M3 48.8%), with no overflow.

An order inside each group shorter than the serpentine was tried on the same
``released.odb``, not in the flow (``runs/patches/scan_two_opt.diff``, in a
clone of ``d1a41f2``): each group's flops on a nearest-neighbour path from
where the chain comes in, shortened by segment reversals (2-opt), and the
group that ends the chain on a path that ends on its westmost flop. The
stitch took 16 s, and the groups, their order, the boundaries and the chain
ends stayed as they were::

   scan: chain 0 on clk, 1318 flops behind 22 gates, 21 boundaries, 4925 um flop to flop, last flop 3.4 um from its port
   scan: chain 7 on clk, 1336 flops behind 37 gates, 36 boundaries, 4490 um flop to flop, last flop 28.0 um from its port
   scan: chain 8 on ring_clk, 89 flops behind 1 gates, 0 boundaries, 134 um flop to flop, last flop 13.1 um from its port

Flop to flop the nine chains measured 40.5 mm against 49.6 mm.

For release 1.2 both orders went through placement, the tree and global
route from one global placement (the rebuild of ``bb71b49``,
``runs/rebuild.rst``), with the 1.2 flow's mirroring, far clock sinks and
slew margin and 1.1's guides, the two runs differing only in ``flow/scan.py``:

.. list-table::
   :header-rows: 1

   * - Global-route database
     - Order within groups
     - 2-opt
   * - Scan wire, flop to flop
     - 49.6 mm
     - 40.5 mm
   * - Global-route wire, overflow
     - 592,386 um, 0
     - 583,139 um, 0
   * - Hold buffers shift-only (within groups, boundaries, after ``scan_in``)
     - 369 (114, 246, 9)
     - 371 (108, 252, 11)
   * - Hold buffers functional, all
     - 1,310, 1,679
     - 1,310, 1,681
   * - Setup at SS, hold at FF after repair
     - +42.5, +9.0 ps
     - +44.7, +9.5 ps
   * - Worst clock-pin slew at the tree stage, SS
     - 48.4 ps
     - 51.4 ps

The shorter order saved 9 mm of routed wire but did not lower the shift-only
hold buffers: two more, as boundaries gained six and groups lost six. By the
rule set for it, that the shift-only buffers must not rise, the 2-opt order
stays out of the flow, and ``runs/patches/scan_two_opt.diff`` stays a
patch.

Boundary figures before repair, on ``clock_tree.odb``
(``scripts/scan_boundaries.tcl``): 78 of the 10,470 links within groups and
222 of the 296 boundaries under 12 ps of hold slack; the spread by clock
arrival is tabulated in the specification. No lockup latch is placed.

Hold buffers and timing
-----------------------

``scripts/hold_buffers.tcl`` on ``cts.odb`` and ``global_route.odb``::

   hold buffers 1519, area 110.7 um2, shift-only 323, functional 1196
   shift-only buffers within a gate's flops 71, at boundaries between gates 243, after scan_in 9; latches 0
   hold buffers 1695, area 123.6 um2, shift-only 366, functional 1329
   shift-only buffers within a gate's flops 109, at boundaries between gates 248, after scan_in 9; latches 0

Flow summary (``build/flow/summary.txt``, one corner per column):

.. list-table::
   :header-rows: 1

   * - Figure, global route repaired
     - 1.0, pass 4 (``bf4209a``)
     - Scratch run (``76fc1ab``)
   * - Hold buffers, all
     - 10,449 (761.7 um2)
     - 1,695 (123.6 um2)
   * - Shift-only hold buffers, lockup latches
     - 9,207, none
     - 366, none
   * - Functional hold buffers
     - 1,242
     - 1,329
   * - Cells
     - 65,463
     - 56,702
   * - Cell area, utilization
     - 9,425.3 um2, 57.8%
     - 8,787.1 um2, 55.4%
   * - Setup at SS, estimate (after the tree, at global route, repaired)
     - +41.9, +29.0, +45.8 ps
     - +27.4, +13.9, +45.2 ps
   * - Hold at SS, estimate (repaired)
     - +23.9 ps
     - +20.8 ps
   * - Setup, hold at FF, estimate (repaired)
     - +221.5, +9.6 ps
     - +238.3, +6.0 ps
   * - Stage times on 4 threads: placement, tree, global route
     - 859, 2,930, 1,154 s
     - 884, 2,362, 1,812 s

The cell counts of the summary include the physical cells; the counts of
``runs/signoff.rst`` are those of sign-off. The repair after the tree stopped
at +25.7 ps against its 40 ps aim (``RSZ-0062``), on the same bank write-gate
enable that led 1.0's list, and the global-route repair brought setup back
to +45.2 ps in its two rounds. The functional hold buffers moved by 87, most
of them on the link inputs and SRF banks as before. The global-route stage
ran beside CI, which is why it took longer than pass 4's.

Scan shift through the nine chains on the netlist written from
``global_route.odb`` (``scripts/write_netlist.tcl``, then
``scripts/scan_shift.py``) passed::

   CHECK scan_shift PASS 9 chains, lengths 1318/1356/1324/1342/1325/1344/1341/1336/89, 1429 cycles in 122 s

Chains 4, 6 and 8 invert (odd length), the others do not.

Detailed route and extraction
-----------------------------

``make signoff`` in the same clone took the global-route database on
(no earlier stage was redone). The detailed route ended clean in seven
rounds, 10,312 s on 14 threads::

   [INFO DRT-0199]   Number of violations = 17913.
   [INFO DRT-0199]   Number of violations = 2111.
   [INFO DRT-0199]   Number of violations = 1443.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The first three rounds took about 39, 48 and 40 minutes, the last four
about 45 together. The ECO stage's extraction and one-corner slack
(``route_slack_ss.txt``, ``route_slack_ff.txt``, 468 s for the stage) found no
miss, so the ECO changed nothing:

.. list-table::
   :header-rows: 1

   * - Figure, routed and extracted
     - 1.0, pass 4 (``bf4209a``)
     - Scratch run (``76fc1ab``)
   * - Setup at SS, FF
     - +9.0, +222.5 ps
     - +23.6, +239.4 ps
   * - Hold at SS, FF
     - +14.5, +5.7 ps
     - +15.3, +4.6 ps
   * - Router violations, wire, vias
     - 0, 463.1 mm, 636,160
     - 0, 487.4 mm, 617,137
   * - Detailed route
     - 6,567 s on 10 threads, seven rounds
     - 10,312 s on 14 threads, seven rounds

Setup at SS came out 21.6 ps below the global-route estimate of +45.2 ps,
within the 45 ps margin. The wire grew by 24.3 mm, about the 31.6 mm that the
order adds to the scan wire between flops; M2 carries 74.5 mm, M3 147.8 mm
and M4 121.9 mm.

Whole sign-off run
------------------

The finish stage (358 s) and the views (525 s) followed, and the read-back
of the views passed at SS, TT and FF. The lines of this section are in
``runs/excerpts/signoff_scratch_1.1.txt``. The whole run gave (2,220 s, beside the
record run below)::

   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 8669.8, recorded as 9307.9 (within 186)
           fail wire_length_um: 4.8737e+05, recorded as 4.6309e+05 (within 9.26e+03)
   SIGNOFF FAIL vc_cluster (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Rebuilt failed because the views moved (the LEF with the scan ports, the
Liberty views with the database), and record because the cell area and the
wire moved past 2% of 1.0's figures. Every other check passed. The views were
committed from this build and ``signoff run --record`` on the same build,
with those views in place, gave SIGNOFF PASS with 29 checks passed and wrote
``runs/signoff.csv`` (``e8cadb5``). No flow input changed between them.

.. list-table::
   :header-rows: 1

   * - Figure, final database (sign-off's figures)
     - 1.0, pass 4 (``bf4209a``)
     - Scratch run (``76fc1ab``)
   * - Hold buffers: all, shift-only, functional; lockup latches
     - 10,449, 9,207, 1,242; none
     - 1,695, 366, 1,329; none
   * - Placed cells, cell area, utilization
     - 61,439, 9,307.9 um2, 57.8%
     - 52,678, 8,669.8 um2, 55.4%
   * - Setup at SS / TT / FF
     - +9.0 / +173.4 / +222.7 ps
     - +23.6 / +196.1 / +239.4 ps
   * - Hold at SS / TT / FF (func and shift)
     - +15.0 / +11.1 / +5.6 ps
     - +15.3 / +10.1 / +4.6 ps
   * - Clock arrival at SS, skew, port registers, clock-pin slew
     - 286.3 ps, 77.8 ps, 43.7 ps, 44.2 ps
     - 286.1 ps, 84.8 ps, 48.0 ps, 56.1 ps
   * - Wire, vias, router violations
     - 463.1 mm, 636,160, 0
     - 487.4 mm, 617,137, 0
   * - Power on the workload at TT, clock share, SRAMs
     - 51.4 mW, 4.5 mW, 35.9 mW
     - 51.3 mW, 4.5 mW, 35.9 mW
   * - Static IR drop at offset a
     - 2.18%
     - 2.18%

The five worst setup paths at SS (sign-off's ``timing/func/SS/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Slack (ps)
   * - ``u_stream.g_region[3].u_region.level[0]_reg``
     - ``u_stream.g_bank[3].u_bank.u_write_gate.u_icg`` (enable)
     - +23.6
   * - ``u_stream.g_region[3].u_region.size[0]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[3]_reg``
     - +24.0
   * - ``u_stream.g_region[3].u_region.size[0]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[26]_reg``
     - +25.3
   * - ``u_stream.g_region[3].u_region.size[0]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[48]_reg``
     - +28.3
   * - ``u_stream.g_region[3].u_region.size[0]_reg``
     - ``u_stream.g_bank[7].u_bank.wdata_q[43]_reg``
     - +28.6

They are the same families as in 1.0, the bank arbitration from stream region
3 into bank 7's write data and bank 3's write gate; what dominates them was
not traced on this run. The clock-pin slew rose from 44.2 to 56.1 ps, against
the 60 ps limit, and the skew from 77.8 to 84.8 ps; the cause was not traced.

The IR run at offset b passed (1.82%, 788 s), and the own checks on the final
database all passed (``build/checks/final``)::

   CHECK scan_shift PASS 9 chains, lengths 1318/1356/1324/1342/1325/1344/1341/1336/89, 1429 cycles in 126 s
   CHECK slvt_share PASS 7.6% SLVT (4028 of 52678 cells, LVT 16034, RVT 32616), limit 35%
   CHECK scan_coverage PASS 10775 of 10775 registers on 9 chains, 0 excepted, 299 clock gates, 9 of 9 chains in the listed order

``make signoff`` in that clone took 248 minutes from the global-route
database, and exited 1 on the whole run's verdict.

``runs/final_1.1_scratch.png`` is the picture of that final database written
by the finish stage; ``runs/final_1.1.png`` is that of release 1.1
(``runs/signoff.rst``), and ``runs/final_1.0.png`` that of release 1.0.
