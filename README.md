# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

The block is not signed off. The first full pass has reached global route,
and detailed routing is unfinished; the routed database, the GDS and the whole sign-off run are open
(see Status and `signoff/pending`).

![placed vc_cluster](runs/place.png)

## Targets against results

Each figure names the run that made it and the commit of the RTL and flow
scripts that the run used; the report lines behind them are in
`runs/excerpts/` and the run records in `runs/`. SRAM timing rests on
typical-only views and is an estimate. Timing after the tree is the flow's own
estimate on placement or global-route parasitics, not sign-off's extraction.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +31.4 ps after placement (ideal clocks) | place, `5421b88` |
| | | +12.4 ps after the tree | cts, `a931059` |
| | | +1.6 ps after global-route repair | global-route, `a931059` |
| Hold at SS and FF, 8 ps uncertainty | met | +6.9 ps at SS, -1.7 ps at FF after global-route repair | global-route, `a931059` |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 59,017 after repair | synth-depth, `a7100bf`; global-route, `a931059` |
| Macro area | 5,969 um2 | 5,969 um2 (9 SRAMs) | place, `5421b88` (excerpts/floorplan.txt) |
| Starting utilization, outline | 52%, about 1.2:1 | 52.0%, core 178.74 x 149.04 um (1.199) | own checks in CI, `56e64e1` |
| SLVT share | at most 35% | 6.7% of placed cells | own checks in CI, `56e64e1` |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | signoff bench in CI, `56e64e1` |
| Issue rate | at least 0.98 words per cycle | 3,911 of 3,914 (0.999) | signoff bench in CI, `56e64e1` |
| Random stalls, bit-identical results | pass | pass | signoff bench in CI, `56e64e1` |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage in CI, `56e64e1` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants in CI, `56e64e1` |
| Clock tree | about 250 ps insertion, 30 ps skew at port registers | 293 ps mean insertion at SS, port registers within 35.8 ps of the mean | cts, `a931059` |
| Global route | no overflow | no overflow on M2 to M7 | global-route, `a931059` |
| Detailed route, DRC | clean | not finished: stopped at 90% of the first pass, 13,956 violations | detailed-route, `a931059` |
| Static IR drop | at most 3% per rail, both offsets | not run | signoff/pending |
| Routing on M1 to M7, LVS, sign-off timing | clean, met | not run | signoff/pending |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at 16 register-file
entries, the model and the testbench with its twelve runs, coverage and
mutants, the constraints for `func` and `shift`, the flow through placement
with nine scan chains stitched, the project's own checks (scan shift through
every chain, four-state reset, SLVT share, scan coverage, outline) on the
placed design, the clock tree, and global route without overflow.

Open: detailed routing (the first attempt was stopped in its first pass;
`make route` reruns only that step), GDS, hand-off views (`make views`) and
the whole sign-off run; IR drop at both feed-point offsets; the own checks on
the routed netlist; RTL freeze. A sign-off run on the filled global-route
database, from a copy of the configuration, passed lock, size, design, bench,
coverage and mutants, and left routing, LVS, extraction, timing, power and IR
open (runs/detailed-route.rst).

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

It took about 28 minutes in a fresh clone with an empty HOME at commit
`b34a599`. It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the project's
own checks on it. The cases are regenerated with `make cases`.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
