Integration notes
=================

``vc_cluster`` is hardened once and placed eight times under one sequencer.
Each copy is identical, so the cluster index comes from the ring's enumerate
packet, not from a strap.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/``: GDS, LEF
abstract, the routed netlist, SPEF from the sign-off extraction, a Liberty
timing view for each corner (SS, TT, FF), each written in an OpenROAD session
with that corner alone and from an SDC without a driving cell, and the SDC of
both modes. The SRAM timing in every view rests on the kit's typical-only
SRAM models and is an estimate.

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
``clk``). The host sends one packet at a time and waits for it to return. An
enumerate packet with cluster field 0 gives the clusters the indices 0 to 7
in ring order. After a ring reset the clusters answer no read or write until
an enumerate has passed.

Resets and power-up
-------------------

Each reset clears only its own domain, through its own synchronizer, two
edges of its clock after the pin changes. Assert both resets at power-up: the
crossing's request and acknowledge settle only once the ring reset has
cleared the request. A core reset leaves the ring indices in place and returns
the configuration to its reset values, so the host writes the stream
descriptors again after it.

Power
-----

The M8 and M9 mesh of the block is the chip's top power layer over it, and
the bumps land on the M9 straps. The block's IR-drop analysis feeds one point
per bump, 40 um apart for each rail, at two offsets of the bump grid, and the
3% limit covers the whole on-die drop. A top level that adds its own grid
above the block must take its drop from the same 3%.
