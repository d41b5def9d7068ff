Integration notes
=================

``vc_cluster`` is hardened once and placed eight times under one sequencer.
Each copy is identical, so the cluster index comes from the ring's enumerate
packet, not from a strap.

The views in ``views/``, the tables of clock insertion, port margins and
static drop, and the figures in the text come from release 1.4: the build of
pass A (``make signoff`` at ``04f5ecb`` in a fresh clone from an empty build
folder), whose views the release commits and which pass B rebuilt from the
release commit (``runs/signoff.rst``). Its views stage wrote
the views, ``make read-views``
read them back at SS, TT and FF (``build/checks/views/*.log``), and its whole
sign-off run and IR run at the second offset gave the drop figures. ``make
integration-tables`` writes those tables from the logs and from both runs'
``report.json``, and they are not edited by hand.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/`` from the final
database that sign-off judges:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vc_cluster.gds``
     - filled layout, streamed with the platform's layer map
   * - ``vc_cluster.lef``
     - abstract: outline, signal pins, VDD and VSS on M8 and M9, obstructions
       on M1 to M7
   * - ``vc_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views: port arcs against the clock pins, clock insertion
   * - ``vc_cluster_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics extracted from the final database with the platform's
       rules (ASAP7 has one RC set, so the three are equal)
   * - ``vc_cluster.v``
     - routed netlist without fill
   * - ``vc_cluster.func.sdc``, ``vc_cluster.shift.sdc``
     - the block's constraints for both modes; they take ``at_mean_arrival``
       from ``/opt/signoff/sdc.tcl``

Each Liberty view is written in an OpenROAD session with that corner alone,
from the functional constraints without ``set_driving_cell``, so no corner
inherits another's clock to output and no arc carries a driver's delay. The
shift mode has no Liberty view. The LEF and the Liberty files are also
committed in ``views/`` (``make commit-views``), and sign-off checks that they
equal a fresh build. ``make read-views`` links eight clusters as below, from
the LEF and each Liberty, and fails when a port group exceeds its budget or a
view does not load.

Outline and array
-----------------

The block is 183.06 x 153.36 um (LEF of release 1.4). The arrangement
below is the one that ``make read-views`` links and that these notes assume;
the top may choose another, since every budget holds at a cluster's own pins.
Eight copies form two rows of four, and cluster numbers are the ring order.
The north row is mirrored about the x axis, so that both rows turn their
sequencer edge towards the channel between them, and each exchange pair faces
across its east edges.

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0 (west)
     - Column 1
     - Column 2
     - Column 3 (east)
   * - north
     - cluster 0, MX
     - cluster 1, R180
     - cluster 2, MX
     - cluster 3, R180
   * - south
     - cluster 7, R0
     - cluster 6, MY
     - cluster 5, R0
     - cluster 4, MY

The sequencer edges and the eight ``clk`` pins line the middle channel, where
the broadcast and the clock spine run. The stream links leave on the outer
edges. The exchange pairs are 0 and 1, 2 and 3, 4 and 5, 6 and 7, each with
the network register in the channel between the two east edges. The ring
enters cluster 0 and leaves cluster 7 on the array's west side. Clusters 1
and 2, and 5 and 6, face each other with their ring edges, and 3 and 4 meet on
the east side, so only the hops 0 to 1, 2 to 3, 4 to 5 and 6 to 7 cross a
cluster. The widths of the channels are the top's to choose. Mirrored copies
must be placed with ``place_macro``, which puts their pins on the routing
tracks.

Pins
----

Positions are pin centres in the block's own coordinates, x from the west edge
on the north and south edges and y from the south edge on the east and west
edges (the LEF in ``views/``, read back by ``make read-views``). Signal pins
are 0.2 um deep, 0.024 um wide on M4 and M5 and 0.032 um wide on M6.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Ports
     - Positions (um)
   * - north, M5
     - ``seq_imm``, then ``seq_instr[0]`` to ``[255]``; ``rst_n``, ``clk``,
       ``seq_stall`` and ``seq_stall_req`` among them
     - 2.172 to 21.180, 21.804 to 180.876; 91.068, 91.548, 92.028, 92.508
   * - east, M4
     - ``xch_in`` and ``xch_out``, interleaved
     - 72.396 to 124.956
   * - south, M5
     - ``link_in_data``, ``link_in_ready``, ``link_in_stream``,
       ``link_in_valid``, ``link_out_data``, ``link_out_ready``,
       ``link_out_stream``, ``link_out_valid``
     - 2.172 to 86.172, 87.516 to 88.860, 90.204, 91.548, 92.844 to 176.892,
       178.236, 179.580, 180.876
   * - west, M6
     - ``ring_in_*``, ``ring_clk``, ``scan_en``, ``ring_rst_n``,
       ``ring_out_*``; ``scan_in`` and ``scan_out`` among them
     - 46.160 to 75.216, 76.176, 76.688, 78.096, 78.608 to 117.456; 45.328 to
       141.072

VDD and VSS have 17 vertical M9 straps each (1.6 um wide, 10.8 um pitch,
y 2.151 to 151.209, VDD centred at 7.36 um plus multiples of 10.8 um and VSS
at 4.16 um plus multiples) and 14 horizontal M8 straps each, all of them pin
shapes. M1 to M7 are obstructed over the whole outline. M8 and M9 hold nothing
but the straps, so the top may route there between them.

Clocks
------

``clk`` (1.111 ns in ``func``) enters at the centre of the north edge on M5,
and ``ring_clk`` (10 ns, asynchronous to ``clk``) on the west edge on M6. In
``shift`` both run at 10 ns. The Liberty views give the insertion from the pin
to the registers, rising edge, as below (``make read-views``, release 1.4).
The port budgets count from the mean arrival at the block's registers, so the
top must clock the registers that meet the clusters (sequencer, exchange
registers, link partners, ring host) at the arrival at the cluster's pin plus
the middle of that range, at every corner.

.. include:: integration_clocks.rst

The block's own clock figures (``vc_cluster_*.clock.txt`` of the views stage,
each register's arrival midway between early and late) give a mean of 256.2 ps
and a skew of 76.7 ps at SS, 194.4 and 60.0 ps at TT, and 159.5 and 50.7 ps at
FF, within 5 ps of the middles above. The whole sign-off run, with a driving
cell on the clock port, measured 278.8 ps and 78.4 ps at SS, and a worst
register clock-pin slew of 31.4 ps.

Across the eight instances the top must hold the skew between the ``clk``
pins, and between each pin and its own registers, within the hold margins of
the next section. The exchange runs through a register and tolerates the
most. The ring hops join two clusters directly, so the ``ring_clk`` skew
between neighbours must stay under the hop's hold margin, 110.5 ps at FF.

Port budgets
------------

A budget is the delay outside the block, counted from the launching edge at
the balanced registers for an input and up to the capturing edge for an
output. In ``func``, with 33 ps of setup uncertainty, the top must deliver
each input within the budget and take each output within it, and must not
change an input before the balanced edge (8 ps of hold uncertainty). The
exchange budget holds the network register's setup and clock to output and
the wires on both sides of it. In ``shift`` every port has 4 ns at 100 MHz.

In the table, the block's share is the period less the setup uncertainty and
the budget; the setup margin is what is left of that share at SS after the
block's own path; the hold margin is the thinnest of the three corners, with
the corner named. The exchange figures are those at the network register
(hold of its D from ``xch_out``, and of ``xch_in`` from its Q). The scan
ports of chains 0 to 7 count against ``clk`` and those of chain 8 against
``ring_clk``.

.. include:: integration_ports.rst

The hold margins are those of an ideal top, with data launched right at the
balanced edge and no wire; they include the 8 ps of hold uncertainty. The
thinnest are the scan inputs (+18.8 ps at FF, ``scan_in[8]``, the ring-clocked
chain), the ring reset (+20.4 ps at FF, ``ring_rst_n``), the stream-link inputs
(+26.6 ps at FF, ``link_in_data[34]``) and the sequencer inputs (+32.1 ps at
FF, ``seq_instr[36]``); every input's thinnest corner is FF. The top keeps
them if, at every corner, the register that launches an input is clocked no
more than that input's margin before the cluster's balanced edge (the arrival
at the cluster's clock pin plus the middle of the insertion range above); the
wire and logic delay between that register and the pin add to the margin. A
top that balances its registers to that edge, as the clock section asks, keeps
every margin shown. The figures assume 10 fF on each output, as the block's
constraints do.

Sequencer
---------

The sequencer broadcasts ``seq_instr`` and ``seq_imm`` to all eight clusters
and holds a word until a cycle without ``seq_stall`` has captured it. It ORs
the eight ``seq_stall_req`` outputs and registers the result once to form
``seq_stall``, so the stall follows a request by exactly one cycle. A deeper
loop breaks the look-ahead counts. The program must start each stream with two
words that carry its count and access nothing of it, and the counts must be
exact on the path taken, as ``doc/interface.rst`` states.

Exchange network
----------------

The network between ``xch_out`` of one cluster and ``xch_in`` of its partner
holds exactly one register. The cluster does not need that register to hold
during a stall. A second register in the network breaks the four-cycle
exchange latency that the ISA fixes.

Stream link
-----------

``link_in_ready[s]`` in cycle t permits one word for stream s in cycle t+1. The
sender must never present a word without that permission; a word that finds
its FIFO full is dropped and flagged. ``link_out_valid`` and ``link_out_ready``
follow the usual rule, a transfer at each edge where both are high.

Control ring
------------

The ring passes through ``ring_in_*`` and ``ring_out_*`` of each cluster in
turn, one register stage each, on ``ring_clk`` (100 MHz, asynchronous to
``clk``). The host drives ``ring_in_*`` of cluster 0, ``ring_out_*`` of
cluster k drives ``ring_in_*`` of cluster k+1, and ``ring_out_*`` of cluster 7
returns to the host. The host sends one packet at a time and waits for it to
return. An enumerate packet with cluster field 0 gives the clusters the
indices 0 to 7 in ring order. After a ring reset the clusters answer no read
or write until an enumerate has passed.

Scan
----

Each cluster has nine chains. Each chain takes the flops of one clock gate
in one run, so that consecutive flops share a clock except at the boundaries
between gates (the specification's scan section). ASAP7's scan flop has only
an inverted output, so a chain inverts where it holds an odd number of flops.
In ``shift`` (``scan_en`` at 1, both clocks at 100 MHz) the clock gates pass
the clock through their test enable.

The table is the chain listing of the delivered layout, release 1.4. The own
check ``scan_shift`` shifted a pattern through each chain of the final netlist
of its pass A and found these lengths, with inversion on exactly the chains of
odd length (``runs/excerpts/signoff_passA_1.4.txt``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
   * - 0
     - ``clk``
     - 1,328
     - no
   * - 1
     - ``clk``
     - 1,345
     - yes
   * - 2
     - ``clk``
     - 1,341
     - yes
   * - 3
     - ``clk``
     - 1,348
     - no
   * - 4
     - ``clk``
     - 1,327
     - yes
   * - 5
     - ``clk``
     - 1,333
     - yes
   * - 6
     - ``clk``
     - 1,330
     - no
   * - 7
     - ``clk``
     - 1,342
     - no
   * - 8
     - ``ring_clk``
     - 89
     - yes

Eight clusters have 72 chains. Run side by side, a load takes as many shift
cycles as the longest chain, 1,348 cycles or 13.5 us at 100 MHz.

Resets and power-up
-------------------

Each reset clears only its own domain, through its own synchronizer, two
edges of its clock after the pin changes. Assert both resets at power-up, and
hold ``rst_n`` low until at least three ``ring_clk`` edges after
``ring_rst_n`` fell: the ring's request registers have no reset value of
their own until the ring reset takes hold, and a request left over from
power-up would otherwise reach the core as a configuration write.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The core returns to its reset state and the configuration to its reset
       values. The ring indices stay, and a ring access waits at the node until
       the core reset ends, so the host writes the stream descriptors again
       after it. The first access of each stream needs the two lead-in words.
   * - ``ring_rst_n``
     - The index, the enumerated flag, the packet registers and the request
       are cleared. The configuration stays, and a packet in the node is lost.
       The host must enumerate again before any read or write.

Power
-----

The M8 and M9 mesh of the block is the chip's top power layer over it, and
the bumps land on the M9 straps. The block's IR-drop analysis feeds one point
per bump on M9, 40 um apart for each rail, at two offsets of the bump grid half
a pitch apart (``signoff/feed_a.toml``, ``signoff/feed_b.toml``, generated by
``scripts/feed_points.py``). Every feed point lies on an M9 pin shape of its
own rail in the LEF (``make read-views``).

The drops of the two levels add: the 3% limit of the specification covers the
whole on-die drop on each rail, from a bump to a cell, and the block's own
static drop below takes part of it. What is left is the top's. Where the bumps
land straight on the block's M9 straps, as above, the top adds no grid of
its own over the block and the remainder is spare; a top that puts a grid or a
redistribution layer between the bumps and the straps, or feeds them
elsewhere, must keep that drop within the remainder.

.. include:: integration_drop.rst

The top must therefore keep its own drop to the block within 0.81% of the
supply (5.7 mV) where its bumps sit at offset a, and within 1.19% (8.3 mV)
at offset b; the smaller figure holds for any other offset that the top has
not analysed with the block. The analysis takes each SRF bank at 1.5 mW and
the scratchpad SRAM at 0.8 mW (``signoff/vc_cluster.limits.toml``). On the
workload at TT the block drew 51.1 mW, of which the SRAMs 35.9 mW and the
clock 4.4 mW (whole sign-off run).

Spare cells
-----------

From release 1.2 the placement stage puts spare cells for metal-only changes
over the block.
They stand in clusters on a 28 um grid, and each cluster holds 20 gates
(``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
``XOR2x2``, ``XNOR2x2``, ``BUFx2`` and ``BUFx4f``), a spare ``TIEHIx1`` and the
``TIELOx1`` that holds every input low. All are LVT, and the fabric holds no
flops. Every name begins with ``spare_``, followed by the cluster (``c3r2`` is
grid column 3 from the west, row 2 from the south) and the cell. On the final
database of release 1.4, 858 spares stand in 39 clusters, every cell lies
within 35.8 um of a cluster (25.8 um at the 99th percentile), and 99% of the
cells lie within 30.9 um of two. The specification's floorplan section derives the grid and
the content.

A metal-only change takes its gates from the clusters nearest the logic that
it changes, in the list below, as follows.

#. Clear ``dont_touch`` on the spares taken and on their cluster's tie net
   (``unset_dont_touch``). OpenDB refuses to connect or disconnect a pin of a
   ``dont_touch`` instance (``ODB-0370``) or on a ``dont_touch`` net
   (``ODB-0372``).
#. Move each input that the change uses from the tie net to its new net, and
   connect the outputs. Inputs left unused stay on the tie net.
#. Set ``dont_touch`` again on the rest of the cluster and its tie net.
#. Route only the touched nets, the tie net among them:
   ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each touched
   net, ``global_route -end_incremental`` and ``detailed_route``.

No cell moves or changes its master, so the base layers stay as they are. A
change cannot add a register. It can only take a register whose function it
removes. A spare that a change has taken keeps its name, and its inputs are
off its cluster's tie net.

``make spare-list`` writes the list below from the final database once it is
built, and from the placed one before that. This one comes from the final
database of release 1.4, whose spares are all tied.

.. include:: integration_spares.rst

Release 1.3
-----------

Release 1.3, commit ``afcc8fd``, is release 1.2 with one metal-only change:
the stall-cycle counter (register 9) saturates at 0xFFFF_FFFF instead of
wrapping to zero. Its base layers are 1.2's, and only the masks M1 to M4 and
V1 to V3 change. The LEF in ``views/eco1/`` is byte-equal to 1.2's, and its
Liberty views differ from 1.2's by under 1 ps in a few port arcs. The change
took the 35 spares of 1.2's layout listed below (``eco/used_spares.txt``), and
``runs/eco1.rst`` gives the gates and their places. Release 1.4 is a new
layout with the saturation in its RTL, so none of this applies to it.

.. include:: ../eco/used_spares.txt
   :literal:

Flat timing
-----------

``make flat-top`` times the array of this document flat in ``sta``, in one
session for each corner (SS, TT, FF) and mode. Every copy is linked to the
block's final netlist and reads the extracted SPEF of that corner with
``read_spef -path``. The top takes the block's clocks, case analysis, derates
and clock-crossing exceptions for the mode from its constraints, and the port
budgets, uncertainties, output loads and ``network_clk`` of the read-back. The
top's own wires are ideal, as in the read-back, and its registers are balanced
to the middle of the clock arrival at cluster 0's registers. A session of the
block alone, on its own constraints without ``set_driving_cell``, gives each
endpoint's slack, and the flat session writes both for every endpoint of every
copy (``build/checks/flat_top/CORNER_MODE/cluster_N.csv``). The check fails on
any negative setup or hold slack, on a port group beyond its budget, and on a
file, link, constraint or net's parasitics that can't be read.

OpenSTA looks a net's parasitics up under the top-level net that it joins, so
the nets that end on a cluster's pins would keep no parasitics from a read
with ``-path``. ``scripts/boundary_spef.py`` writes them again as top-level
nets, each copy's part joined at the cluster's pin, and puts the exchange
nets' 10 fF at the junction, since ``set_load`` on a net makes OpenSTA drop
its parasitics. An ICG whose test enable is held at 1 passes no rising edge in
OpenSTA, so in ``shift`` the scan enable is left free, alone and flat, and
shift and functional paths are both timed at the 10 ns clock.

On the build of pass A of release 1.4 (``make flat-top`` from a checkout of
``d52b7e9`` on the final netlist and SPEF of ``04f5ecb``) the flat top passed
at every corner in both modes, with a worst setup slack of 20.9, 221.4 and
284.4 ps in ``func`` and a worst hold slack of 29.2, 15.0 and 5.4 ps at SS,
TT and FF, and flat minus alone was 0.0 ps at the worst over every endpoint
of the eight copies in all six runs (27.0 minutes in all).

On the build of ``bb71b49`` (``make flat-top`` and ``make read-views`` on
its final netlist, SPEF and views) the flat top passed at every corner in both
modes, with a worst setup slack of 24.0, 210.6 and 279.1 ps in ``func`` and a
worst hold slack of 21.0, 12.0 and 6.6 ps at SS, TT and FF. Every endpoint
inside the copies kept its block-alone slack to within 0.05 ps, because the top
drives each copy's pins as the block alone sees its ports. Only endpoints that
a port feeds moved, about 940 a copy in ``func``, and all of them gained. The
port groups, in contrast, come out tighter flat than in the read-back:

.. list-table:: Port-group margins in ``func``, read-back and flat (ps)
   :header-rows: 1

   * - Group
     - Check
     - SS read-back
     - SS flat
     - FF read-back
     - FF flat
   * - north
     - input setup
     - 98.1
     - 69.7
     - 297.3
     - 279.1
   * - east
     - input setup
     - 166.4
     - 133.9
     - 263.1
     - 245.6
   * - south
     - input setup
     - 116.8
     - 90.0
     - 369.1
     - 354.6
   * - north
     - input hold
     - 73.5
     - 59.9
     - 34.5
     - 26.6
   * - south
     - input hold
     - 56.2
     - 40.2
     - 31.2
     - 21.3
   * - west
     - input hold
     - 64.4
     - 57.8
     - 21.2
     - 17.7
   * - scan
     - input hold
     - 52.5
     - 46.2
     - 17.9
     - 14.5
   * - east
     - hold at the network register's D
     - 119.3
     - 53.2
     - 49.8
     - 16.6
   * - north
     - output hold
     - 266.6
     - 191.3
     - 123.1
     - 84.5
   * - south
     - output hold
     - 223.7
     - 145.3
     - 109.1
     - 68.6
   * - scan
     - output hold
     - 124.7
     - 57.4
     - 53.0
     - 18.2
   * - ring
     - hold of the hop
     - 237.2
     - 187.5
     - 117.3
     - 92.0

The Liberty views carry one clock-to-output arc per output, the late one, so
the read-back takes an output's hold from its late delay and overstates it by
the spread between early and late clock and data (25 to 78 ps). An input's
constraints in the view were written against a register inside the block, so
the common part of the clock tree carried no on-chip variation. At the top the
launch is outside the cluster, and the whole of the cluster's tree carries the
5% derate, which costs an input 25 to 33 ps of setup at SS (14 to 18 at FF)
and 3 to 16 ps of hold. The top must therefore take hold at the outputs and
the exchange register from flat timing, not from the views. In ``shift`` the
scan enable gets its 4 ns against ``clk`` and kept 28.1 ps of hold at FF.

Estimates
---------

The kit's SRAM views are typical only. Every Liberty view therefore carries
SRAM timing taken from the typical view with a 10% derate, and the SRAM power
above rests on the limits' figures and the kit's models. Both are estimates.

The block's own hold slack at FF is +3.0 ps (whole sign-off run, each corner
timed alone with the block's extraction). The Liberty views carry no internal
paths, so a top that reads them sees none of that slack. Flat timing (Flat
timing above) left every internal endpoint at its block-alone slack, but it
takes the top's wires and clock as ideal. A real top's clock tree gives each
cluster's clock pin a slew and an arrival of its own, and +3.0 ps leaves
little room for either, so the top should time the copies flat at FF with its
own tree and parasitics.
