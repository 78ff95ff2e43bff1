# Shapinsay-FGX

Shapinsay-FGX is a fine-grain OTN sub-slot aligner and remapper. A line card's OTU2 framer drops one ODU0 of fine-grain tributaries to it and takes one back. The chip finds the fine-grain frame and multiframe, tracks the alignment and overhead of up to 256 sub-slots, and sends them back in a second ODU0 in the order that a calendar programmed over SPI gives. It is an IHP SG13G2 die of 2087 x 2087 um with a 61-pad ring, a 140 MHz core clock, eight SRAM macros and about 14,700 logic cells.

![Routed, sealed layout of release 1.0](runs/release_1_0_layout.png)

The picture is the routed, sealed layout of release 1.0 (Metal2 blue, Metal3 green, Metal4 ochre, Metal5 violet, the top metals of the grid and pads in grey and red, fill left out). The IR map of the release is `runs/ir_map_release.png`.

## Status

Release 1.0 is commit `45c9692`, built by one `make signoff` from a clean checkout and recorded in *Release 1.0* (`runs/release_1_0.rst`). The chip is **not signed off**. The sign-off verdict was `SIGNOFF FAIL` on the record check alone, because `runs/signoff.csv` still held the third pass's figures; it now holds the release's, written by `signoff run --record` on the same layout. Setup at slow, the electrical limits and the routing top-layer `tool:` row stand open in `signoff/pending`, and the own utilization check fails. The RTL was frozen at `0d53adf` and changed once since, for the context register stage (*RTL freeze*).

## Targets and results

The figures come from the release 1.0 run (commit `45c9692`, sign-off step at `6c4e8a3`, which changes no flow input) unless a row names another run.

| target | limit | measured | check |
| --- | --- | --- | --- |
| throughput, saturation run | at least 995 words per 1000 cycles | 1000 | bench (pass) |
| power-virus length | at most 50,000 core cycles | 49,566 | goals (pass) |
| bench runs on RTL and both netlists | all pass | 17 of 17 items, gatesim 24 of 24 | bench, gatesim (pass) |
| coverage | 90% of lines and branches | 99.35% and 98.69% | coverage (pass) |
| mutants, general and control draws | 85% and 70% | 27 of 30 and 18 of 20 | mutants (pass) |
| equivalence, RTL match, structure | proved | proved | equiv, rtl, structure (pass) |
| cells | 62,000 at most | 14,711 logic cells, 16,203 synthesized, 3,782 registers | size (pass) |
| die outline | at most 4,360,000 um2 | 4,355,569 um2 | goals (pass) |
| setup at slow, `func` and `bist` | no negative slack | -0.030 ns at 2 of 8,277 endpoints | slack (open) |
| hold at fast, every mode; shift mode | no negative slack | met (hold +0.008 ns worst, shift) | slack (pass) |
| clock slew, tree, port skew | 150 ps at typical | 70.2 ps | clocks (pass) |
| slew, capacitance, fanout | Liberty's limits | 11 pins over slew and 5 over capacitance at slow, fanout met | electrical (open) |
| crossings | every one listed with its structure | 16 of 16 items | crossings (pass) |
| routing | no violation, signals up to Metal5 | 0 violations; 45 chip pins on their TopMetal2 bond pads | routing (open, `tool:` row) |
| antennas, DRC, LVS | clean | clean, with density | antenna, drc, lvs (pass) |
| power at the virus, typical corner | recorded | 143.9 mW over the traffic window | power (pass) |
| static IR drop at the virus power | 1.6% per rail | 1.14% (fed at one pad shape a rail) | ir (pass) |
| IR drop at 1.25 times the virus power | 2% per rail | VDD 5.68 mV (0.47%), VSS 7.09 mV (0.59%), fed at all ten pads | `make ir-map` (pass) |
| core clock insertion and skew | 3.5 ns and 0.7 ns | 3.008 and 0.596 ns at slow, 1.391 and 0.329 ns at fast | `make check-clock-tree` (pass) |
| starting utilization | 53%, square core | 54.17%, 1300.32 um square | `make check-utilization` (fail) |
| supply pads | each joined to the core ring | 10 of 10 | `make check-pad-ring` (pass) |
| scan chains | up to 16, by clock domain | 16 chains, all shift | `make scan-shift` (pass) |
| reset with four-state cells | no unknown output | none | `make four-state` (pass) |
| line FIFO with independent resets | proved | proved by k-induction | `make formal` (pass) |
| power virus | every port group and unit toggles | yes, 97.78% of pins annotated | `scripts/virus_report.sh` (pass) |
| hand-off views | read back | all read back | `scripts/views_readback.sh` (pass) |
| memory BIST on the final netlist | all eight macros pass | pass at zero delay and with SDF at slow and fast | `scripts/bist_gatesim.sh` (pass) |

## What is closed and what is open

Closed:
- Specification, interface, design review, the reference model and the self-checking testbench, which passes every run on the RTL and on both netlists.
- The flow from synthesis to a sealed, filled GDS, timed as sign-off times it: capacitance scaled per corner, wire models fitted to extraction, a second repair after the antenna diodes, a routed resize stage. DRC, LVS, antennas, crossings, clocks, IR and power pass.
- The BIST clock gate's own trunk, balanced against the main one: core clock skew 0.596 ns, clock slew 70 ps.
- Every supply pad joined to the core ring, and the channel rows tapped at both ends.
- The line FIFO proof, the mutant bar, the power-virus evidence, the memory BIST on the final netlist and the hand-off views (`make views`).

Open, each in `signoff/pending`:
- Setup at slow misses by 0.030 ns at two endpoints of the transmit mapper's new S4 select. The layout without the context stage met setup (run on `0ceb2f0`), so the stage moved the worst path rather than removing it.
- Slew and capacitance on the BIST address broadcast, two macro read outputs and the scan output gates in shift mode, which the routed stage does not buffer.
- Starting utilization 54.17%, because the context stage's registers came after the die was fixed.
- The routing check counts the chip pins on their TopMetal2 bond pads as signals above Metal5. That row starts with `tool:`, and `scripts/check_signal_layers.py` stands in for it.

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
| `make ci-place` | the flow through global placement with its checks, as CI runs it |
| `signoff run signoff/shapinsay.toml --only lock,design,bench,coverage --out build/signoff/function` | the testbench and coverage |
| `signoff run signoff/shapinsay.toml --early build/shapinsay/3_place.odb --out build/signoff/early` | constraints on the placed database |
| `bash .ci/run` | everything that CI runs |

A stage runs again only when the content of one of its inputs has changed. `build/` may be a link to a folder elsewhere. `make signoff` takes about two and a half hours on this machine, most of it in global routing repair, detailed routing and the sign-off command.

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
