Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built with ``NUM_CORES=8`` from a clean checkout of commit ``d8eb21a`` in a build folder of its own, which nothing else wrote. It carries the early forward match and the per-lane select in the context voters, the BIST's use of the datapath's read registers, the flow's own slew bound, the buffers and registers placed at the macro pins, and the kept test-mode hold cells. The chip is **not signed off**: sign-off gives ``SIGNOFF OPEN``, with the routing top-layer row, whose reason starts with ``tool:``, as the only item left open. Every other check passes, and so do the own checks, the views and the planted-fault memory BIST.

How the run went
----------------

``make signoff`` took 128 minutes: the flow to the sealed GDS, then ``signoff run`` and the own checks, each own check through ``make``. Its stages reproduced the second layout's figures at every step (global routing -1.507 ns before repair and +0.201 ns after, extraction +0.312 ns). Once the finishing stage had written ``final/``, ``make views``, ``make final-image`` and the planted-fault BIST case were run in the same checkout, beside the sign-off step. They read ``final/`` and write only their own folders, and the hashes of the five files in ``final/`` were the same after the own checks as after the finishing stage. No other checkout or run wrote to the build folder.

How the layout got there
------------------------

The first layout of this round (built from ``62657a7``) met setup at slow by +0.468 ns and the starting utilization (52.96%), and its sign-off run found five other misses. Each was traced to its cause and fixed in ``b35ce48`` and ``d8eb21a``:

.. list-table::
   :header-rows: 1

   * - miss on the first layout
     - cause
     - fix
   * - slew 0.617 ns at ``u_tx_ctx1`` ``B_DIN[1]`` against 0.595 ns
     - its driver, a placement buffer, stood 500 um from the pin; global routing read 0.50 ns
     - a buffer beside each macro's pins on a net whose driver lies over 100 um away (272 buffers)
   * - fanout 16 and 17 against 8 on the BIST write data
     - one BIST buffer per macro drove all 16 or 32 data pins, and the resizer split them into wire buffers of 17
     - the BIST buffers take at most eight neighbouring pins each
   * - shift recovery -0.666 ns from ``rst_n``, 702 endpoints
     - a ``buf_1`` that a fanout repair added to the reset tree, at 1.5 ns slew
     - the design repair runs twice at global routing
   * - shift hold -0.287 ns on the BIST chain's scan input
     - a functional repair resized the shift-mode delay cell ``hold12004`` into a ``buf_4``
     - the test modes' hold cells are kept ``dont_touch``
   * - clock slew 193.7 ps at ``u_bist.done[2]`` against 150 ps
     - one near-sink buffer served four BIST registers far apart
     - near-sink groups grow until every sink lies within 120 um of its buffer

A sign-off run on the second layout (built from ``b35ce48``) then found the kept hold cells' 138 supply pins on no net, because ``global_connect`` skips a ``dont_touch`` cell, and the IR check could not count their current. ``d8eb21a`` frees them around ``global_connect`` only, so placement and every figure stayed as recorded. The second layout's figures were written to ``runs/signoff.csv`` by ``signoff run --only bench,size,slack,exceptions,routing,power,placement,constrained,electrical,clocks --record`` before the release run started.

Sign-off verdict
----------------

::

   SIGNOFF OPEN shapinsay (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The record check passed (18 of 18 figures within 2% of ``runs/signoff.csv``, which held the second layout's figures), and the release reproduced them exactly: setup +0.312329 ns, hold +0.043204 ns, 144.236 mW and 1,796,072 um of wire. The 30 passing checks are lock, design, size, structure, antenna, placement, bench (17 of 17), equiv, crossings (16 of 16), grid, parasitics, electrical (28 of 28), coverage (99.36% of lines, 98.71% of branches), slack (63 of 63), corners, macros, constrained, clocks (27 of 27), sdc, exceptions, gatesim (24 of 24), power, rtl, ir, mutants, lvs, drc (3 of 3, with density), goals, faults and record. ``signoff run --release`` was not run, because the verdict is not ``SIGNOFF PASS`` and the command's release bars allow nothing open.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at slow, ``func`` and ``bist``
     - -0.030 ns, 2 endpoints
     - +0.312 ns (transmit loop); shift mode +0.493 ns
   * - worst setup path
     - transmit write-back address through the S4 compare into ``s5_data[40]``
     - transmit loop, ``u_mapper.u_ctx.s5_sel_wb`` to ``b_din[31]``; receive loop +0.538 ns
   * - hold at fast, every mode
     - +0.008 ns
     - +0.043 ns (``u_abuf1`` data input)
   * - recovery in shift mode, ``rst_n`` bound of 5 ns
     - met
     - +0.493 ns
   * - pins over slew, capacitance and fanout, every mode and corner
     - 11, 5 and 0 at slow
     - none (28 of 28 items)
   * - clock slew at typical
     - 70.2 ps
     - 64.9 ps
   * - core clock insertion and skew at slow
     - 3.008 and 0.596 ns
     - 2.713 and 0.446 ns
   * - core clock insertion and skew at fast
     - 1.391 and 0.329 ns
     - 1.253 and 0.265 ns
   * - power over the traffic window, typical
     - 143.9 mW
     - 144.2 mW
   * - IR map at 1.25 times the virus power, VDD and VSS
     - 5.68 and 7.09 mV
     - 6.03 and 7.66 mV (0.50% and 0.64%)
   * - starting utilization
     - 54.17%
     - 53.00%, 1300.32 um square core
   * - flip-flops after synthesis
     - 3,782
     - 3,493
   * - wire length
     - 1,919,020 um
     - 1,796,072 um

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check (through ``make``)
     - result
   * - ``make formal``
     - pass, k-induction, all 18 assertions in 14 s
   * - ``make check-utilization``
     - pass: 53.00% in a 1300.32 um square core, against 52% to 54%
   * - ``make check-pad-ring``
     - pass, 10 of 10 core supply pads joined to their ring
   * - ``make check-tm2-br``
     - pass
   * - ``make check-clock-tree``
     - pass: insertion 2.713 ns and skew 0.446 ns at slow, 1.253 and 0.265 ns at fast, over 3,077 sinks
   * - ``make check-signal-layers``
     - pass
   * - ``make scan-shift``, ``make four-state``
     - pass
   * - ``make ir-map``
     - pass: VDD 6.03 mV (0.50%) and VSS 7.66 mV (0.64%) at 1.25 times the virus power, fed at all ten pads
   * - ``make virus-report``
     - pass: line rate both ways, every driven macro port group and unit toggles, 98.83% of pins annotated, 49,566 core cycles, 144.3 mW at typical
   * - ``make bist-gatesim``
     - pass at zero delay and with SDF at slow and fast (``BIST_STATUS 000100ff``)

The ECO stage kept the routed database: its slew and capacitance repair added buffers whose new wires made the extracted setup -0.605 ns against +0.312 ns before it, so the stage wrote ``5_3_eco.odb`` as the routed database unchanged, as it is built to do.

Views and memory BIST
---------------------

``make views``, run once in the release's build folder after the finishing stage, wrote the GDS, the LEF, Liberty at the three corners, the netlists with and without supply pins, SPEF at 1.12, 1 and 0.88 and the SDC of the three modes, and read each back (``PASS views_readback``).

The planted-fault case of the memory BIST (``tests/cases/bist_gatesim/run.sh`` on the release's ``final/6_final.v``) passed: a data bit of ``u_core.u_rx_ctx1.u_sram`` stuck at 1 failed the BIST at zero delay and with SDF at slow and fast (``BIST_STATUS 000108ff``, failing that macro alone), and a bit of ``u_core.u_tx_cal.u_sram`` stuck at 0 failed it without delays (``000102ff``). The BIST now compares the datapath's read registers, so this case also covers those registers on the final netlist.

IR hot spots
------------

The map is ``runs/ir_map_release_1_1.png``. The grid is that of release 1.0, and the drops rose a little with the new cells at the macro pins (VDD 5.68 to 6.03 mV, VSS 7.09 to 7.66 mV).

.. list-table:: Release 1.1, 1.25 times the virus power
   :header-rows: 1

   * - rail
     - place (um)
     - drop
     - largest loads near it
   * - VDD
     - 1314, 1228
     - 6.03 mV
     - ``u_abuf1`` 30 um away and the clk_trunk_16 tap's tree
   * - VDD
     - 1416, 1228
     - 5.68 mV
     - the same macro edge and tree
   * - VSS
     - 1355, 1232
     - 7.66 mV
     - ``u_abuf1`` 26 um away and the clk_trunk_16 tree
   * - VSS
     - 967, 1278
     - 7.16 mV
     - ``u_abuf1`` and the line clock tree of the register file

The largest spots still lie along ``u_abuf1``'s south edge. The extra VSS strap there, which a what-if on the third pass had shown to help, is still not in the flow.

Mutant survivors
----------------

The mutant check passes (26 of 30 in the general draw and 18 of 20 in the control draw). The draw moved with the changed RTL. No test at the pins can see the survivors, for these reasons:

- hunter ``bad_count`` bit 1 in pre-lock: the count is read only in lock and loss, and both are entered with it at 0;
- ``u_rx_voter.s2_overhead`` without reset: it loads from a reset register on the first clock, and it is used only behind ``s2_valid``, which is reset;
- the scan output multiplexer's select: the RTL ties the chain ends low, and the chains exist only in the netlist;
- the BIST clock gate's test enable: in functional mode it only clocks idle BIST registers, and in scan mode only chains 11 and 12 would show it;
- ``cal_busy`` stuck at 0 on its hold path (control draw): the repeated calendar access acknowledges after the request has dropped, and SPI frames are microseconds apart;
- ``u_mapper.u_ctx.spi_ack`` without reset (control draw): it is cleared on the first clock and used only while a request is held.

CI
--

``.ci/run`` on a clean clone of ``b35ce48`` passed 8 of 8 steps in 10 min 38 s, against 31 to 37 minutes before. The testbench build went from about 18 minutes to under one, because every SPI transaction now runs in one host process, so the frame is compiled once rather than inlined 508 times. The mutant group took 291 s.

Not run or not checked
----------------------

- ``signoff run --release``, because the verdict is ``SIGNOFF OPEN`` on the ``tool:`` row.
- The BIST clock to read data path: the macro Liberty has no such arc, so STA does not time it, and the gate-level BIST with SDF is the only check of it.
- The scan chains were not rebalanced after the BIST domain shrank (chains 11 and 12 hold 56 and 57 registers, the core chains up to 275).
- The run used ``NUM_CORES=8``, the thread count at which ``runs/signoff.csv`` was recorded. At another thread count the figures may differ.
- CI was run on ``b35ce48`` and not again on the release commit, whose later changes are to the hold cells' supply connection, the ECO stage's file date, the pending list and the recorded figures.
