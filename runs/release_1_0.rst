Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built from a clean checkout of commit ``45c9692`` in a build folder of its own, with the context register stage in the RTL, the rail taps in the grid, the gated clock trunk, the wire models fitted to extraction, the second repair at global routing and the routed resize stage. The chip is **not signed off**: setup misses by 0.030 ns at two endpoints, a few pins break the slew and capacitance limits, and the starting utilization is 54.17% against 52% to 54%.

How the run went
----------------

``make signoff`` ran the flow from synthesis to the sealed GDS and then ``signoff run`` (156 minutes in all until it was stopped, two other runs beside it). Before its sign-off step began, the checkout was moved to commit ``6c4e8a3``, which changes only the pending list and the text of three documents, so that the pending list named the rows that the layout was known to leave (clock slew had come out at 84 ps, so its row went). No flow input differs between the two commits.

The own checks ran through ``make`` until the IR map. A ``make pad-table`` started from another checkout on the same build folder then rewrote the stage stamps with that checkout's paths, so the next own checks' ``make`` calls began to rebuild the stages. They were stopped before detailed routing finished, and ``final/`` was never touched (its files date from the finishing stage). The rebuild reproduced the original run's figures through global routing to the last digit (the balance rounds, -4.393 ns before repair, +0.101 ns after the second repair, 162 diodes). The virus report, the memory BIST run and the hand-off views were then run by their own scripts on ``final/``, not through ``make``.

Sign-off verdict
----------------

::

   SIGNOFF FAIL shapinsay (not signed off): 27 passed; failed: record; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels

The record check failed because ``runs/signoff.csv`` still held the third pass's figures (setup -0.797 ns, power 70.7 mW and so on). ``signoff run -D results=... --only bench,size,slack,exceptions,routing,power,placement,constrained --record`` on the same layout then wrote this run's figures into it. Every other check passed: lock, design, size, structure, placement, antenna, crossings, grid, equiv, parasitics, corners, bench (17 of 17), coverage (99.35% lines, 98.69% branches), rtl, gatesim (24 of 24), power, ir, mutants (27 of 30 and 18 of 20), drc (with density), lvs, macros, clocks (27 of 27), sdc, constrained, exceptions, goals (die 4,355,569 um2 against 4,360,000) and faults.

.. list-table:: Open rows, each in the pending list
   :header-rows: 1

   * - row
     - figure
     - cause
   * - setup at slow, ``func`` and ``bist``
     - -0.0295 ns, 2 of 8,277 endpoints, 0.042 ns in all
     - ``u_mapper.u_ctx.alarm_subslot`` through a ``nand4_1`` driving 126 fF into the new S4 select of ``s5_data``
   * - electrical
     - 11 pins over slew at slow (1.339 ns against 0.595 ns), 5 over capacitance (348.8 fF against 300 fF), 2 over slew at typical and fast
     - the BIST address broadcast from ``u_bist.b_addr[4]``, two ``tx_ctx`` macro read outputs at up to 67.7 fF against 64 fF, and the scan output gates in shift mode
   * - routing, top layer
     - 45 nets
     - ``tool:`` the chip pins' shapes on their TopMetal2 bond pads; ``scripts/check_signal_layers.py`` passes

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make formal``
     - pass, k-induction, all 18 assertions in 12 s
   * - ``make check-utilization``
     - **fail**: 54.17% against 52% to 54%
   * - ``make check-pad-ring``
     - pass, 10 of 10 core supply pads joined to their ring
   * - ``make check-tm2-br``
     - pass
   * - ``make check-clock-tree``
     - pass: insertion 3.008 ns and skew 0.596 ns at slow, 1.391 and 0.329 ns at fast, over 3,366 sinks
   * - ``make check-signal-layers``
     - pass
   * - ``make scan-shift``, ``make four-state``
     - pass
   * - ``make ir-map``
     - pass: VDD 5.68 mV (0.47%) and VSS 7.09 mV (0.59%) at 1.25 times the virus power
   * - ``scripts/virus_report.sh``
     - pass: line rate both ways, every driven macro port group and unit toggles, 97.78% of pins annotated, 49,566 core cycles, 143.3 mW at typical
   * - ``scripts/bist_gatesim.sh``
     - pass at zero delay and with SDF at slow and fast
   * - ``scripts/views.sh`` and ``scripts/views_readback.sh``
     - pass: GDS, LEF (2087 x 2087 um, 49 pins), Liberty at three corners, both netlists, SPEF at 1.12, 1 and 0.88, SDC of three modes

Against the third pass
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - release 1.0
   * - sign-off setup at slow
     - -0.797 ns, 88 endpoints
     - -0.030 ns, 2 endpoints
   * - pins over slew and capacitance at slow
     - 77 and 48
     - 11 and 5
   * - clock slew at typical
     - 191.6 ps
     - 70.2 ps
   * - core clock skew at slow
     - 0.924 ns
     - 0.596 ns
   * - IR map at 1.25 times the virus power, VDD and VSS
     - 9.05 and 8.50 mV
     - 5.68 and 7.09 mV
   * - sign-off power and IR
     - 70.7 mW over the whole run, 0.80%
     - 143.9 mW over the traffic, 1.14%
   * - mutants, general draw
     - 25 of 30
     - 27 of 30
   * - starting utilization
     - 53.42%
     - 54.17%

Without the context stage (commit ``0ceb2f0``, a run stopped partway through its sign-off step), sign-off found setup met at slow in ``func`` and ``bist`` (the finishing stage read +0.060 ns), with 11 pins over slew and 3 over capacitance at slow. The stage moved the worst path out of the loops (receive loop +0.224 ns against +0.060 ns, transmit loop +1.233 ns against +0.344 ns) into the transmit S4 select, and it is the stage's registers that push the utilization over 54%.

IR hot spots
------------

The map is ``runs/ir_map_release.png``; the third pass's is ``runs/ir_map_third_pass.png``. The two grid fixes are the bridges that join every north and south supply pad to the core ring, and the rail taps in the macro channels. On a copy of the third pass's layout the taps alone took VDD from 9.05 to 7.86 mV.

.. list-table:: Release 1.0, 1.25 times the virus power
   :header-rows: 1

   * - rail
     - place (um)
     - drop
     - cause
   * - VDD
     - 1315, 1236
     - 5.68 mV
     - ``u_abuf1`` (0.70 mA) 23 um away and the clk_trunk_16 tap's tree, 635 um along the grid from ``vdd_0``
   * - VDD
     - 930, 1486
     - 5.51 mV
     - ``u_tx_ctx1`` (4.34 mA) 23 um away and the clk_trunk_7 tree
   * - VSS
     - 1368, 1232
     - 7.09 mV
     - ``u_abuf1`` and the clk_trunk_16 tree below it, 910 um from ``vss_1``; the row ends there are tapped, so this spot is fed across the regular strap pitch
   * - VSS
     - 1265, 1232
     - 6.78 mV
     - the same macro edge
   * - VSS
     - 1229, 1051
     - 6.07 mV
     - the clk_trunk_10 tree in open logic, 887 um from ``vss_3``

The largest spots left lie along ``u_abuf1``'s south edge. A VSS strap between the regular ones there (x about 1290 and 1390 um) took the third pass's copy from 8.50 to 7.93 mV in a what-if; it is not in the flow.

Memory BIST
-----------

``scripts/bist_gatesim.sh`` on the release's final netlist passed at zero delay and with SDF from the routed layout at slow and at fast (``PASS bist_gatesim: zero, slow, fast``), with ``BIST_STATUS`` reading ``000100ff``: all eight macros done without a fail. Icarus took the cells' and pads' delays and the wires of 10 ps or more from the SDF; shorter wires, conditional arcs and timing checks were left out, as the script prints. Its planted-fault case, a data bit stuck in one macro's model, was run on the third pass's netlist, where it failed the BIST at every corner and named ``u_core.u_rx_ctx1.u_sram`` alone; it was not run again on the release's netlist.

Mutant survivors
----------------

The mutant check passes (27 of 30 and 18 of 20). No test at the pins can see the survivors, for these reasons:

- hunter ``bad_count`` bit 1 in pre-lock: the count is read only in lock and loss, and both are entered with it at 0;
- the scan output multiplexer's select: the RTL ties the chain ends low, and the chains exist only in the netlist;
- the BIST clock gate's test enable: in functional mode it only clocks idle BIST registers, and in scan mode only chains 11 and 12 would show it;
- ``cal_busy`` stuck at 0 on its hold path (control draw): the repeated calendar access acknowledges after the request has dropped, and SPI frames are microseconds apart;
- ``u_mapper.u_ctx.spi_ack`` without reset (control draw): it is cleared on the first clock and used only while a request is held.

Not run or not checked
----------------------

- The own checks after the IR map did not run through ``make``, as said above.
- The tests added for the review of the context stage (commit after ``6c4e8a3``) were run on the RTL (bench 17 of 17, coverage 99.35% and 98.69%, mutants 27 of 30 and 18 of 20), not in this run's gate-level check.
- CI of commit ``2c354cc`` passed 8 of 8 steps in about 31 minutes, the mutant group alone taking 30.6. CI of commit ``0e03bbd``, after the release, passed 7 of 8 in about 37 minutes: the utilization test took the real floorplan as its passing case, and that floorplan now lies at 54.17%. The test now builds its passing case (commit ``26b8207``), and that step, rerun in the same clean clone, passes. The whole CI was not run again after that change.
