# Shapinsay-FGX

Shapinsay-FGX is a fine-grain OTN sub-slot aligner and remapper. A line card's OTU2 framer drops one ODU0 of fine-grain tributaries to it and takes one back. The chip finds the fine-grain frame and multiframe, tracks the alignment and overhead of up to 256 sub-slots, and sends them back in a second ODU0 in the order that a calendar programmed over SPI gives. It is an IHP SG13G2 die with a 61-pad ring, a 140 MHz core clock, eight SRAM macros and about 14,100 logic cells.

![Placed design](runs/3_place.png)

The picture is the placed design of the run *Third full pass*: pads in grey, macros in red, standard cells in blue. The IR maps are in `runs/ir_map_second_pass.png` and `runs/ir_map_third_pass.png`.

## Status

The design is **not signed off**. The layout is routed, sealed and filled, and the last full sign-off run (third pass) ended in `SIGNOFF FAIL` only because the pending list still held two rows under which nothing failed any more. Those rows are removed, and the misses listed below remain, each of which stands in `signoff/pending` with its figure. The RTL is frozen at `0d53adf` (run record *RTL freeze*).

## Targets and results

Unless a row says otherwise, the figures come from the full sign-off run of the *Third full pass*, built by the flow of commit `db77226` from the RTL of `0d53adf`. The flow scripts have not changed since.

| target | limit | measured | check |
| --- | --- | --- | --- |
| throughput, saturation run | at least 995 words per 1000 cycles | 1000 | bench (pass) |
| power-virus length | at most 50,000 core cycles | 49,566 | goals (pass) |
| bench runs on RTL and both netlists | all pass | 16 of 16 items, gatesim 22 of 22 | bench, gatesim (pass) |
| coverage | 90% of lines and branches | 99.3% and 98.7% | coverage (pass) |
| mutants, general and control draws | 26 of 30 and 14 of 20 | 25 of 30 and 18 of 20 | mutants (open) |
| equivalence, RTL match, structure | proved | proved, with `scan_en` and `scan_mode` at 0 | equiv, rtl, structure (pass) |
| cells | 62,000 at most | 14,121 logic cells, 15,504 synthesized, 3,604 registers | size (pass) |
| setup at slow, `func` and `bist` | no negative slack | -0.797 ns, 88 of 7,921 endpoints | slack (open) |
| hold at fast, every mode | no negative slack | met | slack (pass) |
| shift mode, setup and reset bound | no negative slack | met | slack (pass) |
| clock slew | 150 ps at typical | 191.6 ps at 4 register clock pins | clocks (open) |
| slew, capacitance, fanout | Liberty's limits | 77 pins over slew and 48 over capacitance at slow, fanout met | electrical (open) |
| crossings | every one listed with its structure | 17 of 17 items | crossings (pass) |
| routing | no violation, signals up to Metal5 | 0 violations; 45 chip pins on their TopMetal2 bond pads | routing (open, `tool:` row) |
| antennas | none | none, after two repair rounds | antenna (pass) |
| DRC and LVS | clean | clean, with density | drc, lvs (pass) |
| static IR drop at the workload's power | 1.6% per rail | pass | ir (pass) |
| IR drop at 1.25 times the virus power | 2% per rail | VDD 9.05 mV (0.75%), VSS 8.50 mV (0.71%) | `make ir-map` (pass) |
| core clock insertion and skew | 3.5 ns and 0.7 ns | 2.953 ns and 0.924 ns at slow, 1.385 and 0.462 ns at fast | `make check-clock-tree` (fail) |
| scan chains | up to 16, by clock domain | 16 chains of 89 to 249 flops, all shift | `make scan-shift` (pass) |
| reset with four-state cells | no unknown output | none | `make four-state` (pass) |
| starting utilization | 53%, square core | 53.42%, 1300.32 um square | `make check-utilization` (pass) |
| pad ring | 61 pads, sides as planned | 61 pads, 18 / 18 / 9 / 16 (N / E / S / W) | `make check-pad-ring` (pass) |
| TM2.bR | 5 um beside lines over 5 um wide | clean | `make check-tm2-br` (pass) |

Core 1300.32 x 1300.32 um (1.691 mm²) and die 2087 x 2087 um (4.356 mm²), measured on the final database.

## What is closed and what is open

Closed:
- Specification, interface and design review (`doc/`), the reference model and the self-checking testbench (`tb/`), which passes every run on the RTL and on both netlists.
- The full RTL at `VOTE_DEPTH` 5, frozen. Coverage runs in CI from the freeze on.
- The flow from synthesis to a sealed, filled GDS: scan stitching into 16 chains, the designed core clock trunk, hold repair in all three modes, routing on Metal2 to Metal5 with no router violation, seal ring and fill that pass the density rules. DRC and LVS pass.
- The project's own checks, each seen failing on a bad input, run by `make own-checks` and `make signoff`.

Open, each in `signoff/pending`:
- Setup at slow (-0.797 ns, 88 endpoints): the receive voter's write-back path at the slow corner with maximum RC.
- Core clock skew of 0.924 ns at slow: the BIST registers' gated tree starts at the trunk's hub and arrives last.
- Clock slew at the typical corner (191.6 ps at 4 pins), and slew and capacitance on long nets of the voters and the SPI holding registers (77 and 48 pins at slow).
- The routing check counts the chip pins on their TopMetal2 bond pads as signals above Metal5. That row starts with `tool:`, and `scripts/check_signal_layers.py` stands in for it.
- The mutant bar of the general draw (25 of 30 against 26) and the undecided FIFO proof with independent resets.

## Tools

You need these installed tools:

- `signoff`, the sign-off command of this machine, which judges every result of the project. Only `SIGNOFF PASS` is signed off.
- OpenROAD-flow-scripts (at `$FLOW_HOME`), OpenROAD and Yosys with `read_slang`.
- Verilator 5 (the bench and the IR map's activity), Icarus Verilog (scan shift and four-state runs), SymbiYosys with Z3 and ABC (the FIFO proof), KLayout with its Python module (pictures, fill, TM2.bR).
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
| `make ci-place` | the flow through global placement with its checks, as CI runs it |
| `signoff run signoff/shapinsay.toml --only lock,design,bench,mutants,coverage --out build/signoff/function` | the testbench, mutants and coverage |
| `signoff run signoff/shapinsay.toml --early build/shapinsay/3_place.odb --out build/signoff/early` | constraints on the placed database |
| `bash .ci/run` | everything that CI runs |

A stage runs again only when the content of one of its inputs has changed. `build/` may be a link to a folder elsewhere. `make signoff` takes about two hours on this machine, most of it in global routing repair, detailed routing and the sign-off command.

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
