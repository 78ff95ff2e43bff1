Shapinsay-FGX floorplan and flow
================================

Shapinsay-FGX is a square die with a 61-pad ring around a square core, which holds the eight SRAM macros along its north and east edges and the standard cells in the channels between them and in the southwest. This guide gives the sizes and their derivation, the pad and macro plan, the power grid and the flow from synthesis to the sealed GDS, and tells you how to run and check it.

Running the flow
----------------

Every result is built from the committed files into ``build/shapinsay/``. A stage runs again only when the content of one of its inputs has changed, so you can run ``make`` after any edit.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ``synth/1_2_yosys.v``, flat netlist from ORFS with ``read_slang``
   * - ``make floorplan``
     - ``2_floorplan.odb``: core, pad ring, macros, rows, tie cells
   * - ``make scan``
     - ``2_scan.odb``: scan flops in place of every flop
   * - ``make pdn``
     - ``2_pdn.odb``: power grid
   * - ``make place``
     - ``3_place.odb``, ``3_place.def`` and ``reports/3_place_timing.rpt``
   * - ``make image``
     - ``3_place.png``
   * - ``make ci-place``
     - all of the above and ``scripts/check_floorplan.tcl``
   * - ``make early``
     - early sign-off of ``3_place.odb`` into ``build/signoff/early``
   * - ``make cts``
     - ``4_cts.odb``: core clock trunk and trees, hold repair in the functional, shift and BIST modes
   * - ``make grt``
     - ``5_1_grt.odb``: global route, repair, antenna diodes and fill cells
   * - ``make drt``
     - ``5_2_route.odb``: detailed route on 8 threads, with antenna rounds
   * - ``make eco``
     - ``5_3_eco.odb``: resizing on the extracted wires of the routed database
   * - ``make finish``
     - ``final/``: database, DEF, netlist, parasitics and the sealed, filled GDS
   * - ``make own-checks``
     - the project's own checks on the final views (below)
   * - ``make signoff``
     - everything above, the sign-off command into ``build/signoff/shapinsay`` and the own checks
   * - ``make views``
     - ``views/``: the hand-off views of the final layout, each read back by the tool that takes it
   * - ``make formal``
     - the line FIFO proof by k-induction

The thread count is ``NUM_CORES`` (4 unless you set it), except in detailed routing, whose result depends on its thread count and which always runs on 8. The settings of every stage are in ``flow/config.mk``.

The placement stage fails when ``check_setup`` finds an unconstrained endpoint (``rst_n`` and the forwarded clock port ``tx_clk`` aside), when a constraint names an object that does not exist, when ``check_placement`` finds a violation, or when a supply pin is left off the grid. ``scripts/check_floorplan.tcl`` then holds the placed design to the floorplan and scan plan below. It holds the pad counts per side (18, 18, 9 and 16), the groups and their turned pads, the spread of the supplies, the macro places and channel widths within 5 um, and the starting utilization. Its test case (``tests/cases/check_floorplan/run.sh``) turns ``u_abuf0`` half a turn in a copy of the placed DEF and expects exactly the two findings in ``rotated_macro.expected``.

Core and die
------------

The core is sized from the synthesized netlist after the ABC buffers are removed. Flip-flops are counted at 49 um² each, their size before scan replacement, and the macros at their LEF outlines. ``initialize_floorplan`` puts the core's corner on whole sites across and whole rows up from the die's origin, and makes the core a whole number of rows high. A square core therefore steps by 30.24 um, which is both 63 sites (0.48 um) and 8 rows (3.78 um), and each step moves the utilization by about 2.4 points near 53%. The side is rounded to the nearest step, and the own check ``make check-utilization`` holds the result to the band of 52% to 54%.

The die is held at its outline of 2087 um, whose pad rows of 1447 um carry the 18 pads of the north and east sides with the fillers that the supply pads need. The core is centred in it. The gap from the core to the pads must hold the core ring (5 um offset, two 10 um lines 5 um apart, so 30 um) and 10 um beyond it for the joins from the pad straps to the ring, so at least 40 um. The floorplan stage fails when the gap is smaller, and reports the gap on every side.

The context stage and the per-lane select registers added registers after the RTL freeze. The core was kept at 1300.32 um, because the next step (1330.56 um) would put the utilization under the band, and the cell area was recovered instead. The memory BIST now compares the datapath's own read registers at the macro pins rather than copies of its own, which removed 352 flip-flops (17,248 um²).

The figures below are those of release 1.1 (*Release 1.1*).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (without ABC buffers and ties)
     - 13,782
   * - flip-flops
     - 3,493
   * - cell area, flops at 49 um²
     - 262,307 um²
   * - macro area
     - 633,854 um²
   * - core side
     - 1300.32 um (53.00%)
   * - die side
     - 2087 um
   * - gap from core to pads
     - 73.12 um (west, south) and 73.56 um (east, north)
   * - pad row (die side less two corners and two offsets)
     - 1447 um

Pad ring
--------

A pad is 80 um wide, so a pad row of 1447 um holds 18 pads with 7 um to spare. The kit's ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd`` carry contacts 0.085 um and TopVia2 0.5 um from their edges, so they break Cnt.b (0.18 um) and TV2.b (1.06 um) against an abutting pad. A 1 um filler (``sg13g2_Filler200``) therefore stands between every supply pad and any pad beside it in a packed row, and nowhere else, which leaves the north and east rows 1 um to spare. Corner cells and the kit's fillers close the ring, and the chip's pins lie on the bond pads. Sign-off reads no cut inside a pad, so ``make check-ring-drc`` runs the kit's decks on the ring (see `Own checks`_).

The receive group (``rx_clk``, ``rx_frame``, ``rx_data[15:0]`` and one each of VDD, VSS, IOVDD and IOVSS) and the transmit group are 22 pads each, so neither fits on one side. The floorplan keeps as many of a group on its own side as the row holds and turns the rest round the corner: four receive pads onto the south side at the southeast corner, and four transmit pads onto the west side at the northwest corner. The full sides are packed and centred on the row. On the south and west sides the turned pads are packed against their corner, and the side's own pads are spread evenly over the rest.

.. list-table::
   :header-rows: 1

   * - side
     - pads, in order
     - count
   * - north (west to east)
     - ``tx_data[11:9]``, VDD, IOVSS, ``tx_clk``, ``tx_frame``, IOVDD, VSS, ``tx_data[8:0]``
     - 18
   * - east (south to north)
     - ``rx_data[7:4]``, VSS, IOVDD, ``rx_clk``, ``rx_frame``, IOVSS, VDD, ``rx_data[15:8]``
     - 18
   * - south (west to east)
     - ``core_clk``, VSS, VDD, VSS, VDD, ``rx_data[3:0]``
     - 9
   * - west (south to north)
     - ``bist_mode``, ``scan_en``, ``scan_mode``, ``rst_n``, VSS, VDD, IOVSS, IOVDD, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sck``, ``tx_data[15:12]``
     - 16

Every side has a VDD and a VSS pad, and the third IOVDD and IOVSS pair stands on the west, beside the SPI and the turned transmit pads. ``core_clk`` is the south side's pad next to the southwest corner. The floorplan stops with an error when a side's pads do not fit its row.

Macros
------

The floorplan finds each macro by its instance and master names and places it fixed. The signal pins of both macro types lie on the bottom edge on Metal2, so each pair is mirrored or turned to face its pins across a shared logic channel. Every macro has a 20 um halo, in which the rows are cut, so two macros are never closer than 40 um.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - place
   * - ``u_abuf0``
     - 2P 256x32 (702.83 x 136.97 um)
     - R0
     - northeast corner, flush with the north and east edges
   * - ``u_abuf1``
     - 2P 256x32
     - MX
     - east edge, across the 160 um buffer channel below ``u_abuf0``
   * - ``u_rx_ctx1``
     - 2P 256x32
     - MX
     - southeast corner, flush with the south and east edges
   * - ``u_rx_ctx0``
     - 2P 256x32
     - R0
     - east edge, across the 180 um receive channel above ``u_rx_ctx1``
   * - ``u_rx_cal``
     - 1P 256x16 (236.8 x 118.78 um)
     - R90
     - 60 um west of the receive channel, centred on it, pins facing east
   * - ``u_tx_ctx0``
     - 2P 256x32
     - R90
     - north edge, 40 um from the west edge, pins facing east
   * - ``u_tx_ctx1``
     - 2P 256x32
     - R270
     - north edge, across the 200 um transmit channel east of ``u_tx_ctx0``, pins facing west
   * - ``u_tx_cal``
     - 1P 256x16
     - MX
     - 60 um below the transmit channel, centred on it, pins facing north

The receive pair stands in the southeast corner rather than just below the buffers, because the receive calendar at its channel's west end would otherwise meet the transmit calendar. The open area between the receive and buffer pairs (about 410 by 700 um) and the southwest of the core take the rest of the logic: the register file, BIST, both line ports, the SPI target and the hunter.

Channel widths
~~~~~~~~~~~~~~

Each channel is sized for the logic that drives or reads the two macro edges that face it. That logic was found in the synthesized netlist by tracing each register's input cone back to other registers, pads or macro outputs, and giving every cell to the unit of the first register that reaches it. A channel's width is then the grown logic area divided by the channel length (the macros' long side, 702.83 um) and by the placement density of 0.60, plus two halos, rounded up to 10 um. The logic grows in three steps: scan replacement adds 15 um² a flop (49 to 64 um²), the clock tree and timing repair add 20%, and hold repair puts two delay cells (``sg13g2_dlygate4sd3_1``, 16.3 um²) on each timed macro input. Every address, data and enable input of both ports and of their BIST twins is counted (172 a macro), which is an upper bound.

.. list-table::
   :header-rows: 1

   * - channel
     - logic
     - cells, flops
     - area
     - grown area
     - width
   * - transmit (``u_tx_ctx0``, ``u_tx_ctx1``)
     - ``u_mapper.u_ctx``
     - 2,419, 418
     - 37,545 um²
     - 63,813 um²
     - 151.3 + 40, so 200 um
   * - receive (``u_rx_ctx0``, ``u_rx_ctx1``)
     - ``u_rx_voter.u_ctx``
     - 1,575, 421
     - 30,674 um²
     - 55,622 um²
     - 131.9 + 40, so 180 um
   * - buffer (``u_abuf0``, ``u_abuf1``)
     - ``u_rx_voter`` and ``u_mapper`` outside their voters
     - 925, 394
     - 23,797 um²
     - 46,883 um²
     - 111.2 + 40, so 160 um

Two strips hold no macro pins. The west strip between the core edge and the back of ``u_tx_ctx0`` carries the nets of the turned transmit pads and of the north pads above the transmit pair, and it is given the minimum channel of 40 um. The gap between ``u_tx_ctx1`` and ``u_abuf0`` takes what the north row leaves.

.. list-table::
   :header-rows: 1

   * - row or column
     - length
   * - north row: 40 + 2 x 136.97 + 200 + 40 (at least) + 702.83
     - 1256.77 um, leaving a gap of 83.55 um before ``u_abuf0``
   * - east column: 4 x 136.97 + 180 + 40 (at least) + 160
     - 927.88 um
   * - calendar column: receive pair and half its channel, half the receive calendar, two halos, the transmit calendar, 60 um, the transmit pair
     - 1266.98 um

These figures are the floorplan's own, written to ``reports/floorplan_cells.txt``. The channel widths are set in ``flow/config.mk``. The floorplan stops with an error when any row of macros, channels and halos (the east column, the north row, the calendar column, and each context pair with its calendar) is longer than the core side, when a channel is under 40 um, or when two macros are closer than two halos.

Power grid
----------

A ring of 10 um TopMetal1 and TopMetal2 lines, 5 um apart, surrounds the core 5 um outside it and joins the five VDD and five VSS pads. The ring's north and south sides lie on TopMetal2, as do the straps that the grid generator draws from every pad's supply rails, so on those sides it stops each strap short of the outer ring. The power grid stage then lengthens each VDD strap on TopMetal2 onto the VDD ring, bridges each VSS strap on TopMetal1 under the VDD ring with a TopVia2 onto the VSS ring, and gives every VDD pad a strap of its own. The pad ring check holds that each of the ten core supply pads is joined to its ring through the grid's own shapes. Rows in the channels between macros end at a halo, where the next TopMetal1 strap of the regular pitch often falls inside the halo, so such a row would be fed from one end only. Wherever a rail ends with no tap of its net within 25 um, a short 4 um TopMetal1 strap of that net is placed 10 to 16 um inside the end, across every rail of the run, with the core straps' via stacks down to Metal1 and a TopVia2 where a TopMetal2 strap of the net crosses it. Metal1 rails run along the rows. TopMetal1 straps run north and TopMetal2 straps east, each 4 um wide, one VDD and one VSS strap every 100 um. Beside each of them, 25 um away, the grid stage draws a second 4 um strap of the same net (``flow/pdn_straps.tcl``), so each rail has a strap every 50 um on both top metals. A second strap is cut short wherever it would come within the layer's spacing of a shape that it does not overlap, its own net's included, and 5 um from lines over 5 um wide. A TopVia2 joins it to each top-metal shape of its net that it crosses, only where the grid already has a via of exactly that crossing's size and no via lies within 2 um, because a via beside or on top of another breaks TV2.a and TV2.b at the rings and the pad straps. A second strap that no via ties to the grid is taken out again. The stage reports 62 straps and 1,048 TopVia2, and 32 crossings without a via. The flat macros' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, upright on Metal4) are crossed by 2 um Metal5 straps every 20 um, which the core's TopMetal1 straps join. Over the upright macros, whose Metal4 pins now run east, 4 um TopMetal1 straps every 40 um join the pins by stacked vias.

Rule TM2.bR requires 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um. The ring keeps exactly 5 um, and the straps stay at 4 um wide.

The straps are sized for the static drop at about 76 mW, which is 63 mA from 1.2 V. The limit is 1.6% of 1.2 V, or 19.2 mV a rail, and each rail is fed only from its five pads. The estimate for the 1300 um core is as follows.

.. list-table::
   :header-rows: 1

   * - part
     - model
     - drop
   * - straps
     - uniform load on a square sheet fed at its edge, 0.0737 x I x R, with R = 0.021 ohm x 100 / 4 = 0.53 ohm a square (TopMetal1, the weaker layer)
     - 2.5 mV
   * - ring
     - 1700 um between two pads of a rail (``vdd_0`` to ``vdd_1`` and ``vss_0`` to ``vss_1``, round the northeast corner), fed from both ends and loaded along it, I x r x L / 8 with 21 mA and 0.86 mohm/um for both layers in parallel
     - 3.8 mV
   * - rails, vias, macro straps
     - Metal1 between straps, via stacks and Metal5 over the macros
     - under 0.5 mV
   * - total
     -
     - about 6.8 mV (0.57%)

That leaves a margin of about three to the limit for current that gathers in the channels and macros, before the second straps, which halve the strap pitch. The estimate must be confirmed by sign-off's own IR analysis on the routed layout, which feeds each rail at the five pads that the package bonds (``[power] sources`` in ``signoff/shapinsay.common.toml``, printed by ``scripts/power_sources.tcl``). Without them the drop check would feed each rail at its one chip-pin shape on a pad, because the flow keeps one shape a chip pin for the router.

Scan
----

Every flip-flop is replaced by its scan twin before the grid is built, because ``scan_replace`` crashes on IHP once the grid exists. Each scan enable is tied to the ``scan_en`` pad, and each scan input to its own flop's output, so that no pin floats until the chains are stitched.

The chains are stitched right after global placement (``flow/scan_stitch.tcl``), before any repair, so that the resizer buffers the chain nets. The chain numbers are fixed by clock domain: 0 to 10 on ``core_clk``, 11 and 12 on the BIST clock, 13 on ``spi_sck`` and 14 and 15 on the line clock. A domain's registers are cut into as many equal vertical slabs as it has chains, and each slab is walked in 20 um bands, west to east and back. A synchronizer's first stage is always followed by its own second stage, so no chain ends on one. Chain k starts at ``rx_data[k]`` and ends at the scan input of the ``tx_data[k]`` output multiplexer, each through an AND gate with ``scan_mode``. The functional and BIST modes hold ``scan_mode`` low, so these gates keep every scan port path out of their timing, which would otherwise cross from ``line_clk`` into ``core_clk`` with the receive budget of 4.5 ns against a 5 ns bound.

Shift mode (``flow/shapinsay_shift.sdc``) times each scan pin against its chain's clock with the 10 ns budgets of the specification, and the three clocks as one tester clock of 40 ns. The clock tree stage repairs setup and hold in shift and BIST mode, each in a session of its own, after the functional repair. In shift mode ``rst_n`` reaches every register through the reset bypass, so its buffer tree must meet the 5 ns bound on asynchronous inputs there.

``scripts/check_floorplan.tcl`` traces each chain from its ``rx_data`` pad to its ``tx_data`` pad and checks that it stays in one clock domain, does not end on a first stage, and that every scan register but the SPI select flag is in exactly one chain. Its test case also cuts one register out of its chain in a copy of the DEF and expects both chain checks to fail.

Clock tree, routing and finishing
---------------------------------

Before global placement, each macro gets its own buffers on the BIST control nets, one for each run of up to eight neighbouring pins (the kit's fanout limit), and every macro read register is moved beside its read pin. These cells are held in place while global placement runs, because its timing-driven passes keep the buffers that they add, and they are legalized with the rest afterwards. After scan stitching, each scan output multiplexer, its scan gate and any buffer ahead of the pad are moved to the core edge at their ``tx_data`` pad, because in shift mode the gate drives the pad's net, which the functional repairs see as a constant. After the design repair, every macro input pin whose net's driver lies more than 100 um away gets a buffer beside it, up to eight pins a buffer, and every tie cell that holds a macro pin is moved beside that pin, because global placement leaves ties hundreds of microns away and their nets then crowd the macros' pin faces.

Every repair stage holds data transitions to 0.75 ns, about a tenth of the core period, through the flow's own constraints (``flow/shapinsay_repair.sdc``), well under the Liberty's 2.5 ns. Without that bound one ``nand4_1`` drove a word-wide select at 2.24 ns and the datapath reset reached its registers at 1.37 ns. The functional and BIST sign-off modes hold the core clock's data to the same bound (``set_max_transition -data_path`` in ``flow/shapinsay_common.sdc``), because no data path of that clock reaches a board-facing pad pin. The line, SPI and forwarded clocks and the shift mode keep the Liberty limits, because their data reaches the output pads, whose pins face the board's 10 pF and cannot meet the bound. The design repair reads only a design-wide limit, so the routed repair also reads the repair constraints. The nets from the pads to the chip's pins are kept out of every repair.

The clock tree stage builds the core clock's trunk from the pad to a hub and from the hub to eight taps, each branch with the same number of ``sg13g2_buf_16`` stages about 300 um apart. The BIST clock gate sits beside the hub and takes the hub buffer's input, so that the hub drives exactly the eight branches and needs no split stage. The gate drives one buffer beside it, and that buffer a trunk of its own to four taps among its registers and the macros' BIST clock pins, so that the gated branches count as many stages as the main ones.

The trees below the taps are sized for power, because the clock network drew 22.9 mW of the core's 71.3 mW in release 1.2, 22.4 mW of it in ``sg13g2_buf_16`` cells. The tree builder takes ``sg13g2_buf_2`` for the leaves, which drive a cluster of at most eight registers within 60 um, ``sg13g2_buf_4`` for the levels and ``sg13g2_buf_8`` at each tap's root, and adds no dummy loads. A buffer whose loads see more than 0.16 ns of slew at the slow corner then takes the next size up (about 0.11 ns at the typical corner, against the clock slew limit of 0.15 ns there). That is most often a leaf with a macro clock pin far from it, or a level buffer on a long wire. The line clock's tree is sized up to ``sg13g2_buf_8`` throughout, because the receive inputs are timed against it at their registers with no hold margin to spare at the fast corner, and with the small buffers it arrived 0.2 ns later there. Hold repair then stopped on the receive pads' kept nets (RSZ-3009). The tree builder cannot run a second time in one session (CTS-0065), so the built tree's buffers are swapped.

Once the trees are sized, the taps are balanced against each other. The trees differ in depth with their sink counts (240 to 525 registers a tap), and the gate adds its own delay, so one ``sg13g2_buf_4`` a round goes in at every tap whose latest sink, the macros' BIST clock pins included, arrives a stage (0.12 ns) or more before the latest of all at the slow corner. A tap nearer than that is left alone, because its buffer would overshoot and start a chase. The macros' clock pins are hung on the nearest leaf with room, and every register or macro clock pin more than 120 um from its net's driver gets a buffer of its own among its neighbours, which keeps long leaf nets from breaking the clock slew limit. Any clock net with more than 8 loads is split into groups of 8, and each transmit output is delayed by one ``sg13g2_dlygate4sd3_1``. The stage then repairs setup and hold in the functional mode and, in sessions of their own, in the shift and BIST modes. The hold cells of the test modes are marked ``dont_touch``, because a later functional repair had resized a shift-mode delay cell on a scan input into a buffer and lost 0.33 ns of shift hold. Far clock sinks are grouped until every sink lies within 120 um of its group's buffer.

The tree stage sizes and balances on placement estimates, which cannot see a net that global routing takes round a macro. The clock may use only Metal4 and Metal5, and the macros block Metal1 to Metal4, so a clock net can cross a macro only east or west on Metal5. A leaf or level net whose far sinks lie north or south across a macro is routed round the macro's end. On release 2.0 four such nets came out at two to three times their estimated length (a ``sg13g2_buf_4`` net from 384 to 1,058 um), their sinks' input slew reached 388 ps at slow, and the BIST registers behind one of them arrived 0.29 ns after the estimate, which set the skew at 0.684 ns. A session of its own (``flow/grt_clock.tcl``) therefore routes the design globally after the tree stage and works on the tree with those routes' parasitics and the fitted wire models. It sizes up, a step a round, every clock buffer whose register or macro clock pins see more than 0.17 ns of slew at slow, or whose buffer loads see more than 0.25 ns. A buffer whose sinks still arrive more than 0.05 ns after the 99th percentile of all core clock sinks is then fed from the stage above its driver through a buffer of its own, so that the stages it skips pay for the detour. Last, every leaf buffer whose sinks all arrive more than 0.40 ns before the 99th percentile takes a ``sg13g2_buf_2`` ahead of it, a stage a round, because the tree stage balances only each tap's latest sink and the spread inside a tap remains. Placement and the global routes are updated incrementally after every round. Global routing then routes the sized tree from scratch, and its repairs see the new arrivals. Sizing on the routes was preferred to clock layers or route guides, because no layer choice shortens a route round a macro, and to moving the taps, because the far sinks are the macros' own clock pins, which cannot move.

You can judge a change to the tree at global routing. ``scripts/check_clock_tree.sh`` and ``make clock-network`` estimate a globally routed database from its stored routes, the clock check with the fitted wire models of its corner, and ``make clock-diagnosis`` compares any later database's tree with the tree stage's estimate net by net (``scripts/clock_diagnosis.tcl``).

``make clock-network`` (``scripts/clock_network.tcl``) reports the clock network of any stage's database by tree and level at the typical corner: buffers by size, sinks a buffer, pin and wire capacitance and power, with the workload's activity when you give sign-off's activity file. ``scripts/clock_power_plan.py`` gives the planned tree's power from the Liberty before a run.

Placement, the tree and global routing repair setup with 0.15 ns of margin. On release 1.0's worst path the routed repair's estimate read +0.093 ns and the extraction -0.030 ns, a gap of 0.123 ns, and most of it came from the long, heavily loaded select net that the slew bound now splits. Global routing repairs with 10% of each slew and capacitance limit in hand and 0.1 ns of hold margin, because extraction has read about 0.1 ns less hold at the macro data inputs than global routing. The design repair runs twice there, since its fanout repair can leave a new buffer of its own over the slew limit (a ``buf_1`` in the reset tree at 1.5 ns on the first layout of this flow). ``scripts/estimate_gap.tcl`` writes the slew of every macro input pin at global routing or after extraction. On that layout the extracted slew was 0.90 to 0.99 times the estimate in the median of each pin class, but up to 1.6 to 3.2 times on single pins whose driver lay hundreds of microns away, which is why those pins now get buffers at placement rather than a larger margin. Legalizing the antenna diodes moves cells and reroutes their nets, so the repair runs once more after the diodes, and the diodes of what it adds follow. Detailed routing runs up to four antenna rounds.

The repair stage on the routed database (``flow/eco_extract.tcl``, ``flow/eco.tcl``) extracts in a session of its own and reads the parasitics as sign-off does. It resizes cells and swaps pins on every path within 0.45 ns of a setup miss, because the release aims at 0.30 ns at slow and the resized cells' nets are routed again (0.35 ns of margin read +0.367 ns estimated and +0.294 ns extracted on release 2.1's candidate), and adds hold buffers only where hold fails. It legalizes the changed cells with their neighbours within 15 um, reroutes their nets and the nets of the cells beside them in the row, repairs antennas, and keeps its input database unchanged if the extracted setup or hold came out negative. A repair that costs setup but leaves both slacks non-negative is taken, because only this repair mends the core clock's sign-off slew bound on the routed wires. Buffers added at this point for setup took detours through the routed channels and made setup worse, so the stage adds buffers only where the design repair finds a slew or capacitance miss, and resizes for setup. The functional repair runs once. It first sizes up, to the next drive strength of its cell, the driver of every pin that the sign-off constraints alone find over a slew limit off the pads of the routed database (``flow/slew_misses.tcl`` lists them in a session without the repair bound), because the design repair leaves a few such nets of weak drivers. A driver whose cell has no larger size gets a ``sg13g2_buf_8`` beside it that takes all its loads. The kit's Liberty counts every antenna diode pin as a fanout load against the limit of 8, while sign-off leaves diodes out of the count, so a net over the limit only through its diodes is kept from the design repair if it meets slew and capacitance with the repair's 5% margin. Release 2.0 needed three functional passes, because the design repair split three such nets with ``sg13g2_buf_1`` fanout buffers, sized without wires, and one of their routed nets reached 1.55 ns of slew. A last pass then reads the functional result with the shift-mode constraints and its own extraction, and gives every shift-mode endpoint within 0.05 ns of a hold miss a ``sg13g2_dlygate4sd3_1`` ahead of its pin. ``repair_timing`` stops there on the receive pads' nets (RSZ-3009), where the scan chains start.

Timing correlation
~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed wires once with the kit's rules and scales capacitance to 1.12 times at the slow corner and 0.88 times at the fast one. The routed repair, the finishing stage and the clock check read the extraction in exactly that way (``extract_corners`` in ``flow/load.tcl``). Placement and global routing take per-layer wire resistance and capacitance for each corner from ``flow/wire_rc.tcl``, which ``scripts/fit_wire_rc.tcl`` fits by least squares to the extracted nets of a routed layout. On the third pass's layout, global routing then read the worst path at -0.746 ns against sign-off's -0.797 ns, where the kit's wire models had read -0.160 ns. Placement stays optimistic on nets that detour round the macros (281 of the 3,977 signal nets over 100 um were routed at more than twice their Steiner length), so timing at placement is a guide only and the repair at global routing is the first one that aims at sign-off's figure.

The finishing stage streams the GDS, adds the kit's seal ring and metal fill (without its Activ and GatPoly step), and then fills in tiles of its own (``flow/front_end_fill.py``): Activ squares with 3 um GatPoly bars clear of every cell, Metal1 rectangles of at most 4.8 um between the rails of the fill cells, and 1 um Metal2 squares wherever Metal2 leaves room over the logic. The kit's density rules are then run on the result.

Release 1.2
-----------

Release 1.2 was release 1.1's layout with the second top-metal straps added by a metal-only ECO, which had its own stage and sign-off configuration. The grid stage now draws the same straps, shape for shape, so the flow has no ECO stage. To rebuild release 1.2, check out its commit (``b25a280``) and run ``make -j2 signoff NUM_CORES=8``, which builds the base, applies the ECO and signs off both. Release 1.1 is rebuilt from the same commit by ``make signoff-base NUM_CORES=8``.

Own checks
----------

Sign-off itself is the ``signoff`` command. These scripts cover the targets that it does not measure, and each has a test case under ``tests/cases`` that gives it a bad input and expects it to fail.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - holds
   * - ``make check-utilization``
     - ``scripts/check_utilization.tcl``
     - square core, starting utilization within 52% to 54% of the core area
   * - ``make check-pad-ring``
     - ``scripts/check_pad_ring.tcl``
     - 61 pads, each on its planned side, a VDD and a VSS pad on every side, ``core_clk`` nearest the southwest corner, each core supply pad joined to its core ring
   * - ``make check-ring-drc``
     - ``scripts/check_ring_drc.py``
     - the kit's main and extra decks (``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc``, density aside) find nothing in the pad ring, cut from the final GDS with the pad cells whole and 10 um of the core side beyond them; markers wholly more than 5 um inside the ring are left to sign-off, and markers that the decks also give on a kit cell alone, with its own bond pad, at the same place, are listed as misses
   * - ``make check-tm2-br``
     - ``scripts/check_tm2_br.py``
     - TopMetal2 lines over 5 um wide keep 5 um from TopMetal2 beside them for over 50 um, in the final GDS
   * - ``make check-clock-tree``
     - ``scripts/check_clock_tree.sh``
     - core clock insertion from the pad at most 3.5 ns and skew at most 0.7 ns over every register and macro clock pin, at the slow and the fast corner, one corner a session, on extraction scaled as sign-off scales it, and at most the release's goals (``CLOCK_TREE_GOALS``, which ``make signoff`` sets to 0.56 ns of skew and 3.15 ns of insertion at slow and 0.35 ns of skew at fast)
   * - ``make check-signal-layers``
     - ``scripts/check_signal_layers.py``
     - every routed segment of a signal net in the final DEF lies on Metal1 to Metal5
   * - ``make scan-shift``
     - ``scripts/scan_shift.sh``
     - every chain of the final netlist shifts a random pattern, all ones and all zeros through exactly its length
   * - ``make four-state``
     - ``scripts/four_state.sh``
     - no chip output is unknown after ``rst_n`` in an Icarus run of the final netlist
   * - ``make ir-map``
     - ``scripts/ir_map.sh``
     - static drop at 1.25 times the power-virus power at most 2% per rail, and at most a goal per rail (``IR_MAP_GOALS``, which ``make signoff`` sets to the release's 4.28 mV on VDD and 5.83 mV on VSS), with each hot spot, the current drawn near it and its grid path
   * - ``make virus-report``
     - ``scripts/virus_report.sh``
     - the workload toggles every driven macro port group and every unit, annotates at least 95% of the pins and runs at most 50,000 core cycles, with power per unit at the typical corner
   * - ``make bist-gatesim``
     - ``scripts/bist_gatesim.sh``
     - the memory BIST passes on the final netlist at zero delay and with SDF at slow and fast, and a stuck data bit planted in one macro fails it and names that macro
   * - ``make formal``
     - ``tests/formal/line_fifo.sby``
     - the line FIFO's five safety properties with independent resets, by k-induction with invariants that are proven in the same run
   * - ``make views``
     - ``scripts/views_readback.sh``
     - every hand-off view is read back and agrees with the others in pins, size and corners

The SDC sets no ``set_max_transition -clock_path``, so clock slew is held by Liberty's limits in the sign-off command's electrical check and has no script of its own.
