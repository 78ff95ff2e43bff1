# Shapinsay-FGX

Shapinsay-FGX is a fine-grain OTN sub-slot aligner and remapper. A line card's OTU2 framer drops one ODU0 of fine-grain tributaries to it and takes one back. The chip finds the fine-grain frame and multiframe, tracks the alignment and overhead of up to 256 sub-slots, and sends them back in a second ODU0 in the order that a calendar programmed over SPI gives. It is an IHP SG13G2 die of 2087 x 2087 um with a 61-pad ring, a 140 MHz core clock, eight SRAM macros and about 13,800 logic cells.

![Routed, sealed layout of release 1.2](runs/release_1_2_layout.png)

The picture is the routed, sealed layout of release 1.2 (Metal2 blue, Metal3 green, Metal4 ochre, Metal5 violet, the top metals of the grid and pads in grey and red, fill left out). `runs/release_1_2_eco_region.png` shows the straps that the IR ECO added south of `u_abuf1`, and `runs/ir_map_release_1_2.png` is the IR map of the release.

## Status

Release 1.2 is commit `b25a280`, built by one `make -j2 signoff` (with `NUM_CORES=8`) and `make views` from a clean checkout and recorded in *Release 1.2* (`runs/release_1_2.rst`). It is release 1.1's layout with a metal-only IR ECO: a second TopMetal1 and TopMetal2 strap beside every strap of the core grid, and nothing else changed. The chip is **not signed off**. Both sign-off runs give `SIGNOFF OPEN`, the base's with 30 checks passing and the ECO's with 31 (the frozen check as well), and on both the one open item is the routing top-layer row in `signoff/pending`, whose reason starts with `tool:`. Every own check passes on both, and so do the ECO's layer comparison, its hand-off views and the planted-fault memory BIST on its netlist. The ECO meets its goals: sign-off's worst drop fell from 6.116 to 5.172 mV (VSS, -15.4%) and from 4.86 to 3.84 mV on VDD (-21.0%), and the IR map from 6.03 to 4.76 mV (VDD) and from 7.66 to 6.48 mV (VSS). The RTL was frozen at `0d53adf` and changed twice since, for the context register stage and for the early forward match with the BIST's use of the datapath's read registers (*RTL freeze*).

## Targets and results

The figures come from the release 1.2 run (commit `b25a280`), on the ECO's layout, unless a row names another run. The base's figures in that run equal release 1.1's except where a row gives both.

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
| setup at slow, every mode | no negative slack | +0.312 ns (func and bist), +2.133 ns (shift; recovery +0.491 ns) | slack (pass) |
| hold at fast, every mode | no negative slack | +0.043 ns | slack (pass) |
| clock slew, tree, port skew | 150 ps at typical | 64.9 ps | clocks (pass) |
| slew, capacitance, fanout | Liberty's limits | met at every mode and corner (28 of 28 items) | electrical (pass) |
| crossings | every one listed with its structure | 16 of 16 items | crossings (pass) |
| routing | no violation, signals up to Metal5 | 0 violations; 45 chip pins on their TopMetal2 bond pads | routing (open, `tool:` row, base and ECO) |
| ECO frozen | no cell added, removed, resized or moved; layers below TopMetal1 unchanged | 0, 0, 0, 0; only `VDD` and `VSS` rerouted; 18 of 18 items | frozen (pass), `make eco-compare` (pass) |
| antennas, DRC, LVS | clean | clean, with density | antenna, drc, lvs (pass) |
| power at the virus, typical corner | recorded | 144.3 mW over the traffic window | power (pass) |
| static IR drop at the virus power | 1.6% per rail | VSS 0.431% (5.172 mV), VDD 0.320% (3.84 mV), fed at the five bonded pads of each rail; base 0.510% and 0.405% | ir (pass) |
| ECO goal on the static drop | at most 5.50 mV, 10% below the base | 5.172 mV | goals (pass) |
| IR drop at 1.25 times the virus power | 2% per rail; ECO targets 5.4 and 6.9 mV | VDD 4.76 mV (0.40%), VSS 6.48 mV (0.54%), fed at all ten pads; base 6.03 and 7.66 mV | `make ir-map` (pass) |
| core clock insertion and skew | 3.5 ns and 0.7 ns | 2.717 and 0.447 ns at slow, 1.255 and 0.266 ns at fast | `make check-clock-tree` (pass) |
| starting utilization | 53%, square core | 53.00%, 1300.32 um square | `make check-utilization` (pass) |
| supply pads | each joined to the core ring | 10 of 10 | `make check-pad-ring` (pass) |
| scan chains | up to 16, by clock domain | 16 chains, all shift | `make scan-shift` (pass) |
| reset with four-state cells | no unknown output | none | `make four-state` (pass) |
| line FIFO with independent resets | proved | proved by k-induction | `make formal` (pass) |
| power virus | every port group and unit toggles | yes, 98.83% of pins annotated, 144.3 mW | `make virus-report` (pass) |
| hand-off views | read back | all read back | `make views` (pass) |
| memory BIST on the final netlist | all eight macros pass; a planted fault is found | pass at zero delay and with SDF at slow and fast; a stuck bit planted in one macro fails and names it | `make bist-gatesim`, `tests/cases/bist_gatesim` (pass) |
| CI | about 20 minutes | 9 min 28 s on a clean clone of `b25a280`, 11 of 11 steps | `.ci/run` (pass) |

## What is closed and what is open

Closed:
- Specification, interface, design review, the reference model and the self-checking testbench, which passes every run on the RTL and on both netlists and now builds in under a minute.
- The flow from synthesis to a sealed, filled GDS, timed as sign-off times it, with its own data slew bound of 0.75 ns, buffers and read registers placed at the macro pins, and a routed stage that repairs slew and capacitance misses and keeps the routed database when the extracted result is worse (as it was on this release).
- Setup and hold in every mode and corner, the electrical limits, the clock checks and the starting utilization, all met on this release.
- The early forward match, the BIST's use of the datapath's read registers and the BIST hold of the datapath reset, each reviewed by a reader with no part in it (*Shapinsay-FGX design review*).
- Every supply pad joined to the core ring, the line FIFO proof, the mutant bar, the power-virus evidence, the memory BIST on the final netlist and the hand-off views.
- The IR ECO of release 1.2 on the frozen base: a metal-only change with its own sign-off configuration, its frozen check and its goals met, timing within 2 ps of the base at both corners, and sign-off's drop check fed at the five bonded pads of each rail in both configurations (*Shapinsay-FGX floorplan and flow*, IR ECO).
- The BIST read path is timed through the macros' functional clock arc, and the integration notes give its slack corrected by the measured arrival difference at the BIST clock pins (+0.514 ns of setup and +1.662 ns of hold at worst).

Open:
- The routing check counts the chip pins on their TopMetal2 bond pads as signals above Metal5. That row starts with `tool:` in `signoff/pending`, and `scripts/check_signal_layers.py` stands in for it. Signoff 1.6d reports the same 45 shapes.
- The hot spots along `u_abuf1`'s south edge are lower but where they were (VSS 6.48 mV at 1.25 times the virus power): the ECO takes down the drop in the top metals, and the part in the Metal1 rails under the clock tree's `buf_16` cells stays. Rail taps there were tried and left out, because the reroute that they force broke the antenna ratio of `rx_data_core[8]` and the ECO may add no diode.
- The flow's data slew bound of 0.75 ns stands only in its repair constraints, and sign-off holds data nets to Liberty's 2.5 ns, so a regression in the flow would pass sign-off unseen. A `set_max_transition -data_path` on `core_clk` would leave out the board-facing pad pins, but it changes the frozen constraints, so it waits for the next rebuild of the base.
- The two BIST scan chains hold 56 and 57 registers against about 267 in the core clock chains (finding E5 of the design review). The macro Liberty has no arc from the BIST clock to the read data, so static timing times the BIST reads from the functional clock pins, and the arrival difference is measured by `scripts/bist_clock_skew.tcl` rather than timed.
- `flow/front_end_fill.py` stops on a missing seal ring with a `SystemExit` that KLayout ends with status 0; it is left for the next rebuild of the base, since a change would rerun the base's finishing stage.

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
| `make ir-eco` | the IR ECO on the final database, into `build/shapinsay/ir_eco/final/` |
| `make eco-compare` | the ECO's GDS against the base's, layer by layer with fill, and a picture of the changed region |
| `make signoff` | everything above; then `signoff run` on the base into `build/signoff/shapinsay` and the own checks on its views, and `signoff run signoff/shapinsay_ir_eco.toml` on the ECO into `build/signoff/shapinsay_ir_eco` with the own checks on the ECO's views and `make eco-compare`; `make -j2 signoff` runs the two halves side by side |
| `make test-own-checks` | each own check on its bad input, which must fail |
| `make formal` | the line FIFO proof |
| `make views` | the hand-off views of the released layout (the ECO's), each read back |
| `make bist-gatesim`, `make virus-report` | the memory BIST on the final netlist, the power-virus evidence |
| `tests/cases/bist_gatesim/run.sh build/shapinsay/ir_eco/final/6_final.v` | the memory BIST with a stuck bit planted in one macro, which must fail and name it |
| `make ci-place` | the flow through global placement with its checks, as CI runs it |
| `signoff run signoff/shapinsay.toml --only lock,design,bench,coverage --out build/signoff/function` | the testbench and coverage |
| `signoff run signoff/shapinsay.toml --early build/shapinsay/3_place.odb --out build/signoff/early` | constraints on the placed database |
| `bash .ci/run` | everything that CI runs |

A stage runs again only when the content of one of its inputs has changed. `build/` may be a link to a folder elsewhere. The flow's results repeat exactly at a fixed thread count, and the recorded figures in `runs/signoff.csv` come from `NUM_CORES=8`, so run `make -j2 signoff NUM_CORES=8` to reproduce them. It took 130 minutes on this machine for release 1.2, most of it in global routing repair, detailed routing and the two sign-off runs.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, and the gate-level benches in `tb/gate/` |
| `doc/` | specification, interface, floorplan and flow guide, design review |
| `flow/` | ORFS settings, constraints by mode, the project's Tcl stages and the front-end fill |
| `scripts/` | the own checks, the floorplan check, the IR map, the layout pictures and comparison, the vote-depth sweep |
| `eco/` | the IR ECO: its stage, its supply shapes, the blocked-net search and the base's front-end fill |
| `signoff/` | sign-off configurations of the base and the ECO, their shared settings, locked limits, pending list |
| `runs/` | the table of runs, `signoff.csv` and a record of each run that decided something |
| `tests/` | the FIFO proof, planted faults and the bad-input cases of the own checks |
