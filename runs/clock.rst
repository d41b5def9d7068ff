clock: the clock-pin slew and the skew of release 1.1
=====================================================

On the 1.1 flow the worst register clock-pin slew at TT rose to 56.1 ps
(limit 60, specification of ``signoff help timing``, ASAP7) from 44.2 ps in
pass 4 of 1.0, and the skew of ``clk`` in the whole sign-off run to 84.8 ps
from 77.8 ps. ``make clock-probe`` (``scripts/clock_probe.tcl``, one corner a
session, after the views stage) lists the leaf nets with the slowest
clock-pin slew, the quantiles of the register arrivals, the earliest and
latest registers with their leaf drivers, and the clock paths to the latest
register and to the register with the worst slew. The figures below are from
its run on the final database of the 1.1 scratch run (flow of ``76fc1ab``,
``runs/scan-groups.rst``) with the views' extraction; arrivals are midway
between early and late, as in the views' clock figures.

Clock-pin slew
--------------

At TT, of the 1,358 leaf nets, one is over 40 ps::

   corner TT: 1358 leaf nets; the ten with the slowest register clock-pin slew
    slew_ps sinks driver               width_um height_um  cap_fF  net
       56.1     8 BUFx12f_ASAP7_75t_L       9.9     99.6    24.9  clknet_3_6_0_u_stream.g_bank[3].u_bank.u_write_gate.gated_clk
       33.8     8 BUFx12f_ASAP7_75t_L      54.6     61.0    24.2  clknet_3_5_0_u_stream.g_bank[3].u_bank.u_write_gate.gated_clk
       30.3    13 BUFx12f_ASAP7_75t_L      21.1     25.4    17.6  clknet_3_5_0_u_stream.g_in[1].u_in.g_pair[2].pair_clk
   ...
   leaf nets over 30 ps: 3
   leaf nets over 40 ps: 1
   leaf nets over 50 ps: 1

The net is a level-3 net of the tree under bank 3's write gate. Seven of its
registers (``wdata_q[18]``, ``[29]``, ``[37]``, ``[39]``, ``[41]``, ``[52]``,
``[53]``) sit at y 49.7 to 54.0 um beside the driver at (86.4, 64.3), and the
eighth, ``wdata_q[55]``, at (95.5, 149.3): the tree builder clustered it with
them, so the net runs 100 um north. Global placement put that register there
(the same position in ``global_place.odb``, before the chains are stitched),
112 um north of the bank's ``wd_in[55]`` pin at (74.8, 37.1) that it drives and
88 um north of its D source at (95.4, 61.2), while its anchor in the stream guide
(y 46.2 to 62.2 um, ``flow/guides.py``) pulled it south. Why the timing- and
routability-driven global placement left it there was not traced.

Skew
----

At SS, the arrivals of ``clk`` at its 10,686 registers::

   clk at 10686 registers: quantiles of the arrival (ps)
         0   226.6
     0.001   227.4
      0.01   233.0
       0.5   263.0
      0.99   290.7
     0.999   299.7
         1   309.3

The 82.8 ps of the views' SS figures thus comes from both tails: the earliest
registers are the second multiplier stage of ``g_mul[0]`` (226.6 ps), and the
latest ten, 309.1 to 309.3 ps, hang on one leaf of the ungated register tree,
``clkbuf_leaf_33_clk_regs`` at (148.3, 53.2) in the south-east (the link
output pointers and bank 7's ``write_q``). Its path::

   clock path to u_stream.u_link_out.stage2_valid_reg/CLK
       330.4 ps  clkbuf_leaf_33_clk_regs                  BUFx12_ASAP7_75t_L   sinks  10 at (148.3, 53.2)
       275.8 ps  clkbuf_repeat_3                          BUFx12f_ASAP7_75t_L  sinks   1 at (81.5, 81.8)
       244.3 ps  clkbuf_2_3_0_clk_regs                    BUFx12f_ASAP7_75t_L  sinks  11 at (82.3, 82.3)

(late arrivals at the drivers' outputs). ``repeat_far_branches`` of
``flow/clock_branches.tcl`` placed ``clkbuf_repeat_3`` beside its branch driver,
95.1 um from the leaf buffer, so the leaf waits 54.6 ps on that wire and
buffer, against 31.5 ps for the repeater. Without the two tails, 99.8% of the
registers lie within 72.3 ps (227.4 to 299.7 ps).

Tried at the tree stage, not in the flow
-----------------------------------------

Both trials ran ``flow/clock_tree.tcl`` alone in a clone of ``d1a41f2`` on
the scratch run's ``place.odb`` (about 3 minutes each), and compare the clock
figures of ``write_clock_figures`` on placement estimates with SS and FF
loaded, against the same figures of the scratch run's own ``clock_tree.odb``
(``scripts/tree_figures.tcl`` of the patch):

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS (ps)
     - Skew FF (ps)
     - Worst clock-pin slew SS / FF (ps)
   * - the flow's
     - 87.1
     - 56.6
     - 72.6 / 65.1 (``wdata_q[55]``)
   * - repeater midway, far registers moved to a nearer leaf of their tree
     - 91.7
     - 59.8
     - 72.6 / 65.1 (``wdata_q[55]``)
   * - repeater beside the driver, far registers moved to a nearer leaf or
       given a sibling leaf
     - 87.0
     - 56.8
     - 48.7 / 40.9 (``wdata_q[14]``)

A register more than 40 um from the median of its leaf's registers moves to
the leaf of the same tree, at the same depth, whose driver is nearest to it;
where no such driver is nearer than its own, the second trial gives it a
sibling leaf: a buffer beside it, fed from its leaf driver's input net. The
midway repeater loads the branch driver with half the wire and made the far
leaves later; only four registers found a nearer leaf, and ``wdata_q[55]`` was
not among them. The second trial moved 13 registers (4 to a nearer leaf, 9 to
a sibling leaf) and took the worst clock-pin slew at the tree stage from 72.6
to 48.7 ps at SS with the skew unchanged. The second trial
is in the flow from release 1.2 (``rehome_far_sinks`` in
``flow/clock_branches.tcl``, ``CTS_FAR_SINK_UM``), and 1.1's figures stand as
above; its figures through routing and sign-off are in ``runs/signoff.rst``.

On release 1.1
--------------

On the final database of release 1.1 (``a6d692c``, the 1.1 pass's build,
``runs/signoff.rst``) the same two causes stand
(``runs/excerpts/clock_probe_1.1.txt``): the same leaf net under bank 3's
write gate, 9.9 x 99.6 um with 25.2 fF, gives the worst clock-pin slew, 58.6
ps at TT, with the next leaf at 34.0 ps; at SS the latest ten registers,
302.4 to 302.7 ps, are again those on ``clkbuf_leaf_33_clk_regs`` behind
``clkbuf_repeat_3``, the earliest are ``b`` of ``g_alu[1]`` (224.6 ps), and
99.8% of the registers lie within 70.8 ps (226.5 to 297.3 ps).
