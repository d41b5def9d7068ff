Timing margins of the flow
==========================

Each repair in the flow aims past the limit by a margin, because the
parasitics that it times on are estimates, and sign-off times the extraction
of the routed layout. This page gives each margin, the estimate that it
covers and the measurement that sets it. The settings are in
``flow/config.mk``; the measurements are recorded in ``runs/correlation.rst``.

.. list-table:: Margins
   :header-rows: 1

   * - Stage
     - Setting
     - Value
     - Covers
   * - Placement repair
     - ``SLEW_MARGIN_PCT``, ``CAP_MARGIN_PCT``
     - 10%, 10%
     - placement (Steiner) estimate against global route
   * - Repair after the clock tree
     - ``CTS_SETUP_MARGIN_PS``
     - 40 ps
     - placement estimate against global route, so that the single-threaded
       repair at global route has little left to do (``runs/global-route.rst``)
   * - Repair after the clock tree
     - ``HOLD_MARGIN_PS``
     - 12 ps
     - as ``ROUTE_HOLD_MARGIN_PS``; hold buffers placed here are timed again at
       global route
   * - Global-route repair
     - ``ROUTE_SETUP_MARGIN_PS``
     - 45 ps
     - global-route estimate against extraction, setup, and the ECO's own
       setup margin
   * - Global-route repair
     - ``ROUTE_HOLD_MARGIN_PS``
     - 12 ps
     - global-route estimate against extraction, hold
   * - Global-route repair
     - ``ROUTE_SLEW_MARGIN_PCT``
     - 32%
     - global-route estimate against extraction, slew
   * - ECO on the extraction
     - ``ECO_SETUP_MARGIN_PS``, ``ECO_HOLD_MARGIN_PS``
     - 5 ps, 0 ps
     - none: the ECO times the extraction itself, in sign-off's order
       (``runs/eco.rst``)

The global-route estimate
-------------------------

The global-route margins are measured against an estimate whose wire R and C
per layer are themselves fitted to the extraction. ``scripts/wire_layers.py``
measures each routed net's wire length on each layer;
``scripts/rc_correlation.py`` fits the extracted wire capacitance and
resistance of the 33,166 routed signal nets with wire on M2 to M7 by least
squares to those lengths and the via count, and compares the estimate net by
net (``make correlation``). On the pass of ``1a913bf`` (routed database
before the ECO, ``runs/correlation.rst``):

.. list-table:: Layer R and C of the estimate
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
     - Platform C (fF/um)
     - Fitted C (fF/um)
   * - M2
     - 46.2
     - 30.2
     - 0.185
     - 0.143
   * - M3
     - 36.3
     - 31.4
     - 0.154
     - 0.131
   * - M4
     - 20.3
     - 17.7
     - 0.189
     - 0.175
   * - M5
     - 19.3
     - 18.4
     - 0.172
     - 0.165
   * - M6
     - 11.9
     - 11.2
     - 0.176
     - 0.180
   * - M7
     - 12.5
     - 11.9
     - 0.147
     - 0.162

The single factor used before (``ROUTE_CAP_SCALE`` = 0.835, from the total
capacitance of all nets) was right on average only because the global route
over-counts short nets: on long nets on M4 to M6, where the fitted capacitance
is at or above the platform's, it made the estimate up to 19% light, and
those are the nets that miss slew. ``ROUTE_LAYER_RC`` carries the fitted
values. The estimate cannot give clock nets values of their own (the layer
R and C apply to every net). Fitted on the 2,160 clock nets alone, the
capacitance is 30% above the signal fit on M3 and 14% and 20% below it on M4
and M5, where the tree runs; with the signal values, the clock nets' estimated
wire capacitance totals 9% above the extraction. That residual is left to the
hold margin and to the ECO, which time the extraction.

Derivation
----------

Each global-route margin is the largest residual of the fitted estimate
against the extraction on the nets or endpoints near their limit, measured in
one-corner sessions with the parasitics read before and after the
constraints, as sign-off reads them (``runs/correlation.rst``):

- **Setup, 45 ps.** On the 170 endpoints within 60 ps of failing at SS after
  extraction, the estimate read 11.7 ps better at the median and 39.5 ps better
  at worst. To that the ECO's setup margin of 5 ps is added
  (``ECO_SETUP_MARGIN_PS``), since the ECO may spend setup down to it: the
  pass's +3.5 ps left it none. The worst family, the bank write data of ``u_stream.g_bank[7]``,
  reads 36 to 40 ps better: 27 ps of it is the wire delay of one 64-load net
  (``place3946/Y`` to ``_52117_/C1``, 44.6 ps estimated, 71.6 ps extracted) and
  10 ps the capture clock, which arrives earlier after extraction. 18
  endpoints of the pass's global-route database read under 40 ps on the
  fitted estimate and 66 under 50 ps, so the repair has little to do. The
  hold repair after it keeps the same setup margin (``-setup_margin``). The
  incremental route that closes the repair lengthens the changed nets and
  took the third pass's worst endpoints from +45.2 to +30.2 ps, so a second
  setup round runs on those routes (``runs/global-route.rst``).
  On the 1.1 flow's scratch run the residual was at most 37.4 ps on the 95
  endpoints within 60 ps at SS (33.4 ps at the 90th percentile), and on the
  1.1 pass 34.0 ps on 99 (30.5 ps), which 45 ps covers with the ECO's 5 ps.
- **Hold, 12 ps.** The margin covers the residual at FF, where hold binds,
  on every endpoint that the repair can reach. On the routed database of the
  1.1 pass (``make signoff`` at ``d1a41f2``, ``runs/correlation.rst``), the
  estimate read at most 14.2 ps better than the extraction on the 11,402
  endpoints within 30 ps at FF (3.9 ps at the 99th percentile). Four
  endpoints read more than 12 ps better, all link input data registers
  (``stored[56]`` and ``stored[57]`` of ``u_link_in``, 12.3 to 14.2 ps), and
  their estimates were 24.6 to 35.4 ps, so the repair did not act on them and
  they kept +11.4 ps or more after extraction. By the rule of the largest
  residual the margin would be 15 ps, which would put 850 more FF endpoints
  under it on that database's estimate, 670 of them scan inputs; 12 ps is
  kept, and the ECO on the extraction mends an endpoint that misses all the
  same. On the scratch run of the same flow the largest residual at FF was
  10.3 ps over 11,375 endpoints (3.7 ps at the 99th percentile). At SS the largest residual was 15.4 ps, on 12 endpoints
  within 30 ps on the scratch run and 11.5 ps on 13 on the pass; no
  endpoint's SS estimate on the scratch run's global-route database lay under
  20 ps, so the repair never works at SS, and those endpoints kept +15.3 ps
  or more after extraction (+18.4 ps on the pass). The
  residuals measured on the third pass of 1.0 were larger (13.0 ps at FF and
  18.7 ps at SS); the cause of the difference was not traced. On the scratch run a margin of 16 ps, which would
  cover the SS residual as well, would have put 1,793 more FF endpoints under
  the margin, 1,538 of them scan inputs. The ECO on the extraction repairs any endpoint
  that misses after all.
- **Slew, 32%.** The ratio of extracted to estimated slew is taken over the
  pins whose estimated slew at SS is above 150 ps, and the margin is
  1 - 1/ratio, which keeps the worst such pin within the 320 ps limit. On the
  pass of ``1a913bf`` the ratio was at most 1.386 over 11,519 pins (1.122 at
  the 90th percentile), which gave 28%. On the 1.1 flow's scratch run it
  reached 1.469 (1.322 at the 99th percentile) over 10,974 pins, and on the
  1.1 pass 1.455 (1.241) over 10,959, which asks for 32%. At 28% one pin of
  the 1.1 pass missed after extraction, ``_51848_/A`` at 321.3 ps, and only
  the ECO's flavour swap mended it (``runs/eco.rst``). From release 1.2 the
  margin is 32%, and the ECO's swap stays as a guard whose every swap the
  record counts.

- **Flat top, no margin.** The hold margins were to grow by the loss of
  internal hold in the flat top of eight copies against the block alone,
  which the kit puts at 4 to 6 ps. On the rebuild of ``bb71b49`` ``make
  flat-top`` found no loss: over every endpoint of the eight copies at SS, TT
  and FF in both modes, flat minus alone was 0.0 ps at the worst, the 1st
  percentile and the median, and only endpoints fed by a port moved, all of
  them to more slack (``doc/integration.rst``, Flat timing). The top drives
  each copy's clock as the block alone sees it, with ideal wires, so the loss
  that the kit reports from a top with its own tree does not arise. A margin
  6 ps larger at the tree stage would have cost 6,459 hold buffers
  (``runs/hold.rst``), so both hold margins stay at 12 ps.

The placement and tree-stage margins are not derived here; they are carried
from the runs that set them (``runs/place.rst``, ``runs/global-route.rst``).
