# Shapinsay-FGX

Shapinsay-FGX is a fine-grain OTN sub-slot aligner and remapper. A line card's OTU2 framer drops one ODU0 of fine-grain tributaries to it and takes one back. The chip finds the fine-grain frame and multiframe, tracks the alignment and overhead of up to 256 sub-slots, and sends them back in a second ODU0 in the order that a calendar programmed over SPI gives. It is an IHP SG13G2 die of 2087 x 2087 um with a 61-pad ring, a 140 MHz core clock, eight SRAM macros and about 13,800 logic cells.

![Routed, sealed layout of release 2.3](runs/release_2_3_layout.png)

The picture is the routed, sealed layout of release 2.3 (Metal2 blue, Metal3 green, Metal4 ochre, Metal5 violet, the top metals of the grid and pads in grey and red, fill left out), from its release run. `runs/ir_map_release_2_3.png` is the IR map of the same run.

## Status

Release 2.3 is commit `2984424`, built by one `make signoff NUM_CORES=8` from a clean checkout and recorded in *Release 2.3* (`runs/release_2_3.rst`). It mends the pad ring. The kit's Vdd and IOVdd pads break Cnt.b and TV2.b against an abutting pad, and release 2.2 had Cnt.b markers where `iovdd_0` abuts `rx_clk`. A 1 um filler now stands beside every supply pad in a packed row. Sign-off's drc reads no cut inside a pad and passed those markers, so the own check `make check-ring-drc` stands in for it on the ring and runs the kit's main and extra decks on the pad cells in full. The RTL and the rest of the flow are release 2.2's. The chip is **not signed off**. Sign-off gives `SIGNOFF OPEN` with 30 checks passing, and the one open item is the routing top-layer row in `signoff/pending`, whose reason starts with `tool:`. All 12 own checks pass, `make check-ring-drc` among them, and so do the hand-off views and the planted-fault memory BIST on the final netlist. Every goal of the release is met: the core clock's skew at slow is 0.435 ns (goal 0.56 ns), sign-off's clock slew 103.4 ps (goal 120 ps), the clock network draws 9.38 mW (goal 10.0 mW), the chip 130.23 mW (goal 131.0 mW), and setup and hold keep +0.511 and +0.053 ns (goals +0.30 and +0.05 ns). The RTL was frozen at `0d53adf` and changed three times since, for the context register stage, for the early forward match with the BIST's use of the datapath's read registers, and for the slot rule (*RTL freeze*).

To rebuild an earlier release, check out its commit and run its own command: release 2.2 is `c7fbe13`, release 2.1 is `bea6b4b` and release 2.0 is `27d4e4f`, each with `make signoff NUM_CORES=8`, release 1.2 (base and IR ECO) is `b25a280` with `make -j2 signoff NUM_CORES=8`, and release 1.1 is the base of that run (`make signoff-base NUM_CORES=8` at `b25a280`, or `make signoff NUM_CORES=8` at `d8eb21a`).

## Targets and results

The figures come from the release 2.3 run (commit `2984424`) unless a row names another run.

| target | limit | measured | check |
| --- | --- | --- | --- |
| throughput, saturation run (the line at the core period, beyond its 100 MHz rating, to measure the core's one word per core cycle) | at least 995 words per 1000 cycles | 1000 | bench (pass) |
| power-virus length | at most 50,000 core cycles | 49,566 | goals (pass) |
| bench runs on RTL and both netlists | all pass | 17 of 17 items, gatesim 24 of 24, with the `hunt` run's bursts and slip of early `rx_frame` markers | bench, gatesim (pass) |
| coverage | 90% of lines and branches | 99.36% and 98.71% | coverage (pass) |
| mutants, general and control draws | 85% and 70% | 27 of 30 and 18 of 20 | mutants (pass) |
| equivalence, RTL match, structure | proved | proved | equiv, rtl, structure (pass) |
| cells | 62,000 at most | 13,771 logic cells, 15,242 synthesized, 3,494 registers | size (pass) |
| die outline | at most 4,360,000 um2 | 4,355,569 um2 | goals (pass) |
| setup at slow, every mode | no negative slack; goal at least +0.30 ns | +0.511 ns (func and bist), +0.521 ns (shift, `rst_n` to the transmit line registers within its 5 ns bound) | slack, goals (pass) |
| hold at fast, every mode | no negative slack; goal at least +0.05 ns | +0.053 ns | slack, goals (pass) |
| clock slew, tree, port skew | 150 ps at typical; goal at most 120 ps | 103.4 ps (release 2.2: 104.3 ps); port skew 0.207 ns | clocks, goals (pass) |
| slew, capacitance, fanout | Liberty's limits, and 0.75 ns on the core clock's data in func and bist | met at every mode and corner (28 of 28 items) | electrical (pass) |
| crossings | every one listed with its structure | 16 of 16 items | crossings (pass) |
| routing | no violation, signals up to Metal5 | 0 violations; 45 chip pins on their TopMetal2 bond pads | routing (open, `tool:` row) |
| antennas, DRC, LVS | clean | clean, with density and the kit's extra rules; the kit's pad, filler and corner cells are black boxes to it | antenna, drc, lvs (pass) |
| pad ring DRC, the kit's main and extra decks with the pad cells in full | no marker | none counted; the kit's own misses listed (recommended rules Pad.fR 802, Pad.d1R 125 and Pad.kR 1260 markers, `metal1_pin_Offgrid` 228 in `sg13g2_IOPadOut30mA`) | `make check-ring-drc` (pass) |
| clock network power, typical corner | at most 10.0 mW | 9.38 mW (release 2.2: 9.18 mW, release 1.2: 22.94 mW) | goals (pass) |
| power at the virus, typical corner | at most 131.0 mW | 130.23 mW over the traffic window (release 2.2: 130.07 mW) | goals, power (pass) |
| static IR drop at the virus power | 1.6% per rail; at most 4.65 mV (VSS) and 3.45 mV (VDD) | VSS 0.289% (3.47 mV), VDD 0.234% (2.80 mV), fed at the five bonded pads of each rail | ir, goals (pass; VDD read from the check's VDD item) |
| IR drop at 1.25 times the virus power | 2% per rail; at most 4.28 mV (VDD) and 5.83 mV (VSS) | VDD 3.49 mV (0.29%), VSS 4.36 mV (0.36%), fed at all ten pads | `make ir-map` (pass) |
| core clock insertion and skew | 3.5 ns and 0.7 ns; goals 3.15 and 0.56 ns at slow, 0.35 ns of skew at fast | 2.953 and 0.435 ns at slow, 1.292 and 0.199 ns at fast (release 2.2: 2.849 and 0.502, 1.214 and 0.208 ns) | `make check-clock-tree` (pass) |
| starting utilization | 53%, square core | 53.00%, 1300.32 um square | `make check-utilization` (pass) |
| supply pads | each joined to the core ring | 10 of 10 | `make check-pad-ring` (pass) |
| scan chains | up to 16, by clock domain | 16 chains, all shift | `make scan-shift` (pass) |
| reset with four-state cells | no unknown output | none | `make four-state` (pass) |
| line FIFO with independent resets | proved | proved by k-induction | `make formal` (pass) |
| power virus | every port group and unit toggles | yes, 98.82% of pins annotated, 130.5 mW by its own report | `make virus-report` (pass) |
| hand-off views | read back | all read back | `make views` (pass) |
| memory BIST on the final netlist | all eight macros pass; a planted fault is found | pass at zero delay and with SDF at slow and fast; a stuck bit planted in one macro fails and names it | `make bist-gatesim`, `tests/cases/bist_gatesim` (pass) |
| CI | about 20 minutes | 9 of 9 steps on a clean clone of `2984424` while the release run was building, and in 423 s on a clean clone of `834f5b9` | `.ci/run` (pass) |

## What is closed and what is open

Closed:
- Specification, interface, design review, the reference model and the self-checking testbench, which passes every run on the RTL and on both netlists. The SPI host and the gate-level benches are locked as release 1.2 has them, and the testbench top, line driver, model and guide carry release 2.2's slip cases.
- The egress mapper under early `rx_frame` markers. A slot is valid once its ingress frame is written in full, a mapper that has stopped in lock or loss restarts at the next framing word, and the `hunt` run's bursts of short ODU0 frames and 3.7 ms slip fail the RTL before the change and pass after it (*Release 2.2*).
- The pad ring under the kit's main and extra decks, with a 1 um filler beside every supply pad in a packed row. Sign-off's drc reads no cut inside the kit's pad, filler and corner cells, so `make check-ring-drc` stands in for it there (*Shapinsay-FGX floorplan and flow*, Pad ring and Own checks).
- The flow from synthesis to a sealed, filled GDS, timed as sign-off times it, with its own data slew bound of 0.75 ns, which sign-off holds on the core clock's data in the functional and BIST modes.
- The clock network sized for power at the clock tree stage and sized and balanced again on its global routes (`flow/grt_clock.tcl`), before the repairs and detailed routing (*Shapinsay-FGX floorplan and flow*, Clock tree, routing and finishing). Release 2.0's late BIST sinks came from four tree nets that global routing took round the macros at two to three times their estimated length. Such nets are still routed so, but their drivers are now sized on those routes (`make clock-diagnosis`). Every clock and power goal is met.
- The routed repair in one functional pass and a shift-mode hold pass. Nets over the fanout limit only through their antenna diodes are kept from its design repair, as sign-off leaves diodes out of the fanout count, and the sign-off constraints' slew misses are sized in the same pass.
- The grid with a strap every 50 um on both top metals, drawn by the grid stage, and sign-off's drop check fed at the five bonded pads of each rail. Both IR goals and both map goals are met.
- Setup and hold in every mode and corner, the electrical limits, the clock checks and the starting utilization.
- The early forward match, the BIST's use of the datapath's read registers and the BIST hold of the datapath reset, each reviewed by a reader with no part in it (*Shapinsay-FGX design review*).
- Every supply pad joined to the core ring, the line FIFO proof, the mutant bar, the power-virus evidence, the memory BIST on the final netlist and the hand-off views.
- The BIST read path is timed through the macros' functional clock arc, and the integration notes give its slack corrected by the measured arrival difference at the BIST clock pins (+0.665 ns of setup and +1.678 ns of hold at worst).

Open:
- The routing check counts the chip pins on their TopMetal2 bond pads as signals above Metal5. That row starts with `tool:` in `signoff/pending`, and `scripts/check_signal_layers.py` stands in for it. Signoff 1.6d reports the same 45 shapes on release 1.2 and later.
- The core clock's skew at slow keeps 125 ps to its goal of 0.56 ns, between `u_abuf0`'s read registers at 2.518 ns and the context macros' BIST clock pins at 2.953 ns. Release 2.1 found the extraction reading the straight clock runs faster than the fitted wire model (*Release 2.1*), which was not measured again on this layout.
- No run shows buffer ports A and B meeting on one address: on the RTL before the slot change the `hunt` run fails through the egress words, `STATUS` and the missing restarts, while its R1 address assertion did not fire. The new assertion, that a framing word in lock or loss never starts a slot that the running egress has not finished reading, cannot be reached from the pins while `tx_clk` is `rx_clk` returned, and it leaves frames that start in pre-lock unchecked (*Shapinsay-FGX design review*, Slot validity, V4). The slip cases were run at `VOTE_DEPTH` 7 outside sign-off only.
- The SPI clock's first buffer input sees 429 ps of slew at typical behind its pad, and the line clock's leaves up to 212 ps. Sign-off's clock slew counts the registers' clock pins, which are at 34 and 71 ps on those trees, so neither is a miss, but neither tree was sized on its routes.
- Hold at fast keeps 0.053 ns against the goal of 0.05 ns.
- The kit's cells break some of its rules as the flow places them, and these are listed by `make check-ring-drc` as misses rather than mended: the recommended rules Pad.fR (7 um of exit metal, 802 markers where each bond pad meets its pad cell, which sign-off notes too), Pad.d1R (11.2 um from a pad opening to Activ, 125 markers on the pad cells and fillers beside the bond pads) and Pad.kR (no TopVia2 under a pad opening, 1260 markers inside the kit's bond pad), and `metal1_pin_Offgrid`, 12 Metal1 pin shapes off grid in the clamp cells of each of the 19 `sg13g2_IOPadOut30mA`. The counts are the decks' deep-mode counts, not counts of places.
- The ring check takes about 20 minutes, and its bad-input case about 8, so the case runs in `make test-own-checks` and not in CI. The kit's extra deck once stopped on a segmentation fault with fifteen threads, so the check holds it to four.
- The IR hot spots along `u_abuf1`'s south edge and beside `u_tx_ctx1` are where they were. Rail taps there were not tried.
- The slew bound does not reach the line and SPI clocks' data or the shift mode, because their data reaches the output pads, which keep the Liberty's limit.
- The two BIST scan chains hold 56 and 57 registers against 265 to 274 in the core clock chains (finding E5 of the design review). The macro Liberty has no arc from the BIST clock to the read data, so static timing times the BIST reads from the functional clock pins, and the arrival difference is measured by `scripts/bist_clock_skew.tcl` rather than timed.

## Tools

You need these installed tools:

- `signoff`, the sign-off command of this machine, which judges every result of the project. Only `SIGNOFF PASS` is signed off.
- OpenROAD-flow-scripts (at `$FLOW_HOME`), OpenROAD and Yosys with `read_slang`.
- Verilator 5 (the bench and the IR map's activity), Icarus Verilog (scan shift, four-state and memory BIST runs), SymbiYosys with Yices (the FIFO proof), KLayout with its Python module (pictures, fill, TM2.bR, and the kit's DRC decks for the ring check).
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, with its standard cells, I/O cells and SRAM macros. No kit file is copied into this repository.

## Running it

| command | what it does |
| --- | --- |
| `make` | synthesis, floorplan, scan replacement, grid and placement into `build/shapinsay/`, then the picture and the floorplan check |
| `make finish` | the clock tree, routing and the sealed, filled GDS in `build/shapinsay/final/` |
| `make own-checks` | the project's own checks on the final views |
| `make signoff` | everything above; then `signoff run` into `build/signoff/shapinsay` and the own checks on the final views, with the IR map and the core clock's skew and insertion held to the release's goals |
| `make clock-diagnosis DIAG_DB=build/shapinsay/final/6_final.odb DIAG_SPEF=build/shapinsay/6_final` | the clock tree of a later database against the tree stage's estimate: latest and earliest sinks with their paths, the nets that changed most, and every clock pin over 100 ps at typical (without `DIAG_SPEF`, a globally routed or placed database is estimated) |
| `scripts/check_clock_tree.sh build/shapinsay/5_1_grt.odb` | core clock insertion and skew at both corners on any stage's database, on its global routes when it has no wires |
| `make clock-network STAGE=4_cts` | the clock network of a stage's database by tree and level, with power at the typical corner (add `CLOCK_ACTIVITY=build/signoff/shapinsay/activity/activity.tcl` for the workload's activity) |
| `make test-own-checks` | each own check on its bad input, which must fail |
| `make formal` | the line FIFO proof |
| `make views` | the hand-off views of the final layout, each read back |
| `make bist-gatesim`, `make virus-report` | the memory BIST on the final netlist, the power-virus evidence |
| `tests/cases/bist_gatesim/run.sh build/shapinsay/final/6_final.v` | the memory BIST with a stuck bit planted in one macro, which must fail and name it |
| `make ci-place` | the flow through global placement with its checks, as CI runs it |
| `signoff run signoff/shapinsay.toml --only lock,design,bench,coverage --out build/signoff/function` | the testbench and coverage |
| `signoff run signoff/shapinsay.toml --early build/shapinsay/3_place.odb --out build/signoff/early` | constraints on the placed database |
| `bash .ci/run` | everything that CI runs |

A stage runs again only when the content of one of its inputs has changed. `build/` may be a link to a folder elsewhere. The flow's results repeat exactly at a fixed thread count, and the recorded figures in `runs/signoff.csv` come from `NUM_CORES=8`, so run `make signoff NUM_CORES=8` to reproduce them. It took 88 minutes on this machine for release 2.3, most of it in detailed routing, sign-off's drc with the kit's extra rules (15 minutes) and the ring check (about 20 minutes).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, and the gate-level benches in `tb/gate/` |
| `doc/` | specification, interface, floorplan and flow guide, design review |
| `flow/` | ORFS settings, constraints by mode, the project's Tcl stages and the front-end fill |
| `scripts/` | the own checks, the floorplan check, the IR map, the clock network report and plan, the layout pictures, the vote-depth sweep |
| `signoff/` | sign-off configuration, its shared settings, locked limits, pending list |
| `runs/` | the table of runs, `signoff.csv` and a record of each run that decided something |
| `tests/` | the FIFO proof, planted faults and the bad-input cases of the own checks |
