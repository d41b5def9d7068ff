hold: estimate against extraction
==================================

The third whole sign-off run of the previous pass (final database from the
detailed route of ``631bab2``, ``runs/signoff.rst``) missed hold on four
endpoints at FF and on the link input FIFO at SS. The global-route repair had
aimed at a hold margin of 5 ps on its own estimate, so on these paths the
estimate and the extraction differed by 5 to 10 ps.

Cause
-----

The four FF endpoints are scan inputs (``SI``) and one SRAM data input. Each
is launched by a register on a gated tree (for example
``u_stream.g_bank[3].u_bank.wdata_q[24]_reg`` behind the bank's write clock
gate) and captured on the ungated register tree. The same paths were timed
three ways on the databases of that pass: on ``global_route.odb`` with the
global-route estimate, and on ``final.odb`` with the flow's own extraction
(``route.spef``) and with sign-off's (``parasitics/FF.spef``). The two
extractions gave equal slack to 0.1 ps, so the flow's extraction is not the
difference. The estimate is. For the worst endpoint at FF:

.. list-table::
   :header-rows: 1

   * - ``u_stream.g_region[0].u_region.level[3]_reg/SI``, FF
     - Estimate (ps)
     - Extraction (ps)
     - Change (ps)
   * - Launch clock at ``wdata_q[24]_reg/CLK``
     - 175.0
     - 160.6
     - -14.4
   * - Capture clock at ``level[3]_reg/CLK``
     - 216.6
     - 206.8
     - -9.8
   * - Data, clock pin to ``SI``
     - 60.7
     - 57.5
     - -3.1
   * - Slack
     - +4.3
     - -3.4
     - -7.7

Every net is faster after extraction, but the launch clock runs through eleven
stages of the gated tree, whose nets carry 9 to 17 fF of wire each, and gains
more than the capture clock, whose path has eight delay buffers on short
nets. The cause is the wire capacitance of the estimate. Over all 55,055 nets
of that database, the wire capacitance at FF was 89,974 fF in the global-route
estimate and 75,114 fF in the extraction (a ratio of 0.835), and 0.797 on the
2,184 clock nets. The platform's layer capacitances (``setRC.tcl``) are a
correlation to other designs and read high here.

The SS misses (``link_in_data[61]`` into the link input FIFO, -2.4 ps) are
input-port paths. The port drove five registers and 19.8 fF with no buffer,
so its data slew was 96 ps; the port-buffer placement of the new flow puts a
BUFx2 there.

Fix
---

The global-route stage scales the platform's layer capacitances by the
measured ratio (``ROUTE_CAP_SCALE`` = 0.835, ``356b516``). Timed again on the
old ``global_route.odb`` with the scaled estimate, the gap to sign-off's
extraction roughly halves:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Corner
     - Estimate (ps)
     - Scaled estimate (ps)
     - Extraction (ps)
   * - ``u_stream.g_region[0].u_region.level[3]_reg/SI``
     - FF
     - +4.3
     - +1.6
     - -3.4
   * - ``u_stream.g_bank[2].u_bank.u_sram.u_ram/wd_in[49]``
     - FF
     - +4.6
     - +2.4
     - -1.9
   * - ``u_stream.g_region[0].u_region.write_addr[10]_reg/SI``
     - FF
     - +7.8
     - +4.0
     - -1.8
   * - ``u_stream.g_bank[2].u_bank.write_q_reg/SI``
     - FF
     - +4.7
     - +3.2
     - -0.6
   * - ``u_stream.g_in[0].u_link_in.g_entry[3].stored[61]_reg/D``
     - FF
     - +5.8
     - +2.1
     - -2.0
   * - ``u_stream.g_in[0].u_link_in.g_entry[3].stored[61]_reg/D``
     - SS
     - +4.7
     - -0.3
     - -5.4

The rest, 2 to 5 ps, comes from the detailed route itself (its layers and
detours differ from the global route's) and from the short leaf nets, whose
per-net ratio spreads from 0.68 to 1.07 (10th to 90th percentile). It is left
to the hold margin of 12 ps in the global-route repair and to the ECO on the
extracted routed database (``runs/eco.rst``), which repairs hold on the
extraction itself.

Hold buffers
------------

``scripts/hold_buffers.tcl`` counts the repair's hold buffers by the pin that
each chain ends on. On the global-route database of ``631bab2`` (hold margin
5 ps) there were 4,507 hold buffers (328.6 um2, 3.7% of the cell area), 3,443
of them on shift-only paths into ``SI`` pins and 1,064 on functional paths,
most of those on the stream link inputs (``u_stream.g_in``, 914 ends). In the
port-buffer flow with a 12 ps margin, the repair after the tree alone
inserted 10,179 hold buffers (+5.1% area, ``cts.log`` of that run), which is
most of the 5% area growth of that flow.

On the global-route database of the full pass of ``1a913bf`` (12 ps margin,
scaled estimate) the repair after the tree inserted 10,108 hold buffers and
the global-route repair 233 more:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold margin (ps)
     - Hold buffers
     - Area (um2)
     - Shift-only
     - Functional
   * - ``631bab2``, global route
     - 5
     - 4,507
     - 328.6
     - 3,443
     - 1,064
   * - ``1a913bf``, global route
     - 12
     - 10,341
     - 753.9 (8.0% of the cells)
     - 9,220
     - 1,121

The functional count barely moved, and the link inputs no longer need them
(35 and 22 ends on ``u_stream.g_in`` against 914), since each port now has its
own buffer. Nine in ten hold buffers sit on shift paths, most of them between
register-file entries (``u_datapath.g_file``, 500 to 560 ends each). The
chains are stitched by location, so consecutive flops often sit behind
different entry clock gates whose arrivals differ by tens of ps, and the
margin of 12 ps applies to every such pair. Stitching each chain within a gate's
registers before moving to the next would remove most of that skew at its
cause; it changes the scan stage before placement and has not been tried.

A margin of 18 ps at the tree stage
-----------------------------------

The flat top of eight copies was expected to read internal hold 4 to 6 ps
worse than the block alone, so the scratch run of release 1.2 first ran the
tree and global-route repairs at 18 ps (``32057d1``). Its tree stage
(``make`` at ``b41f752``, AMD EPYC) reported::

   [INFO RSZ-0046] Found 7945 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6459 hold buffers.

.. list-table::
   :header-rows: 1

   * - ``cts.odb``
     - Hold margin (ps)
     - Hold buffers
     - Shift-only (within groups, boundaries, after ``scan_in``)
     - Cells, utilization
   * - rebuild of ``bb71b49``
     - 12
     - 1,519
     - 323 (71, 243, 9)
     - 56,493, 55.3%
   * - scratch run at ``b41f752``
     - 18
     - 8,414
     - 6,188 (5,860, 319, 9)
     - 64,228, 57.5%

A shift path within a gate's group runs from one flop's ``QN`` to the next
one's ``SI`` on the same leaf, with almost no skew, and at FF most of them
have 12 to 18 ps of hold slack, so 6 ps more margin reaches thousands of them
at once. The run was stopped at global route and the margins went back to
12 ps. Hold in the flat top is taken from its own measurement
(``doc/integration.rst``), not from a margin on every endpoint.

The flat top's measurement
--------------------------

``make flat-top`` on the final netlist and SPEF of the rebuild of
``bb71b49`` (``doc/integration.rst``, Flat timing) gave, at FF in ``func``::

   flat minus alone, hold  over 179816 endpoints: worst     0.0, 1st percentile     0.0, median    0.0, best    52.0 ps, 7528 endpoints moved
   CHECK flat_top PASS FF func: eight copies linked and annotated, worst setup 279.1 ps, worst hold 6.6 ps, every port group within its budget

and the same 0.0 ps at the worst at SS and TT and in ``shift``. With no loss to
cover, the 12 ps margins stand (``doc/margins.rst``).
