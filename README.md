# Shapinsay-FGX

Shapinsay-FGX is a fine-grain OTN sub-slot aligner and remapper. A line card's OTU2 framer drops one ODU0 of fine-grain tributaries to it and takes one back. The chip finds the fine-grain frame and multiframe, tracks the alignment and overhead of up to 256 sub-slots, and sends them back in a second ODU0 in the order that a calendar programmed over SPI gives. It is an IHP SG13G2 die of 2087 x 2087 um with a 61-pad ring, a 140 MHz core clock, eight SRAM macros and about 13,800 logic cells.

![Routed, sealed layout of release 1.1](runs/release_1_1_layout.png)

The picture is the routed, sealed layout of release 1.1 (Metal2 blue, Metal3 green, Metal4 ochre, Metal5 violet, the top metals of the grid and pads in grey and red, fill left out). The IR map of the release is `runs/ir_map_release_1_1.png`.

## Status

Release 1.1 is commit `d8eb21a`, built by one `make signoff` (with `NUM_CORES=8`) from a clean checkout and recorded in *Release 1.1* (`runs/release_1_1.rst`). The chip is **not signed off**. The sign-off verdict is `SIGNOFF OPEN`: 30 checks pass, the record check among them, and the one open item is the routing top-layer row in `signoff/pending`, whose reason starts with `tool:`. Every own check passes, and so do the hand-off views and the planted-fault memory BIST. Setup, hold, the electrical limits, the clocks and the starting utilization, which release 1.0 missed, are met. The RTL was frozen at `0d53adf` and changed twice since, for the context register stage and for the early forward match with the BIST's use of the datapath's read registers (*RTL freeze*).

## Targets and results

The figures come from the release 1.1 run (commit `d8eb21a`) unless a row names another run.

| target | limit | measured | check |
| --- | --- | --- | --- |
| throughput, saturation run | at least 995 words per 1000 cycles | 1000 | bench (pass) |
| power-virus length | at most 50,000 core cycles | 49,566 | goals (pass) |
| bench runs on RTL and both netlists | all pass | 17 of 17 items, gatesim 24 of 24 | bench, gatesim (pass) |
| coverage | 90% of lines and branches | 99.36% and 98.71% | coverage (pass) |
| mutants, general and control draws | 85% and 70% | 26 of 30 and 18 of 20 | mutants (pass) |
| equivalence, RTL match, structure | proved | proved | equiv, rtl, structure (pass) |
| cells | 62,000 at most | 13,782 logic cells, 15,269 synthesized, 3,493 registers | size (pass) |
| die outline | at most 4,360,000 um2 | 4,355,569 um2 | goals (pass) |
| setup at slow, every mode | no negative slack | +0.312 ns (func and bist), +0.493 ns (shift) | slack (pass) |
| hold at fast, every mode | no negative slack | +0.043 ns | slack (pass) |
| clock slew, tree, port skew | 150 ps at typical | 64.9 ps | clocks (pass) |
| slew, capacitance, fanout | Liberty's limits | met at every mode and corner (28 of 28 items) | electrical (pass) |
| crossings | every one listed with its structure | 16 of 16 items | crossings (pass) |
| routing | no violation, signals up to Metal5 | 0 violations; 45 chip pins on their TopMetal2 bond pads | routing (open, `tool:` row) |
| antennas, DRC, LVS | clean | clean, with density | antenna, drc, lvs (pass) |
| power at the virus, typical corner | recorded | 144.2 mW over the traffic window | power (pass) |
| static IR drop at the virus power | 1.6% per rail | 1.18% (fed at one pad shape a rail) | ir (pass) |
| IR drop at 1.25 times the virus power | 2% per rail | VDD 6.03 mV (0.50%), VSS 7.66 mV (0.64%), fed at all ten pads | `make ir-map` (pass) |
| core clock insertion and skew | 3.5 ns and 0.7 ns | 2.713 and 0.446 ns at slow, 1.253 and 0.265 ns at fast | `make check-clock-tree` (pass) |
| starting utilization | 53%, square core | 53.00%, 1300.32 um square | `make check-utilization` (pass) |
| supply pads | each joined to the core ring | 10 of 10 | `make check-pad-ring` (pass) |
| scan chains | up to 16, by clock domain | 16 chains, all shift | `make scan-shift` (pass) |
| reset with four-state cells | no unknown output | none | `make four-state` (pass) |
| line FIFO with independent resets | proved | proved by k-induction | `make formal` (pass) |
| power virus | every port group and unit toggles | yes, 98.83% of pins annotated, 144.3 mW | `make virus-report` (pass) |
| hand-off views | read back | all read back | `make views` (pass) |
| memory BIST on the final netlist | all eight macros pass; a planted fault is found | pass at zero delay and with SDF at slow and fast; a stuck bit planted in one macro fails and names it | `make bist-gatesim`, `tests/cases/bist_gatesim` (pass) |
| CI | about 20 minutes | 10 min 38 s on a clean clone of `b35ce48` | `.ci/run` (pass) |

## What is closed and what is open

Closed:
- Specification, interface, design review, the reference model and the self-checking testbench, which passes every run on the RTL and on both netlists and now builds in under a minute.
- The flow from synthesis to a sealed, filled GDS, timed as sign-off times it, with its own data slew bound of 0.75 ns, buffers and read registers placed at the macro pins, and a routed stage that repairs slew and capacitance misses and keeps the routed database when the extracted result is worse (as it was on this release).
- Setup and hold in every mode and corner, the electrical limits, the clock checks and the starting utilization, all met on this release.
- The early forward match, the BIST's use of the datapath's read registers and the BIST hold of the datapath reset, each reviewed by a reader with no part in it (*Shapinsay-FGX design review*).
- Every supply pad joined to the core ring, the line FIFO proof, the mutant bar, the power-virus evidence, the memory BIST on the final netlist and the hand-off views.

Open:
- The routing check counts the chip pins on their TopMetal2 bond pads as signals above Metal5. That row starts with `tool:` in `signoff/pending`, and `scripts/check_signal_layers.py` stands in for it. Signoff 1.6d reports the same 45 shapes.
- The IR hot spot along `u_abuf1`'s south edge remains (VSS 7.66 mV at 1.25 times the virus power), well inside the limit.
- The two BIST scan chains hold 56 and 57 registers against about 267 in the core clock chains (finding E5 of the design review). The macro Liberty has no arc from the BIST clock to the read data, so STA does not time the BIST read path; the gate-level BIST covers it.

## Tools

You need these installed tools:

- `signoff`, the sign-off command of this machine, which judges every result of the project. Only `SIGNOFF PASS` is signed off.
- OpenROAD-flow-scripts (at `$FLOW_HOME`), OpenROAD and Yosys with `read_slang`.
- Verilator 5 (the bench and the IR map's activity), Icarus Verilog (scan shift, four-state and memory BIST runs), SymbiYosys with Yices (the FIFO proof), KLayout with its Python module (pictures, fill, TM2.bR).
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its standard cells, I/O cells and SRAM macros. No kit file is copied into this repository.

## Running it

| command | what it does |
| --- | --- |
| `make` | synthesis, floorplan, scan replacement, grid and placement into `build/shapinsay/`, then the picture and the floorplan check |
| `make finish` | the clock tree, routing and the sealed, filled GDS in `build/shapinsay/final/` |
| `make own-checks` | the project's own checks on the final views |
| `make signoff` | everything above, then `signoff run` into `build/signoff/shapinsay` and the own checks |
| `make test-own-checks` | each own check on its bad input, which must fail |
| `make formal` | the line FIFO proof |
| `make views` | the hand-off views of the final layout, each read back |
| `make bist-gatesim`, `make virus-report` | the memory BIST on the final netlist, the power-virus evidence |
| `tests/cases/bist_gatesim/run.sh build/shapinsay/final/6_final.v` | the memory BIST with a stuck bit planted in one macro, which must fail and name it |
| `make ci-place` | the flow through global placement with its checks, as CI runs it |
| `signoff run signoff/shapinsay.toml --only lock,design,bench,coverage --out build/signoff/function` | the testbench and coverage |
| `signoff run signoff/shapinsay.toml --early build/shapinsay/3_place.odb --out build/signoff/early` | constraints on the placed database |
| `bash .ci/run` | everything that CI runs |

A stage runs again only when the content of one of its inputs has changed. `build/` may be a link to a folder elsewhere. The flow's results repeat exactly at a fixed thread count, and the recorded figures in `runs/signoff.csv` come from `NUM_CORES=8`, so run `make signoff NUM_CORES=8` to reproduce them. It took 128 minutes on this machine for release 1.1, most of it in global routing repair, detailed routing and the sign-off command.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, and the gate-level benches in `tb/gate/` |
| `doc/` | specification, interface, floorplan and flow guide, design review |
| `flow/` | ORFS settings, constraints by mode, the project's Tcl stages and the front-end fill |
| `scripts/` | the own checks, the floorplan check, the IR map, the layout picture, the vote-depth sweep |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the table of runs, `signoff.csv` and a record of each run that decided something |
| `tests/` | the FIFO proof, planted faults and the bad-input cases of the own checks |
