place: the first placements at 900 MHz
======================================

Placement runs ``make place``: scan flops swapped in, global placement with
timing and routability driven and soft guides for the IR band, the exchange
flops and the stream-engine band, nine chains stitched by location,
``repair_design`` and detailed placement. Timing is read at the SS corner with
the SDC's 5% derates (10% on the SRAMs, whose views are typical only), 33 ps
of setup uncertainty and ideal clocks, on placement parasitics.

Power grid
----------

The plan's grid joins the M5 and M6 straps to an M8 and M9 mesh. M6 and M8
both run horizontally, and pdngen builds no via stack through an M8 strap, so
it stopped with PDN-0179. Sparse M7 straps (0.544 um wide, 10.8 um pitch, about
a tenth of the M7 tracks) now join M6 to M8. ``check_power_grid`` passes on
both rails after the grid and after placement.

Scan enable
-----------

``repair_design`` skips nets under case analysis, so ``scan_en``, with about
10,000 loads, was left with a 39 ns slew. The case analysis is lifted for the
repair and the SDC is read again for timing. The repair then reported::

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 382 buffers in 7 nets.

Soft guides
-----------

The global placer has fences but no soft guides. For the main placement, each
guide member's unused scan input is tied to a temporary fixed pin inside its
guide, and these nets are removed before the chains are stitched. The
exchange flops end within 3.1 um of their guide and the IR within 2.4 um. The
stream-engine band holds half its members, the rest within 87 um.

Registers that feed an SRAM
---------------------------

On release 1.1 the worst register clock-pin slew was on ``wdata_q[55]`` of
bank 3, whose write gate's leaf reached it 100 um north of the gate
(``runs/clock.rst``). In the rebuild of ``bb71b49`` (``runs/rebuild.rst``)
the first placement put that register at (73.9, 36.8) um, beside its SRAM's
``wd_in[55]`` pin, and its anchor at the band's nearest point, (74.5,
46.2) um; global placement then moved it, with the inverter that carries its
QN to the pin, to (96.2, 149.6) um, inside the IR band. Its nets have two
pins each, and on a two-pin net the placer's wire-length pull does not grow
with length, so the density force of the full stream band won. The same held
for most registers that feed a macro: of the 633 of them, global placement
left 164 more than 50 um from their pin and 25 more than 100 um, where the
first placement had left 62 and none; the farthest was ``row_q[4]`` of bank
6, 137 um away. The stream band's guide does not help them, since it spans
the core's width.

From release 1.2, ``flow/guides.py`` anchors a guide member that drives a
macro input, through at most two buffers or inverters, at the point of its
guide nearest to that pin, and after global placement returns any member
farther than ``GUIDE_RETURN_UM`` (30 um) from its anchor, or that far outside
its guide, to its anchor, where legalisation finds it a site. On the
rebuild's first placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Macro registers over 50 um / 100 um from their pin
     - Stream members over 30 um outside the band
     - HPWL after mirroring (um)
     - Setup at placement
   * - as 1.1
     - 164 / 25
     - 122
     - 378,763
     - met
   * - band members returned only
     - 162 / 23
     - 0
     - 386,873
     - met
   * - macro anchors and return (release 1.2)
     - 4 / 0
     - 0
     - 364,910
     - met

Returning the band's strays alone cost 2% of HPWL and left the macro
registers where they were. With the macro anchors, 592 of the 3,273 members
were anchored at their pins, 26 were returned, and HPWL fell by 3.7%; the
farthest macro register is then the scratchpad's ``write_reg``, 68 um from
its pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``RF_DEPTH``
     - Placed cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - first placement
     - 12
     - 45,214 (synthesis)
     - -6.3
     - -15.0
     - not read
   * - placement at 16 entries
     - 16
     - 47,651
     - +31.4
     - 0
     - -10.5

The worst setup path at 16 entries runs between two stream-region level
registers (``u_stream.g_region[3].u_region.level[7]_reg`` to
``u_stream.g_region[2].u_region.level[4]_reg``), about 23 gates of logic with
two repair buffers::

   u_stream.g_region[2].u_region.level[4]_reg/D (SDFHx1_ASAP7_75t_L) 1045.88 1014.51   31.36 (MET)

The port paths have room: ``xch_in`` 252 ps, ``xch_out`` 162 ps, ``seq_stall``
to the clock-gate enables 105 ps, link outputs 330 ps. The hold misses before
the tree are on scan inputs and are left to the repair after the tree.
Placement took 942 s on 4 threads. The figures at 16 entries were read again
from ``build/flow/place.odb`` with ``flow/timing.tcl`` at the commit that adds
this record.
