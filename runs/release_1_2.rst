Release 1.2
===========

Release 1.2 is a metal-only ECO on the routed, filled database of release 1.1. It adds a second TopMetal1 and TopMetal2 strap beside every strap of the core grid, which halves each rail's strap pitch on both top metals, and it changes nothing else: no cell, connection, place, pin or signal wire. The base design is release 1.1 as ``make`` builds it from the frozen scripts. The chip is **not signed off**: both sign-off runs give ``SIGNOFF OPEN``, each with the routing top-layer row, whose reason starts with ``tool:``, as the only item left open.

How the run went
----------------

Release 1.2 is commit ``b25a280``. ``make -j2 signoff NUM_CORES=8`` ran once from a clean checkout of it, in a build folder that nothing else wrote, and took 130 minutes; ``make views``, ``make final-image`` on the ECO's views and the planted-fault BIST case on the ECO's netlist then ran in the same checkout. The base stages reproduced release 1.1: the final database, DEF and netlist have the same SHA-256 as those of the release 1.1 run, and the parasitics differ only in their date line. The two halves of ``make signoff`` then ran side by side: the base's sign-off and own checks, and the ECO's stage (seconds), its finishing stage, its sign-off, its own checks and ``make eco-compare``. The ECO's own checks read its final views (``FINAL``), wrote their work to ``build/shapinsay_ir_eco_checks`` and held the map to the ECO's targets (``IR_MAP_GOALS``).

Before the release run, the candidate's layout was built by the same ECO script on a copy of the release 1.1 database, and its figures were written to ``runs/signoff.csv`` by ``signoff run signoff/shapinsay_ir_eco.toml --only bench,size,slack,exceptions,routing,power,placement,constrained,electrical,clocks,sdc --record``. The release reproduced them (setup +0.312497 ns, hold +0.043379 ns, 144.259 mW).

.. list-table:: Runs of this round
   :header-rows: 1

   * - run
     - layout
     - result
   * - layer what-ifs (map)
     - copies of release 1.1 with a layer group at almost no resistance
     - the table below
   * - base with the five-pad feed (``--only ir``)
     - release 1.1
     - VSS 6.116 mV, VDD 4.86 mV
   * - attempt 3 in the layout
     - straps and 182 stacks, 321 nets rerouted
     - no router violation, antenna on ``rx_data_core[8]``; stopped
   * - first layout of attempt 1, full sign-off
     - straps with a via at every sized crossing
     - ``SIGNOFF FAIL``: drc (TM1.b, TM2.b, TV2.a, TV2.b) and frozen (its table); IR 5.114 mV
   * - candidate layout, ``--only ... --record``
     - straps with the released via and spacing rules
     - figures recorded; kit deck clean on the top metals
   * - release, ``make -j2 signoff``
     - base and ECO from a clean checkout of ``b25a280``
     - ``SIGNOFF OPEN`` on both, routing ``tool:`` row alone

Where the drop builds up
------------------------

The release 1.1 map (``runs/ir_map_release_1_1.png``) had the worst node of each rail in the top rows south of ``u_abuf1``: VDD 6.03 mV at (1314, 1228) um and VSS 7.66 mV at (1355, 1232) um, at 1.25 times the virus power with all ten pads feeding. Each layer's share was found by what-ifs on a copy of the release 1.1 database, each solving the map again with one group of layers at almost no resistance (``IR_MAP_WHAT_IF`` of ``scripts/ir_map.sh``). The field point is the same x, 100 um further south.

.. list-table:: Release 1.1, drop in mV at 1.25 times the virus power, ten pads
   :header-rows: 1

   * - layers at almost no resistance
     - VDD at the spot
     - VDD 100 um south
     - VSS at the spot
     - VSS 100 um south
   * - none (as built)
     - 6.03
     - 4.96
     - 7.66
     - 5.42
   * - Metal1 (rails)
     - 3.12
     - 2.71
     - 4.84
     - 4.13
   * - Via1 to TopVia1 (stacks)
     - 4.10
     - 4.22
     - 5.22
     - 4.80
   * - Metal2 to Metal5
     - 4.81
     - 3.83
     - 6.05
     - 3.90
   * - TopMetal1
     - 2.69
     - 1.41
     - 4.27
     - 1.97
   * - TopVia2 and TopMetal2
     - 2.72
     - 1.39
     - 4.66
     - 2.38
   * - TopMetal1, TopVia2 and TopMetal2
     - 1.83
     - 0.54
     - 2.85
     - 0.59

Most of the drop, at the spot and in the field alike, builds up in the top metals between the pads and the middle of the core: with them ideal the field falls from 4.96 to 0.54 mV (VDD) and from 5.42 to 0.59 mV (VSS). The spot stands 1.07 mV (VDD) and 2.24 mV (VSS) above the field, and that excess stays when the top metals are ideal (1.29 and 2.26 mV) but nearly goes when the Metal1 rails are ideal (0.41 and 0.71 mV). The excess therefore builds up in the Metal1 rails of the top rows, midway between the core straps' via stacks, which stand 100 um apart on each rail.

Those rows carry four times the current of the rows 100 um south. Summed from sign-off's power per instance over a 150 um wide strip (x 1264 to 1414 um), the top rows (y 1224.7 to 1240 um) draw 0.478 mA, 0.420 mA of it in ten ``sg13g2_buf_16`` of the ``clk_trunk_16`` and ``rx_clk_core_regs`` trees (``clkbuf_3_*`` and ``clkbuf_4_*``), while the same height of rows at y 1124.7 to 1140 um draws 0.119 mA. The clock tree builder put the upper levels of the tap's tree next to the macro's pin edge, where the macro's read registers are.

Sign-off's feed
---------------

Sign-off fed each rail at one shape, so that its drop (14.1 mV on VSS, 1.18%) measured a single west pad rather than the grid. The power grid stage gives each supply net a chip pin on the core grid's top metals and one shape on each of its bond pads, and the global routing stage (``flow/grt.tcl``) keeps only the largest pin of each chip pin for the router, which for ``VDD`` and ``VSS`` is the grid pin with one bond-pad shape (``u_pad_vdd_4`` and ``u_pad_vss_4``). Sign-off takes the pin shapes on a pad, so it saw that one. Both configurations now give ``[power] sources``: for each of the five pads of a rail, the middle of the overlap between the rail's TopMetal2 strap and the pad's core-side supply band, the band at which the own map feeds too (``scripts/power_sources.tcl`` prints them). That changes no layout, and ``flow/grt.tcl`` stays as it is.

With that feed, sign-off's drop on release 1.1's layout is 6.116 mV on VSS (0.5097%, at ``hold12205``, (1358.12, 1232.07) um) and 4.86 mV on VDD (0.405%, at ``clkbuf_4_6_0_rx_clk_core_regs``, (1322.16, 1229.01) um), the same places as the map's worst. This is the base's figure that the ECO's goal is set against (``signoff run signoff/shapinsay.toml --only ir`` on the release 1.1 build folder).

Attempts
--------

Each attempt was sized by what-if on a copy of the release 1.1 database before it was written into ``eco/ir_eco.tcl``.

.. list-table:: Map at 1.25 times the virus power, ten pads
   :header-rows: 1

   * - attempt
     - VDD
     - VSS
     - signal nets rerouted
     - outcome
   * - none (release 1.1)
     - 6.03 mV
     - 7.66 mV
     - 0
     -
   * - 1, a second TopMetal1 and TopMetal2 strap 25 um beside each core strap
     - 4.75 mV
     - 6.39 mV
     - 0
     - what-if; kept
   * - 2, attempt 1 and a via stack from every rail to each new TopMetal1 strap
     - 3.96 mV
     - 5.75 mV
     - not tried in the layout (2,052 stacks)
     - what-if only
   * - 3, attempt 1 and stacks on the rows along ``u_abuf1``'s south edge only (x 990 to 1700 um, y 1140 to 1245 um, 182 stacks)
     - 4.17 mV
     - 5.76 mV
     - 321
     - left out: antenna
   * - release 1.2, attempt 1 with the via and spacing rules below
     - 4.76 mV
     - 6.48 mV
     - 0
     - released

Attempt 3 attacks the cause at the spot, the rails' span, and in the layout its stacks blocked 321 signal nets. ``eco/blocked_nets.py`` found them in the base's DEF and the ECO rerouted them with incremental global and detailed routing, which left no router violation. But the detour of the pad net ``rx_data_core[8]`` took its cumulative antenna ratio on Metal5 to 315 against 200. A diode would be a new cell, so the ECO took out the one stack on the net's way and routed it again with jumpers where global routing found a long run. Global routing found no run to jumper, and the detailed router's detour kept the violation in both rounds that ran before the attempt was stopped. With attempt 1 alone both map targets are met, so release 1.2 uses no stacks, and the stack code stays in ``eco/ir_eco.tcl`` with no region.

The first layout of attempt 1 placed a TopVia2 at every crossing of a new strap with a top-metal shape of its net where a via of that size existed. Its sign-off run failed DRC: 6 TM1.b and 2 TM2.b markers, where new straps came within spacing of shapes of their own net that they did not overlap, and 40 TV2.a and 55 TV2.b markers, where new vias overlapped or stood beside vias of the rings and pad straps. The kit's deck, run on the top-metal tables alone, found the same kinds (75, 6, 40 and 60 markers) and none on release 1.1. The released script keeps the spacing to shapes of the strap's own net too, puts no via within 2 um of another, and takes out any strap that no via ties to the grid. On its layout the kit's deck finds no marker on TopMetal1, TopVia2, TopMetal2 or their fill. The same sign-off run failed the frozen check too, because its table listed the layers that the ECO changes, while the check holds every layer that it lists to the start. The table now lists the layers that must not change.

Sign-off verdicts
-----------------

::

   SIGNOFF OPEN shapinsay (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN shapinsay_ir_eco (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels

The base's 30 checks are those that passed on release 1.1, and the ECO passes the same 30 and the frozen check. The record check passed on both (18 of 18 figures within 2% of ``runs/signoff.csv``). ``signoff run --release`` was not run, because neither verdict is ``SIGNOFF PASS``. The ECO's goals passed: its worst static drop is 5.172 mV against at most 5.50 mV.

.. list-table:: Frozen check of the ECO
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 2 (``VDD`` and ``VSS``, whose straps are the change), no signal net
   * - items
     - 18 of 18: netlist, clock tree, ports, pins, pin order, outline, placement, base layers, and Metal1 to TopVia1 held to the start

The ECO's stage added 62 straps and 1,048 TopVia2s and left 32 crossings without a via (no via of their size, or one within 2 um). ``make eco-compare`` found no change on any layer below TopMetal1, fill included, and none on Activ or GatPoly fill once ``eco/base_fill.py`` had put the base's 765 fill tile instances back in place of the finishing stage's 769. TopMetal1 and TopMetal2 gained 114,676 and 137,414 um2 of straps and 3,630 um2 of TopVia2, and their fill was redone around them (237,600 and 359,400 um2 of fill fewer). The same comparison between the release 1.1 GDS and a second build of the base at ``3ff9e0f`` found no change on any layer.

Hot spots
~~~~~~~~~

The map of release 1.2 is ``runs/ir_map_release_1_2.png``. The places are the map's hot spots on release 1.1 and their drops on both layouts, at 1.25 times the virus power with all ten pads feeding. The ECO lowers every one. They stay where they were, because the local part of each drop, in the Metal1 rails under the clock buffers of the tap trees, is not what the ECO changes.

.. list-table::
   :header-rows: 1

   * - rail
     - place (um)
     - cause
     - drop, 1.1
     - drop, 1.2
   * - VDD
     - 1314, 1228
     - top metals from the pads, and the rails under ``clkbuf_4_12_0`` and ``clkbuf_4_13_0`` of ``clk_trunk_16``, 30 um south of ``u_abuf1``
     - 6.03 mV
     - 4.76 mV
   * - VDD
     - 1416, 1228
     - the same macro edge and tree (``clkbuf_4_11_0``, ``clkbuf_3_7_0``)
     - 5.68 mV
     - 4.44 mV
   * - VDD
     - 1205, 1228
     - the same macro edge, ``clkbuf_4_2_0`` and ``clkbuf_4_3_0``
     - 5.63 mV
     - 4.31 mV
   * - VDD
     - 1015, 1213
     - ``u_abuf1``'s west end, the leaves of ``clk_trunk_7``
     - 5.59 mV
     - 4.23 mV (at 1025, 1213)
   * - VDD
     - 1141, 888
     - 41 um north of ``u_rx_ctx0``, the ``clk_trunk_10`` tree
     - 5.48 mV
     - 4.17 mV
   * - VSS
     - 1355, 1232
     - top metals, and the rails under ``clkbuf_4_11_0`` and ``clkbuf_4_13_0`` of ``clk_trunk_16``, 26 um south of ``u_abuf1``
     - 7.66 mV
     - 6.48 mV
   * - VSS
     - 967, 1278
     - the channel west of ``u_abuf1``, the register file's line clock tree
     - 7.16 mV
     - 5.84 mV
   * - VSS
     - 1177, 1232
     - the same macro edge, the ``clk_trunk_16`` tree
     - 7.09 mV
     - 5.84 mV
   * - VSS
     - 1066, 1232
     - the same macro edge
     - 6.48 mV
     - 5.21 mV
   * - VSS
     - 1455, 1232
     - the same macro edge
     - 6.13 mV
     - 5.04 mV

.. list-table:: Worst drops
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - sign-off, VSS, five pads a rail
     - 6.116 mV (0.510%)
     - 5.172 mV (0.431%), -15.4%
     - at most 5.50 mV (-10%)
   * - sign-off, VDD, five pads a rail
     - 4.86 mV (0.405%)
     - 3.84 mV (0.320%), -21.0%
     - at most 4.37 mV (-10%)
   * - map, VDD, 1.25 times the power, ten pads
     - 6.03 mV
     - 4.76 mV
     - at most 5.4 mV
   * - map, VSS, 1.25 times the power, ten pads
     - 7.66 mV
     - 6.48 mV
     - at most 6.9 mV

Timing
~~~~~~

The ECO changes no cell and no signal wire. The new top metal only adds a little coupling to the signal wires below it, so every slack moved by less than 2 ps.

.. list-table:: Sign-off slack
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - setup at slow, ``func`` and ``bist``
     - +0.31233 ns
     - +0.31250 ns
   * - setup at slow, ``shift``
     - +2.1348 ns
     - +2.1333 ns
   * - recovery at slow, ``shift``
     - +0.49303 ns
     - +0.49108 ns
   * - setup at fast, ``func``
     - +4.0159 ns
     - +4.0154 ns
   * - hold at slow, ``func``
     - +0.18328 ns
     - +0.18428 ns
   * - hold at fast, ``func`` and ``bist``
     - +0.043204 ns
     - +0.043379 ns
   * - hold at fast, ``shift``
     - +0.043233 ns
     - +0.043408 ns
   * - power at the virus, typical corner
     - 144.236 mW
     - 144.259 mW

Own checks
~~~~~~~~~~

Every own check passed on both layouts through ``make``: ``formal``, ``check-utilization``, ``check-pad-ring``, ``check-tm2-br``, ``check-clock-tree``, ``check-signal-layers``, ``scan-shift``, ``four-state``, ``ir-map``, ``virus-report`` and ``bist-gatesim``, 11 of 11 each. On the ECO, the map held its targets as well as the 2% limit, and ``make eco-compare`` passed.

.. list-table:: Own checks on the ECO's views
   :header-rows: 1

   * - check
     - figure
   * - ``make ir-map``
     - VDD 4.76 mV, VSS 6.48 mV at 1.25 times the power (targets 5.4 and 6.9 mV, limit 24 mV)
   * - ``make check-clock-tree``
     - insertion 2.717 ns and skew 0.447 ns at slow, 1.255 and 0.266 ns at fast (base 2.713, 0.446, 1.253, 0.265)
   * - ``make check-tm2-br``
     - 178 wide TopMetal2 parts checked, none within 5 um of a line beside it
   * - ``make check-pad-ring``
     - 10 of 10 core supply pads joined to their ring
   * - ``make virus-report``
     - 98.83% of the pins annotated, 49,566 core cycles, 144.3 mW
   * - ``make bist-gatesim``
     - pass at zero delay and with SDF at slow and fast
   * - ``make views``
     - every view written from the ECO's final views and read back (85 s)

The planted-fault case of the memory BIST (``tests/cases/bist_gatesim/run.sh`` on the ECO's ``final/6_final.v``) passed: a data bit of ``u_core.u_rx_ctx1.u_sram`` stuck at 1 failed the BIST at zero delay and with SDF at slow and fast (``BIST_STATUS 000108ff``, failing that macro alone), and a bit of ``u_core.u_tx_cal.u_sram`` stuck at 0 failed it without delays (``000102ff``).

The map's targets were seen to fail once: held to 5.4 and 6.9 mV, the map of release 1.1's layout fails both rails (6.03 and 7.66 mV). ``tests/cases/eco_compare/run.sh`` sees the layer comparison fail on a changed Metal2 and on a moved Activ fill tile, and the fill swap fail on a base without fill tiles, and ``tests/cases/blocked_nets/run.sh`` sees the blocked-net search stop on two bad DEF files. CI passed on a clean clone of ``b25a280`` in 9 min 28 s (11 of 11 steps).

What was not done
~~~~~~~~~~~~~~~~~

- The rail taps of attempt 3 are not in the release (antenna on ``rx_data_core[8]``), so the local part of each hot spot, in the Metal1 rails under the tap trees' ``buf_16`` cells, is as in release 1.1.
- 32 crossings of a new strap with a shape of its net have no TopVia2: the rings' crossings with the new TopMetal1 straps, for which the grid has no via of that size, and crossings within 2 um of another via.
- The own IR map and sign-off's check are both static. Neither models the pad cells' own resistance between bond pad and supply band.
- ``flow/front_end_fill.py``, a base stage, stops on a missing seal ring with ``raise SystemExit``, which KLayout ends with status 0. The ECO's and the picture's KLayout scripts were changed to exit with status 1 (``b25a280``); the base script was left as it is, because changing it would rerun the base's finishing stage.

