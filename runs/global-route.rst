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

Setup misses by less than the stage's 30 ps guard, so detailed routing
started on 8 threads. It had not finished at the commit of this record. Next
time the repair at global route should start from more setup margin after
the tree, since it is the slowest step of the stage.
