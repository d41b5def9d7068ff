# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

The block is not signed off yet: the whole sign-off run and the routed
results are open (see Status).

![placed vc_cluster](runs/place.png)

## Targets against results

Figures from commit `56e64e1` unless the row says otherwise. SRAM timing rests
on typical-only views and is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +31.4 ps setup slack after placement, ideal clocks | runs/place.rst |
| Hold at SS and FF | met | -10.5 ps at SS before the clock tree; FF not run | runs/place.rst |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 47,651 placed | runs/synth-depth.rst |
| Macro area | 5,969 um2 | 5,969 um2 (9 SRAMs) | build/flow/floorplan.txt |
| Starting utilization, outline | 52%, about 1.2:1 | 52.0%, core 178.74 x 149.04 um (1.199) | runs/place.rst |
| SLVT share | at most 35% | 6.7% of placed cells | make own-checks-placed |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | signoff bench, test=workload |
| Issue rate | at least 0.98 words per cycle | 3,911 of 3,914 (0.999) | signoff bench, test=workload |
| Random stalls, bit-identical results | pass | pass (two seeds and four other runs with stalls) | signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Static IR drop | at most 3% per rail | not run | |
| Routing on M1 to M7, DRC, LVS | clean | not run | |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL, the model and the
testbench with its twelve runs, coverage and mutants, the constraints for
`func` and `shift`, and the flow through placement with scan stitched.

Open: clock tree, routing, GDS, hand-off views and the whole sign-off run;
IR drop at both feed-point offsets; gate-level simulation and equivalence;
RTL freeze.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `vc_cluster` |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated programs, streams and expected results |
| `tests/xcheck/` | four-state reset bench for Icarus |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and later stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | run table and records |

## Building and testing

The tools that the project needs are the installed `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform at
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the project's
own checks on it. The cases are regenerated with `make cases`.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
