global-route: first global route
================================

``make route`` routes globally on M2 to M7 (clock M4 to M7) with a uniform
layer adjustment of 0.25. The first global route of the repaired tree had no
overflow on any layer::

   M2              550275        223814           40.67%             0 /  0 /  0
   M3              762391        281050           36.86%             0 /  0 /  0
   M4              584824        177261           30.31%             0 /  0 /  0
   M5              626648         71349           11.39%             0 /  0 /  0
   M6              456919         29215            6.39%             0 /  0 /  0
   M7              461289          2836            0.61%             0 /  0 /  0
   Total          3442346        785525           22.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 553153 um

The channels between the SRF pairs, where the plan's first draft overflowed
(finding R9), show no overflow.

On global-route parasitics setup moved from +12.4 ps to -24.7 ps at SS
(TNS -694.7 ps), and hold to -2.9 ps at SS and -26.1 ps at FF. The repair on
routed estimates, with incremental global routing, then ran single-threaded
for about 48 minutes and closed both corners within a few picoseconds
(``build/flow/summary.txt``)::

   groute   cells  58547  ...  ss_wns_ps   -24.7  ss_tns_ps    -694.7  ss_hold_ps    -2.9  ff_hold_ps   -26.1
   repaired cells  59017  ...  ss_wns_ps     1.6  ss_tns_ps       0.0  ss_hold_ps     6.9  ff_hold_ps    -1.7

Setup missed by less than the stage's 30 ps guard, so detailed routing
started on 8 threads (runs/detailed-route.rst). The repair at global route was
the slowest step of the stage, since every change reroutes incrementally.

Second run, at ``631bab2``
--------------------------

Two changes followed from the first run. The repair after the tree aims at
40 ps of setup margin in place of 10 (it reached +17.3 ps; runs/cts.rst). And
global routing keeps M2 to M4 emptier, so that fewer wires crowd the layers
where pins are reached: adjustments of 0.6, 0.5 and 0.35 on M2, M3 and M4,
0.25 above. Tried on the tree's database before the stage (a scratch
``global_route`` of 20 s for each setting, uniform 0.25 against the new
setting), the new one moved 40% of the M2 wire and 19% of the M3 wire upwards,
for 1.2% more wire in all and no overflow. In the stage itself::

   M2              269002        134432           49.97%             0 /  0 /  0
   M3              506570        228103           45.03%             0 /  0 /  0
   M4              465786        198332           42.58%             0 /  0 /  0
   M5              626648        126109           20.12%             0 /  0 /  0
   M6              456919         93239           20.41%             0 /  0 /  0
   M7              461289         11974            2.60%             0 /  0 /  0
   Total          2786214        792189           28.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 559356 um

Setup fell from +17.3 ps to -35.1 ps at SS on global-route parasitics, but
with only 44 endpoints and -76.5 ps TNS (against -694.7 ps in the first run),
and hold to -21.9 ps at FF. The repair took 100 resizes, 5 buffers and 452
hold buffers, and the whole stage 914 s, against about 2,900 s::

   cts      cells  58553  ...  ss_wns_ps    17.3  ss_tns_ps       0.0  ss_hold_ps   -19.9  ff_hold_ps   -34.2
   groute   cells  58553  ...  ss_wns_ps   -35.1  ss_tns_ps     -76.5  ss_hold_ps   -11.8  ff_hold_ps   -21.9
   repaired cells  59015  ...  ss_wns_ps     1.7  ss_tns_ps       0.0  ss_hold_ps     7.1  ff_hold_ps     1.7

The worst setup endpoint is still the enable of an SRF bank's write clock gate
(``u_stream.g_bank[3].u_bank.u_write_gate.u_icg/ENA``).

Third run, at ``27b70c1`` (through global route only)
-----------------------------------------------------

The flow with port buffers (BUFx2 on every port), setup repair without buffer
removal, 10% slew and capacitance margins and a 12 ps hold margin ran from
synthesis through global route in a separate work tree, to see its cost
before the next full pass. buffer_ports added 398 input and 152 output
buffers. The tree stage took 2,895 s and the global-route stage 331 s::

   cts      cells  65147  cell_area_um2   9397.2  utilization_pct  57.7  ss_wns_ps    41.7  ...  ss_hold_ps    24.4  ...  ff_hold_ps    10.1
   groute   cells  65147  cell_area_um2   9397.2  utilization_pct  57.7  ss_wns_ps    -4.0  ...  ss_hold_ps    22.8  ...  ff_hold_ps     6.0
   repaired cells  65284  cell_area_um2   9407.6  utilization_pct  57.7  ss_wns_ps     3.5  ...  ss_hold_ps    15.5  ...  ff_hold_ps     1.1

Cell area rose by 5% (9,408 against 8,976 um2) and utilization to 57.7%.
Setup closed at +3.5 ps, but hold at FF reached only +1.1 ps against the
12 ps margin (134 hold buffers), so the hold misses after extraction may
remain. Detailed routing of this database has not run.

Third pass, at ``f8b51c6``
--------------------------

The stage now reads the constraints after the parasitics, estimates with the
layer R and C fitted to the extraction, and repairs to 45 ps of setup, 12 ps
of hold and 28% of slew (``doc/margins.rst``). It took 883 s. The repair
buffered 10 nets for slew (19 buffers, 6 resized cells), brought 32 setup
endpoints to +45.2 ps and added 239 hold buffers::

   cts      cells  65207  ...  ss_wns_ps    42.0  ss_tns_ps       0.0  ss_hold_ps    25.6  ff_wns_ps   223.3  ...  ff_hold_ps    10.1
   groute   cells  65207  ...  ss_wns_ps    28.7  ss_tns_ps       0.0  ss_hold_ps    17.6  ff_wns_ps   223.4  ...  ff_hold_ps     1.2
   repaired cells  65473  ...  ss_wns_ps    30.2  ss_tns_ps       0.0  ss_hold_ps    21.7  ff_wns_ps   221.2  ...  ff_hold_ps     8.7

The repaired database reads +30.2 ps, not the +45.2 ps that the repair
reached. The worst endpoints are SRF bank clock-gate enables
(``u_stream.g_bank[7].u_bank.u_write_gate.u_icg/ENA`` +30.2 ps,
``g_bank[6]``'s access gate +34.7 ps) and the ``g_bank[7]`` write data
(+39.3 ps), whose residual on the previous pass was 36 to 40 ps, so they may
come out of extraction with a few picoseconds or none
(``scripts/estimate_slack.tcl`` on the stage's database).

A copy of the stage on the pass's tree database, with the slack printed
between the steps, shows where the 15 ps go:

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS (ps)
   * - setup and hold repair (functional mode)
     - +45.2
   * - legalization, before the changed nets are rerouted
     - +45.2
   * - ``global_route -end_incremental`` (the pass's database)
     - +30.2
   * - a second setup round on the rerouted nets (11 endpoints, 42 resized
       cells, 41 of them by threshold voltage)
     - +45.2

So the incremental route that closes the repair lengthens the nets that the
repair changed, and only a second round on those routes holds the target.
Hold at FF stayed at +8.7 ps through the second round. The pass was not
changed while it ran. The second round is in the flow since it; the hold
repair's setup margin, added when the loss was blamed on the hold buffers,
stays, though the probe shows that they did not cause it.

Fourth pass
-----------

In the fourth pass (``make signoff`` at ``bf4209a``,
``build/flow/global_route.log`` and ``summary.txt``) the first setup round
took the worst endpoint from +29.0 to +45.5 ps, the hold repair inserted 231
buffers, and the second round started from +37.3 ps after the closing
incremental route and reached +45.8 ps by resizing 10 cells (8 by threshold
voltage). Hold at FF was +9.6 ps after the stage. The routed and extracted
database read +9.0 ps at SS, 36.8 ps below the estimate.
