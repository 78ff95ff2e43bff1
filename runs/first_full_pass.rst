First full pass to a sealed GDS
===============================

This pass took the stitched placement through the clock tree, routing and finishing to a sealed, filled GDS, and ran the whole sign-off on it (``signoff run signoff/shapinsay.toml --record``, every group, all three modes at the slow and fast corners). The flow scripts were those of commit ``38e147b`` with the clock-tree BIST change of ``df87f17``. The RTL is unchanged since ``0d53adf``.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitched 3,603 of the 3,604 scan flops into 16 chains right after global placement: 11 core chains of 243 to 249 flops, two BIST chains of 232 and 233, one SPI chain of 89 and two line chains of 183 and 171. The SPI select flag stays out, since ``spi_cs_n`` sets it without a clock. The floorplan check traced every chain from its ``rx_data`` pad to its ``tx_data`` pad, and the scan shift run on the final netlist passed (1,093 shift cycles, every flop checked in every cycle).

Clock tree
----------

The first tree after stitching read -3.4 ns of hold at global route on the macros' BIST data pins, which sat on a 1.2 ns wire from a far leaf of the BIST registers' tree. The BIST clock pins now stay on the gated clock for the tree builder. The shift mode then showed the reset bound missed by 2.1 ns, because in scan mode ``rst_n`` reaches all 3,600 registers through the reset bypass over strings of ``sg13g2_buf_1``. Setup and hold are now repaired in the shift and BIST modes too, each in a session of its own (``flow/mode_repair.tcl``).

.. code-block:: text

   after the tree slow: setup wns 0.259 ns, tns 0.000 ns, hold wns -1.734 ns, tns -94.157 ns
   after repair slow: setup wns 0.256 ns, tns 0.000 ns, hold wns 0.038 ns, tns 0.000 ns
   hold cells added: 373
   shift after repair slow: setup wns -0.010 ns, hold wns 0.058 ns
   bist after repair fast: setup wns 3.700 ns, hold wns 0.031 ns

Routing
-------

Global routing had no overflow but took 307 s and needed extra iterations, and its wires were 3.25 m against 1.66 m of placed wirelength. The worst path read -5.0 ns, a macro output with 0.84 pF of wire. The guide of ``u_core.u_tx_ctx1.a_dout[8]`` left the pin on the channel side, went down the west edge of the core, east along the south and back up, about 5 mm for 320 um of spread. Repair at global route took 40 minutes and left -3.34 ns. Detailed routing on 8 threads finished clean in 18 minutes: 0 violations and no net over the antenna ratio after one antenna round (552 diodes).

The cause of the detours showed only in the second pass: 1,251 tie cells that hold macro pins (``A_BM``, ``B_BM``, ``*_BIST_BM`` and the like) were placed up to 670 um from their pins, and their nets crowded the pin faces of the macros. In this pass the same nets also broke the slew limit (4.2 ns on ``u_tx_ctx0/A_BIST_BM[16]``).

Sign-off
--------

Extraction in the finishing stage read -2.038 ns of setup at slow and -0.089 ns of hold at fast. The sign-off command gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, size, placement, structure, antenna, equiv, parasitics, corners, exceptions, sdc, bench, macros, lvs, coverage, rtl, power, gatesim, goals
     - pass
     -
   * - grid
     - 34 supply pins on no net
     - the 17 transmit delay cells, which ``global_connect`` skipped because they are ``dont_touch``
   * - ir
     - error
     - the same 17 cells, whose current cannot be counted
   * - crossings
     - 8 unlisted crossings in ``func`` and ``bist``, three entries that match nothing
     - the top pointer bit, which synthesis keeps once for the binary and Gray counts, and the synchronized datapath and line resets reaching the far side of each FIFO
   * - electrical
     - 448 pins over the slew limit, 59 over the capacitance limit, one over the fanout limit (slow, ``func``)
     - tie nets, long nets after the detours, and the SPI clock root with 16 loads
   * - slack
     - setup -2.349 ns (332 endpoints) in ``func`` and ``bist``, hold -0.109 ns (18 endpoints) at the macro data inputs, shift-mode recovery -0.647 ns (333 endpoints)
     - detours, global-route hold estimates 0.11 ns above extraction, and the reset bound in scan mode
   * - routing
     - 45 nets above Metal5
     - the chip pins' own shapes on the bond pads (TopMetal2), see ``signoff/pending``
   * - drc
     - GFil.g 13.3% (15% at least), M2Fil.h 24.5% in three windows (25%), M1Fil.a1 15, M1Fil.a2 4,624, M1Fil.b 4
     - the project's own fill: GatPoly bars too narrow, the kit's Metal2 fill too thin over the logic, Metal1 strips longer than 5 um and cut into slivers
   * - mutants
     - 25 of 30 (open)
     - as before

The own checks on the same layout: utilization 53.42%, pad ring as planned, TM2.bR clean, clock insertion 2.329 ns and skew 0.609 ns at slow (1.007 and 0.265 ns at fast), scan shift and four-state runs passed, and the IR map read 9.17 mV (0.76%) on VDD and 9.15 mV on VSS at 1.25 times the workload's 68.0 mW of core power.

.. image:: ir_map_first_pass.png

The hot spots lie along the transmit contexts and the buffers, under clock-tree buffers of the trunk's taps (``clkbuf_3_7__f_clk_trunk_16_net`` at the worst). They stay under half the limit, so nothing was changed for them.

Fixes for the next pass
-----------------------

Each miss above became a change in the stage that causes it, rather than an ECO on this database. An ECO script (incremental global route on the routed database, then ``detailed_route``) was tried first. It stopped with DRT-1010 on short off-grid patches at macro and pad pins, and once those nets were rerouted too the router reported 320,455 violations after its first pass, nearly all shorts, so the script was dropped and the stage-level fixes were made instead:

* ties are moved beside their macro pins before legalization (``flow/place.tcl``),
* the transmit delay cells are tied to the supplies before they are marked ``dont_touch``, and clock nets over 8 loads are split (``flow/cts.tcl``),
* hold keeps 0.1 ns of margin at global route, and the shift-mode reset bound 0.8 ns after the tree,
* GatPoly fill bars are 3 um, small Metal2 squares fill the gaps over the logic, and Metal1 strips are cut into rectangles of at most 4.8 um (``flow/front_end_fill.py``).
