Release 1.3: the saturating stall counter in metal
===================================================

The stall-cycle counter (register 9, ``u_config.stall_count``) saturates at
0xFFFF_FFFF from release 1.3. The change was made on release 1.2's final
database, rebuilt by ``make`` from an empty build folder on this host (AMD
EPYC, 15 cores; its views byte-equal to the committed 1.2 views), by the
stage in ``eco/eco.mk``. No cell was added, removed, moved or resized. The
figures below come from ``build/eco1`` of that build, the ECO run at
``fddf1ae`` with ``eco/write.tcl`` and ``eco/spare_check.py`` as at the
commit of this record, and from ``signoff run signoff/vc_cluster_eco1.toml``
on it.

The change as gates
-------------------

The counter is a ripple of OR3 cells over the registers' QN outputs and the
registered stall's QN (``_10648_``), each OR3 output the inverted carry into
the two bits above it. Saturation needs the AND of all 32 bits, and no
existing net gives an AND of two or more counter bits without the stall
(``eco/derive.py`` searched 180 nets within four cells of the registers and
proved each candidate by its truth table), so the AND is built from spares.
The chain cannot feed it: the enable would then depend on itself.

Three forms were routed and timed at SS; the third was kept.

.. list-table::
   :header-rows: 1

   * - Form
     - Gates
     - Setup at SS
     - Cause
   * - Enable qualified at the chain's foot: en_n = OAI21(!low16, !high16,
       stall), the stall's three loads moved to it (``2a4a991``)
     - 32
     - -88.8 ps at ``stall_count[31]``
     - the tree's five levels (229 ps from QN to en_n) sit in front of all
       16 OR3 stages; 1.2 had +203.7 ps on that endpoint
   * - Each of the chain's 16 trunk nets ORed with all ones (AO22, x, x, y, y)
       ahead of its loads outside the chain, one BUFx4f for all ones
     - 48
     - -157.8 ps at ``stall_count[31]``
     - every OR3 of the chain then drove a pin pair and up to 70 um of wire
       to a spare, and its delay rose from 42 to 56 to 71 ps
   * - Split at bit 16: the chain below takes the qualified enable as in the
       first form, and bits 16 to 31 take their carry from the AND trees,
       NAND(stall, NOR(!low16, high16)), in place of ``_35060_``
     - 35
     - +20.8 ps (1.2's worst path, unchanged); worst path through a spare
       +107.5 ps
     - below bit 16 the counter has over 450 ps of slack in 1.2; above it the
       carry waits for no stage of the chain below
   
The second form was run from a working copy of ``eco/derive.py`` that was
not committed. The split bit is the setting ``ECO_SPLIT_BIT`` (16): bits
below it had 454 to 491 ps of slack in 1.2 and take about 290 ps more, and
the upper half's carry arrives after six gate levels.

The kept form, as ``make eco1`` maps it (``build/eco1/derive.txt``):

.. list-table::
   :header-rows: 1

   * - Function
     - Gates
     - Spares
   * - AND of bits 0 to 15 and of bits 16 to 31, each a four-level tree of
       NOR and NAND over the registers' QN, paired by distance
     - 30
     - NOR2x1, NAND2x1, and AOI21x1 with A1 and A2 joined as a NOR
   * - stall in true polarity
     - 1
     - INVx1
   * - en_n, the enable of the chain below bit 16 and of bits 0 and 1
     - 1
     - OAI21x1
   * - all ones above bit 16, then the carry into bit 16
     - 3
     - INVx1, NOR (AOI21x1), NAND2x1

``_35060_``, the chain's output that fed bit 16, is left with its driver only,
and its wire went. Each mapped gate's function was proved over all its input
values against its Liberty function, and ``equiv`` of the ECO configuration
proves the netlist against the synthesis of the patched RTL.

Spares used
-----------

35 spares in 5 clusters (``eco/used_spares.txt``): c1r3 10, c0r2 9, c0r3 8,
c1r2 7, c0r1 1. The fabric's claim was about 40 gates within about 30 um.
Each gate's distance from the centre of the cells that drive it is 9.8 um
at the median and 35.4 um at the worst; four of the 35 lie over 30 um away,
all in the upper AND tree, whose registers lie between clusters c0r2 and
c1r2. The nearest clusters' three NOR2 and two AOI21 each were not enough
for 21 NOR functions, so the tree reached c0r1 once. The largest estimated
load on an x1 spare was 14.0 fF, under the 18 fF that the stage allows
(``ECO_X1_MAX_LOAD_FF``, below the 23 fF that breaks the 320 ps slew limit
at SS), so no spare buffer was needed. Sign-off's worst slew and capacitance
passed.

Route and frozen layers
-----------------------

The changed nets are the 35 new ones, the 32 counter outputs, the registered
stall, the five clusters' tie nets and ``_35060_``: 74 in all
(``build/eco1/eco_nets_changed.txt``), and ``nets_rerouted`` of the frozen
check is 74. Every other net is held by ``flow/eco_route.tcl`` as special
wires. Trials on 1.2's database, run side by side on six threads:

.. list-table::
   :header-rows: 1

   * - Range
     - Result
     - Changed masks
   * - M2-M3
     - global route refused: ``GRT-0029 Pin ... u_ram/wd_in[53] does not have
       geometries below the max routing layer (M3)``
     - none routed
   * - M2-M4
     - routed, one obstruction round
     - 7: M1, V1, M2, V2, M3, V3, M4
   * - M2-M5
     - routed, one obstruction round
     - 9: M1 to M5 with V1 to V4

Of the touched nets, 13 had wires up to M4 in 1.2 and none above, so M2-M4
changes nothing that the trial could avoid. M1 changes with the V1 vias'
landings on the spares' pins. ``[frozen] layers`` lists V4, M5 to M9 and V5
to V8.

Three traps were met on the way. The incremental global route gave the ECO's
signal nets guides up to M7, the top of the clock range, and the detailed
router then refused them (``DRT-0155 Guide in net
eco1_spare_c1r3_NAND2x1_1 uses layer M5``), so both ranges are the ECO's
while its nets are routed. The router then stored that range in the
database, and the check of the routed database stopped on the clock's M7
wires (``DRT-0415 Net clk already has routes``); ``eco/write.tcl`` sets the
flow's range back before it writes. Last, the router judges the held nets as
special wires and left five markers that the check of the written database
found (corner spacing on M2 between ``_01284_`` and the held ``_35065_``,
end-of-line spacing on M3 beside the held ``_35240_``). A bloated keep-out
over the markers blocked the neighbouring pin and the markers moved; the
stage now gives the held nets' own shapes next to each marker, and the
marker itself, to the router as obstructions and routes the ECO nets within
1 um again, which left none after one round. The first whole sign-off run
then failed ``frozen`` (V4, M5) and ``routing`` (M4 minimum area) on 44
unread ``seq_instr`` inputs, to whose pins the router had added a VIA45;
``eco/write.tcl`` now takes the wire off every net with a single pin.

Tests
-----

``eco/tb.patch`` (its own author) adds the saturation tests to the ``ring``
and ``random`` cases, since the bench allows 12 runs. On the 1.2 RTL with the
patched bench (``make eco-bench-wrap``), ``bench`` fails: 13 of 16 items pass, and the ``ring`` run and both
``random`` runs fail (``build/eco1_wrap/bench.log``):

::

   ERROR cycle 9602, script entry 247: ring reply to op 1 cluster 7 address 9: expected 1 7 9 ffffffff, got 1 7 9 00000008
   ERROR cycle 11285, script entry 95: ring reply to op 1 cluster 1 address 9: expected 1 1 9 ffffffff, got 1 1 9 00000095
   ERROR cycle 13202, script entry 95: ring reply to op 1 cluster 2 address 9: expected 1 2 9 ffffffff, got 1 2 9 00000183

On the patched RTL, ``lock``, ``design``, ``bench`` (16 of 16), ``coverage``
and ``mutants`` pass (CI at ``fddf1ae``), and ``gatesim`` passes on the ECO
netlist.

Before and after
----------------

Both from sign-off's whole runs on this build: 1.2 with
``signoff/vc_cluster.toml``, 1.3 with ``signoff/vc_cluster_eco1.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``vc_cluster``)
     - 1.3 (``vc_cluster_eco1``)
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (``frozen`` 17 of 17, ``rebuilt`` 4 of 4)
   * - Setup at SS, TT, FF (func)
     - +20.8, +170.3, +222.5 ps
     - +20.8, +170.0, +222.6 ps
   * - Hold at SS, TT, FF (func)
     - +19.4, +13.4, +6.3 ps
     - +19.2, +13.1, +6.3 ps
   * - Worst path through a spare at SS, FF
     - none
     - +107.5 ps, +564.1 ps, both to ``stall_count[31]``
   * - Clock-pin slew; slew, capacitance, fanout
     - 34.9 ps; pass
     - 34.9 ps; pass
   * - Wire, vias
     - 471.0 mm, 617,815
     - 471.9 mm, 618,504
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0; ``nets_rerouted`` 74
   * - Power on the workload (TT)
     - 51.344 mW
     - 51.345 mW
   * - Static IR drop at offsets a, b
     - 2.19%, 1.83% (offset b from 1.2's pass B)
     - 2.19%, 1.83%

Not run or open
---------------

- The second form's code was not committed; its figures come from its run.
- The figures of this record come from the ECO's first build, whose steps
  were run one by one (``make eco1 eco-views eco-synth``, the two sign-off
  runs, ``make eco-own-checks``, ``make eco-read-views``, ``make
  eco-flat-top``). ``make signoff`` with the ECO in it then ran as a whole in
  pass A (``b38f9a7``) and pass B (``afcc8fd``) of the release, each from an
  empty build folder, with the same figures (``runs/signoff.rst``);
  ``make eco-flat-top`` and ``make eco-bench-wrap`` were not run again there.
- The reference model leaves register 9 to the testbench (it raises
  ``ModelError`` on a read), so ``eco/rtl.patch`` has no model hunk; the test
  patch changes the case generator, which writes the new commands.
- ``eco/apply.tcl`` repeats the put-back of kept wires from
  ``flow/eco.tcl``, which is frozen with 1.2's flow.
- After the runs, ``eco/derive.py`` lost an unused buffer mapping and its
  gate placement went into one helper; on 1.2's final database its plan,
  report and list of used spares are byte-equal to those of the run. A
  message of ``eco/keepout.tcl`` and two comments of ``eco/eco.mk`` were
  corrected; the stage was not run again with them.
- The stage stops when an x1 spare's load estimate exceeds
  ``ECO_X1_MAX_LOAD_FF``, where a spare buffer could take the load; the
  largest estimate here was 14.0 fF, so no buffer was needed, and the
  buffering is not written.
