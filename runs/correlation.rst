Correlation: the global-route estimate against the extraction
==============================================================

The pass of ``1a913bf`` (tree and routes; ECO from ``0f4c4d8``, last whole run
at ``a2ab41a``, ``runs/signoff.rst``) ended with setup at SS of +3.5 ps after
extraction where its repaired global route had read +26.0 ps, and with 15
pins over the 320 ps slew limit at SS where the global-route repair had aimed
at 288 ps. This record measures the estimate against the extraction on that
pass's own databases (``global_route.odb`` against ``route.odb`` and its
``route.spef``, before the ECO) and sets the estimate and the global-route
margins from it (``doc/margins.rst``).

Method
------

- ``make correlation`` (``scripts/estimate_spef.tcl``,
  ``scripts/wire_layers.py``, ``scripts/rc_correlation.py``): the
  global-route estimate of every net written as SPEF, the routed length of
  every net on each layer, and per net the estimated against the extracted
  wire C and R (sum of the net's resistors), for clock and signal nets apart;
  per-layer C and R fitted by least squares to the extraction of the routed
  lengths and via counts. Nets with under 1 um of wire on M2 to M7 are left
  out (33,166 signal and 2,160 clock nets remain).
- ``make margins`` (``scripts/estimate_slack.tcl``,
  ``scripts/compare_estimate.py``): each corner timed on the estimate and on
  the extraction, one corner and one source a session, with the parasitics
  read before and after the constraints as sign-off reads them; the residuals
  of setup and hold slack per endpoint and of slew per pin.

Per-net wire C and R, estimate over extraction
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Estimate
     - Nets
     - Total C, est./ext. (fF)
     - C ratio p10 / p50 / p90
     - R ratio p10 / p50 / p90
   * - platform values
     - signal
     - 77,110 / 66,903
     - 1.01 / 1.38 / 2.14
     - 1.03 / 1.26 / 1.69
   * - platform values
     - clock
     - 8,785 / 7,057
     - 1.10 / 1.27 / 1.77
     - 1.11 / 1.23 / 1.45
   * - C x 0.835 (the pass)
     - signal
     - 64,386 / 66,903
     - 0.85 / 1.15 / 1.79
     - 1.03 / 1.26 / 1.69
   * - C x 0.835 (the pass)
     - clock
     - 7,335 / 7,057
     - 0.92 / 1.06 / 1.48
     - 1.11 / 1.23 / 1.45
   * - fitted per layer
     - signal
     - 68,603 / 66,903
     - 0.87 / 1.14 / 1.72
     - 0.88 / 1.08 / 1.48
   * - fitted per layer
     - clock
     - 7,708 / 7,057
     - 0.95 / 1.09 / 1.58
     - 0.99 / 1.09 / 1.33

The per-layer fit (``doc/margins.rst``) brings the signal totals within 2.5%
and the median resistance ratio from 1.26 to 1.08. The spread that remains is
that of the global route itself: it counts short nets by their global cells,
so they read high, and it cannot see the detailed route's detours, so a few
long nets read low. One factor on the capacitance could only trade one for the
other; the factor of 0.835 came from the totals, which the many short nets
dominate.

The 15 slew misses
------------------

Three nets carry all 15 pins (slew at SS in ps: the pass's global-route
estimate with C x 0.835, the fitted estimate, and the extraction):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed length (um), by layer
     - Worst pin
     - C x 0.835
     - Fitted
     - Extracted
   * - ``_17188_``
     - ``_50187_`` AO21x1 (R)
     - 5
     - 104.6: M4 59.1, M5 22.7, M3 12.5, M6 8.5, M2 1.7
     - ``place4820/A``
     - 295.1
     - 320.8
     - 355.7
   * - ``_17130_``
     - ``_50127_`` AO21x1 (R)
     - 5
     - 102.0: M6 49.3, M5 20.2, M4 14.6, M3 14.5, M2 3.4
     - ``place4824/A``
     - 276.1
     - 310.0
     - 343.6
   * - ``_02702_``
     - ``u_stream.g_bank[6].u_bank.row_q[6]_reg/QN`` SDFHx1 (L)
     - 2
     - 109.3: M6 65.4, M4 20.2, M5 19.2, M2 2.4, M3 1.2
     - ``_51848_/A``
     - 228.9
     - 263.4
     - 338.5

Each is a net of about 100 um on M4 to M6 driven by a cell of the smallest
drive, with its loads spread over 65 to 90 um of one row band. On
``_17188_`` the extraction reads 19.8 fF against 16.1 fF in the pass's
estimate and 17.9 fF in the fitted one. ``_02702_`` is routed 22% longer
than its loads' span and reads 24.3 fF extracted, 19.2 fF on the fitted
estimate. The global-route repair of
the pass found no slew to repair (``global_route.log``: "0 nets repaired"),
because on its estimate no pin was over 288 ps. The fitted estimate reads the
first two nets within 11% of the extraction; ``_02702_``'s detour is left for
the margin.

Residuals and margins
---------------------

On the fitted estimate, one corner a session:

.. list-table::
   :header-rows: 1

   * - Residual
     - Taken over
     - p50
     - p90
     - p99
     - Largest
     - Margin
   * - Setup slack, est. - ext., SS (ps)
     - 170 endpoints within 60 ps after extraction
     - 11.7
     - 36.2
     - 38.1
     - 39.5
     - 45 ps (with the ECO's 5 ps)
   * - Hold slack, est. - ext., FF (ps)
     - 11,895 endpoints within 30 ps
     - 0.4
     - 1.9
     - 4.5
     - 11.6
     - 12 ps
   * - Hold slack, est. - ext., SS (ps)
     - 177 endpoints within 30 ps
     - 1.5
     - 6.7
     - 9.5
     - 10.1
     - (12 ps)
   * - Slew, ext. / est., SS
     - 10,878 pins over 150 ps on both
     - 1.038
     - 1.125
     - 1.282
     - 1.386
     - 28%

The worst setup family after extraction is the write data of
``u_stream.g_bank[7]`` from ``u_stream.g_region[3].u_region.write_addr[0]_reg``
(+3.5 ps extracted, +41.0 ps on the fitted estimate): the 64-load net of
``place3946/Y`` (BUFx5) reaches ``_52117_/C1`` with 71.6 ps of wire delay and
228 ps of slew after extraction against 44.6 ps and 162 ps estimated, and the
capture clock at ``wdata_q[30]_reg`` arrives 251.1 ps after the edge against
260.9 ps estimated. The hold margin of 12 ps was already set; it now stands
on a measured residual.

The pass's FF hold misses after extraction (-4.0 ps on
``u_stream.g_in[1].u_link_in.g_entry[3].stored[8]_reg/D``) read +1.7 ps on
the fitted estimate timed in sign-off's order, under the 12 ps margin, so a
repair at global route that reads the constraints after the parasitics mends
them there; the stage read them before and saw the port budgets' reference
register on ideal-wire arrivals (``flow/constraints.tcl`` now reads them in
sign-off's order in every stage).

Scripts seen to fail
--------------------

``scripts/compare_estimate.py`` stops on a list with a line that it cannot
read (a hold list with an appended line ``garbage``: exit 1, "cannot read
'garbage'"), on setup at FF, where no endpoint lies within 60 ps ("no endpoint
within 60.0 ps common to both lists", which is why ``make margins`` compares
setup and slew at SS and hold at both corners), and on a measure it does not
know.

``scripts/rc_correlation.py`` stops on a layer list without nets ("no nets"),
on one with too few clock nets to fit ("0 clock nets with wire, too few to fit
6 layers and vias") and on one naming a net that the parasitics lack ("1
signal nets missing from a parasitics file, first no_such_net"), each with
exit 1.

On the third pass
-----------------

``make correlation`` and ``make margins`` on the third pass's own databases
(``f8b51c6``, routed database before its ECO), with the fitted layer values
in the estimate (``runs/excerpts/correlation_pass3.txt``)::

   ## margins_ff.json
   {"hold_residual_ps": {"count": 11859, "p10": -1.0, "p50": 0.4, "p90": 1.9, "p99": 4.9, "max": 13.0}, "margins": {"hold_ps": 13}}


.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (measured)
     - Third pass
   * - Signal wire C, est./ext. total; per-net p10 / p50 / p90
     - 68,603 / 66,903 fF; 0.87 / 1.14 / 1.72
     - 68,665 / 67,012 fF; 0.87 / 1.13 / 1.72
   * - Clock wire C, est./ext. total
     - 7,708 / 7,057 fF
     - 7,697 / 7,030 fF
   * - Signal R, per-net p50
     - 1.08
     - 1.09
   * - Setup residual at SS, largest (endpoints within 60 ps)
     - 39.5 ps (170)
     - 40.7 ps (101)
   * - Hold residual at FF, largest (endpoints within 30 ps)
     - 11.6 ps (11,895)
     - 13.0 ps (11,859)
   * - Hold residual at SS, largest
     - 10.1 ps (177)
     - 18.7 ps (55)
   * - Slew ratio ext./est., p99 and largest
     - 1.282, 1.386
     - 1.276, 1.373

The layer capacitances fitted again on the third pass lie within 1% of
those in ``ROUTE_LAYER_RC`` on every layer. No pin missed slew after
extraction. The largest hold residuals, 13.0 ps at FF and 18.7 ps at SS, are
above the 12 ps margin, but no endpoint missed hold after extraction, so the
ECO had none to mend. The largest setup residual, 40.7 ps, is 1.2 ps above
the 39.5 ps from which the 45 ps target was derived.

The 1.1 flow, scratch run and pass
----------------------------------

``make correlation`` and ``make margins`` ran on the routed database of the
scratch run of the chains stitched by gate group (flow of ``76fc1ab``,
``runs/scan-groups.rst``), each session on 4 threads beside the run's finish
stage, and on that of the 1.1 pass (``make signoff`` at ``d1a41f2``,
``runs/signoff.rst``) after the pass had ended (469 s, beside the restart of
its ECO stage). From ``correlation_fitted.json``, ``margins_ss.json`` and
``margins_ff.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass of 1.0
     - Scratch run of 1.1
     - 1.1 pass
   * - Signal wire C, est./ext. total
     - 68,665 / 67,012 fF (30,984 nets)
     - 72,689 / 72,470 fF
     - 72,664 / 72,374 fF (30,979 nets)
   * - Clock wire C, est./ext. total
     - 7,697 / 7,030 fF (2,155 nets)
     - 7,712 / 7,252 fF
     - 7,711 / 7,232 fF (2,156 nets)
   * - Setup residual at SS, largest (endpoints within 60 ps)
     - 40.7 ps (101)
     - 37.4 ps (95)
     - 34.0 ps (99)
   * - Hold residual at FF, largest and p99 (endpoints within 30 ps)
     - 13.0 ps (11,859)
     - 10.3 ps, 3.7 ps (11,375)
     - 14.2 ps, 3.9 ps (11,402)
   * - Hold residual at SS, largest
     - 18.7 ps (55)
     - 15.4 ps (12)
     - 11.5 ps (13)
   * - Slew ratio ext./est., p99 and largest
     - 1.276, 1.373
     - 1.322, 1.469
     - 1.241, 1.455

The signal layers fitted again lie within 3% of ``ROUTE_LAYER_RC`` on the
scratch run (M3 0.1345 against 0.1309 fF/um the most apart) and within 3.4%
on the pass (M7 0.1568 against 0.1623 fF/um). ``doc/margins.rst`` derives the
hold margin from these figures: on the pass four FF endpoints read more than
12 ps better than extracted, all with estimates of 24.6 ps or more, so the
repair never reached them, and 12 ps is kept. The slew ratio asks for 32% by
the rule of that page on both runs, against the 28% that the flow uses; on
the pass one pin missed slew after extraction by 1.3 ps, which the ECO's
flavour swap mended (``runs/eco.rst``).
