# vc_cluster: the Velvetleaf-VC arithmetic cluster

`vc_cluster` is one cluster of the Velvetleaf-VC vision DSP: a VLIW arithmetic
cluster with three ALUs, two multipliers, a scratchpad, an exchange unit and
four stream buffers, each unit input with its own register file (13 in all,
16 entries each) and a full writeback switch. It takes one decoded 256-bit
instruction word per cycle from a shared sequencer, and eight copies run in
lockstep. It is hardened flat on ASAP7 at 900 MHz (1.111 ns) with nine SRAMs:
the 16 KB stream register file in eight 256x64 banks and a 256x32 scratchpad.

The block is not signed off. The first full pass has reached GDS: routed
clean, filled and streamed, with routing, DRC and LVS passing in sign-off.
The whole sign-off run on it gives SIGNOFF OPEN with 25 checks passed and
four items open: hold misses of at most
3.4 ps on 4 endpoints, clock-pin slew on 2 pins, slew 5 ps over the limit on 5
pins with 78 ports unbuffered, and the record (see Status, `runs/signoff.rst`
and `signoff/pending`). The block is flat and has one level.

![routed vc_cluster](runs/final.png)

## Targets against results

Each figure names the run that made it and the commit of the flow that the run
used; the report lines behind them are in `runs/excerpts/` and the run records
in `runs/`. SRAM timing rests on typical-only views, and SRAM power on the
limits' figures, so both are estimates. "Whole run" is the second whole
sign-off run, on the final database made from the detailed route of the flow
at `631bab2` by the extraction, ECO and finish stages of `60a2184` (RTL at
`a7100bf`); the third run on the same database, with only the open items
pending, gave the same figures (all but a simulation time) and SIGNOFF OPEN
(`runs/excerpts/signoff_third_whole.txt`).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps | +20.4 ps setup slack (extracted); +200.5 at TT, +244.2 at FF | whole run |
| Hold at SS, TT and FF, 8 ps uncertainty | met | -2.4 / +0.7 / -3.4 ps, 4 of 22,477 endpoints miss | whole run (open) |
| Standard cells | about 50,000 (at most 100,000) | 48,349 after synthesis, 54,991 placed at the end | synth-depth, `a7100bf`; whole run |
| Macro area | 5,969 um2 | 5,969.04 um2 (9 SRAMs) | whole run (goal passes) |
| Starting utilization, outline | 52%, about 1.2:1 | 52.0%, core 178.74 x 149.04 um (1.199), die 183.06 x 153.36 um | own checks, `60a2184`; whole run |
| Final utilization | | 56.1% (8,858 um2 of cells) | whole run |
| SLVT share | at most 35% | 7.4% of 54,991 cells | own checks on the final database, `60a2184` (excerpts/own_checks_final.txt) |
| Workload stalls (colour conversion) | under 2% of cycles | 3 of 3,914 cycles (0.08%) | whole run (goal passes) |
| Issue rate | at least 0.98 words per cycle | 0.999 | whole run (goal passes) |
| Coverage | 90% of lines and branches | 100% and 100% | whole run; CI at `08c7154` |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | whole run; CI at `08c7154` |
| Gate simulation, equivalence, RTL match | pass | 24 of 24 gate runs, equivalence and RTL proofs pass | whole run |
| Clock tree | about 250 ps insertion, port registers within 5% of the period | 285 ps mean at SS, skew 67 ps, port registers 31.2 ps | whole run |
| Clock-pin slew at TT | at most 60 ps | 83.9 ps on 2 of 10,775 pins | whole run (open) |
| Slew at SS, port buffers | Liberty's 320 ps, a buffer at every port | 325 ps on 5 pins, 78 ports unbuffered | whole run (open) |
| Global route | no overflow | no overflow on M2 to M7 | global-route, `631bab2` (runs/global-route.rst) |
| Detailed route, DRC, LVS | clean | 0 router violations, 0 deck markers judged, no open or short, GDS equal to the database | whole run |
| Static IR drop | at most 3% per rail, both offsets | 2.18% at offset a, 1.82% at offset b | whole run; IR run at `86d3584` on the first final database |
| Power on the workload (TT) | recorded | 51.2 mW (SRAMs 35.9 mW, clock 4.4 mW) | whole run |
| Scan shift through every chain at 100 MHz, four-state reset | pass | pass on the final netlist | own checks on the final database, `60a2184` |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL at 16 register-file
entries, the model and the testbench with its twelve runs, coverage and
mutants, the constraints for `func` and `shift`, the flow from synthesis to
GDS under `make` (scan, clock trees, global and detailed route, extraction,
an ECO stage, fill, stream, views), the project's own checks on the final
database, and the whole sign-off runs. In the second run, function, logic,
placement, macros, grid, routing, DRC, LVS, power, IR, corners, parasitics,
sdc, constrained, exceptions and goals pass, and IR passes at the second
offset too.

RTL freeze is declared at `a7100bf`, the last commit that changed `rtl/`: the
first full pass called for no RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, given in its commit message
and in `runs/`.

Open (each with its figure in `signoff/pending`):
- hold misses of at most 3.4 ps on 4 endpoints. The ECO stage puts one buffer
  at each such endpoint, but its detailed route walks the whole block and did
  not converge in 50 minutes, so it has no rounds for now (`60a2184`); the
  hold margin of repair is now 12 ps;
- 5 pins 5 ps over the slew limit and 78 ports without a buffer. The flow now
  buffers every port with BUFx2 and repairs with a 10% slew margin
  (`1cdc2b5`, `fc6450b`, `27b70c1`), which needs a new pass from placement;
- clock-pin slew of 83.9 ps at TT on 2 pins that hang on a level-2 tree net;
- runs/signoff.csv, written only after a whole run has passed its figures;
- `make signoff` has not run end to end from a clean checkout. The views
  stage's commands ran once on the final database (`runs/signoff.rst`), not
  through make.

The final database of the sign-off runs was made before the placement
changes above, so `make` at the head of `main` rebuilds a different database
(with port buffers). That flow has run through global route only
(`runs/global-route.rst`: setup +3.5 ps, hold +1.1 ps at FF, 9,408 um2 of
cells, 57.7%); its detailed route and sign-off have not run.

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

It passed in about 17 minutes in a fresh clone with an empty HOME at commit
`289e7a2`. It runs `signoff` on the sources (lock, design, bench, coverage, mutants), the
flow through placement with the floorplan check and its bad-input
demonstration, `signoff run --early` on the placed database, and the project's
own checks on it. The cases are regenerated with `make cases`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (LEF, Liberty and SPEF at SS, TT and FF), then runs the whole
`signoff run signoff/vc_cluster.toml`, the IR check again with the bump grid
at its second offset (`-D feed=b`), and `make own-checks`. It takes about four
hours on 8 threads, two of them in detailed routing. `make check-faults` shows
each own check rejecting its bad input.

`build/` is a link to a folder outside the checkout, made by hand:

    mkdir -p /var/cache/vc_cluster/build && ln -s /var/cache/vc_cluster/build build
