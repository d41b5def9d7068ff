# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

The block is not signed off. The first full pass has reached detailed
routing; the routed database, the GDS and the whole sign-off run are open
(see Status and `signoff/pending`).

![placed vc_cluster](runs/place.png)

## Targets against results

Figures from the runs recorded in `runs/` at commit `03a18d5` (the RTL is unchanged since `a7100bf`,
and the flow scripts that made them are at `a931059`). SRAM timing rests on
typical-only views and is an estimate. Timing figures after the tree are the
flow's own estimates on placement or global-route parasitics, not sign-off's
extraction.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +31.4 ps after placement (ideal clocks); +12.4 ps after the tree; +1.6 ps after global-route repair | runs/place.rst, runs/cts.rst, runs/global-route.rst |
| Hold at SS and FF, 8 ps uncertainty | met | after global-route repair +6.9 ps at SS, -1.7 ps at FF | runs/global-route.rst |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 59,017 after repair | runs/synth-depth.rst, runs/global-route.rst |
| Macro area | 5,969 um2 | 5,969 um2 (9 SRAMs) | build/flow/floorplan.txt |
| Starting utilization, outline | 52%, about 1.2:1 | 52.0%, core 178.74 x 149.04 um (1.199) | scripts/outline.py |
| SLVT share | at most 35% | 6.7% of placed cells | scripts/slvt_share.py |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | signoff bench, test=workload |
| Issue rate | at least 0.98 words per cycle | 3,911 of 3,914 (0.999) | signoff bench, test=workload |
| Random stalls, bit-identical results | pass | pass | signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Clock tree | about 250 ps insertion, 30 ps skew at port registers | 293 ps mean insertion at SS, port registers within 35.8 ps of the mean | runs/cts.rst |
| Global route | no overflow | no overflow on M2 to M7 | runs/global-route.rst |
| Static IR drop | at most 3% per rail, both offsets | not run | signoff/pending |
| Routing on M1 to M7, DRC, LVS | clean | not run | signoff/pending |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at 16 register-file
entries, the model and the testbench with its twelve runs, coverage and
mutants, the constraints for `func` and `shift`, the flow through placement
with nine scan chains stitched, the project's own checks (scan shift through
every chain, four-state reset, SLVT share, scan coverage, outline) on the
placed design, and the clock tree.

Open: detailed routing, GDS, hand-off views (`make views`) and the whole
sign-off run; IR drop at both feed-point offsets; the own checks on the
routed netlist; RTL freeze. On the database after the clock tree, sign-off's
equivalence, gate simulation (24 of 24 runs), structure and crossings checks
pass (a probe configuration kept out of the repository); they are repeated on
the final database.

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

It took about 30 minutes in a fresh clone with an empty HOME at commit
`56e64e1`. It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the project's
own checks on it. The cases are regenerated with `make cases`.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
