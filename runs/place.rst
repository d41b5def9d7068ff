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
