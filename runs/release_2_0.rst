Release 2.0
===========

Release 2.0 is a rebuild of the base design from the frozen RTL, with the clock network sized for power. The clock tree stage now builds the trees below the taps from ``sg13g2_buf_2`` leaves and ``sg13g2_buf_4`` levels, sized up only where their loads need it, and the grid stage draws release 1.2's second TopMetal1 and TopMetal2 strap beside each core strap, so no ECO follows. The sign-off modes hold the core clock's data to the flow's 0.75 ns slew bound, and the routed repair now mends it. The RTL, the clocks, the port budgets and the testbench are unchanged. The chip is **not signed off**: sign-off gives ``SIGNOFF OPEN`` with the routing top-layer row, whose reason starts with ``tool:``, as the only item left open. The clock network draws 8.88 mW against 22.94 mW, the chip 129.85 mW against 144.24 mW, and sign-off's worst drop is 3.82 mV against 5.17 mV.

How the run went
----------------

Release 2.0 is commit ``27d4e4f``. ``make signoff NUM_CORES=8`` ran once in a clone of the repository, into a build folder that nothing else wrote. The clone was made at ``0db4aed`` and fast-forwarded to ``27d4e4f`` while it was routing, before make reached the sign-off step, to save the hour that a second start would have taken. That commit changes ``runs/signoff.csv`` alone, which no stage reads. ``make views``, ``make final-image`` and the planted-fault BIST case ran in the same checkout while sign-off ran. The release's placement, routed and final databases have the same SHA-256 as the candidate's, and the release reproduced the recorded figures (record 18 of 18).

The candidate was built in the working tree from synthesis with ``make finish`` at ``db3de80``. Its routed repair was then reworked four times (below), and each reworked pass was run again by hand from the previous pass's database at the same thread count. The release, with the final scripts, gave the same final database. Its figures were written to ``runs/signoff.csv`` by ``signoff run signoff/shapinsay.toml --only bench,size,slack,exceptions,routing,power,placement,constrained,electrical,clocks,sdc,ir,goals --record``.

.. list-table:: Runs of this round
   :header-rows: 1

   * - run
     - layout
     - result
   * - trials 1 to 10 at the clock tree stage
     - release 1.2's placement, the tree stage only
     - the tree of trial 9, in the table below
   * - trial 8 and trial 9 to global routing
     - release 1.2's placement
     - trial 8 stopped in hold repair (RSZ-3009); trial 9 +0.154 ns of setup and +0.100 ns of hold after repair
   * - candidate, ``make finish``
     - rebuilt from synthesis with the grid's second straps
     - the routed repair then kept the routed database, and sign-off's quick run (``--only electrical,slack,clocks``) found 14 slew misses and a shift-mode hold miss of 0.005 ns
   * - candidate, routed repair reworked four times
     - the same routed database
     - electrical, slack and clocks pass (setup +0.365 ns, hold +0.0547 ns)
   * - candidate, ``--only ... --record``
     - the candidate's final views
     - 12 groups pass, routing open on the ``tool:`` row; ``runs/signoff.csv`` renewed
   * - release, ``make signoff``
     - a clean checkout
     - ``SIGNOFF OPEN``, 30 passed, routing ``tool:`` row alone; record 18 of 18

Where the clock power went
--------------------------

Release 1.2's clock network drew 22.94 mW of sign-off's 144.24 mW, a third of the core's 71.3 mW, and 22.38 mW of it was in 842 ``sg13g2_buf_16`` on clock nets. ``make clock-network`` (``scripts/clock_network.tcl``) on release 1.2's final database, at the typical corner with its extracted wires and sign-off's activity, splits the network by tree and level. Its sum equals sign-off's clock figure to 0.005 mW.

Every ``sg13g2_buf_16`` came from the clock tree stage (``flow/cts.tcl``) as it stood:

- the trunk and the hub branches that the stage draws itself (``clk_trunk_*``, 29, and 9 on the gated trunk);
- the tree builder, called with ``-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}`` and ``-root_buf sg13g2_buf_16``, which took the largest buffer for every level and every leaf (598 below the core clock's taps, 38 below the gated taps, 92 on the line clock and 25 on the SPI clock);
- ``-balance_levels``, which added 43 ``sg13g2_buf_16``, 35 ``sg13g2_buf_8`` and 152 inverters as dummy loads (1.30 mW with no output);
- the split of the hub net, which had nine loads (``clk_split_*``), and four balancing buffers on the gated taps.

A leaf ``sg13g2_buf_16`` drove seven registers on average, 37 fF with its wire, and took 20.3 uW of internal power against 7.5 uW of switching in its load. Its input (17.0 fF, against 2.6 fF for a ``sg13g2_buf_2``) also loaded the level above it four to six times over.

Designing the tree
------------------

The trees were judged at the clock tree stage on release 1.2's placement, with the workload's activity on the stage's database (sign-off's activity file of release 1.2, applied by pin name, and each clock's rate on the new buffers) and with the insertion and skew of ``scripts/check_clock_tree.tcl`` on estimated wires. On release 1.2's own tree the same measures read 23.0 mW, 2.970 ns of insertion and 0.718 ns of skew at slow, so the power estimate matches sign-off's 22.94 mW, and the estimated skew is high by 0.27 ns against that release's routed 0.446 ns.

.. list-table:: Trees at the clock tree stage on release 1.2's placement (clock network power at typical with the workload's activity; core clock insertion and skew from the pad, estimated wires)
   :header-rows: 1

   * - trial
     - tree
     - clock network (mW)
     - slow: insertion, skew (ns)
     - fast: insertion, skew (ns)
     - outcome
   * - release 1.2's tree
     - ``sg13g2_buf_16`` at every level and leaf, dummy loads
     - 23.0
     - 2.970, 0.718
     - 1.608, 0.542
     - reference
   * - 1
     - leaves ``sg13g2_buf_4``, levels chosen by the tree builder (``sg13g2_buf_8``), tap roots ``sg13g2_buf_8``
     - 11.5
     - not measured
     - not measured
     - dummy loads still in
   * - 2
     - 1 without dummy loads
     - 10.5
     - 2.965, 0.686
     - 1.547, 0.475
     - 
   * - 3
     - 2 with every level ``sg13g2_buf_4``
     - 9.64
     - 3.200, 0.869
     - 1.625, 0.538
     - skew over the limit
   * - 4
     - 3 with ``sg13g2_buf_2`` leaves
     - 8.40
     - 3.173, 0.857
     - 1.604, 0.524
     - skew over the limit
   * - 5
     - 4, trunk ``sg13g2_buf_8``, taps balanced within half a stage
     - 8.26
     - 4.169, 0.790
     - 1.878, 0.387
     - balancing chased itself
   * - 6
     - 4, trunk ``sg13g2_buf_16``, taps balanced within a stage, BIST pins counted
     - 8.43
     - 3.523, 0.489
     - 1.691, 0.355
     - insertion over the limit
   * - 8
     - 6, BIST gate on the hub's input, every level sized by its loads' slew
     - 8.48
     - 2.919, 0.377
     - 1.399, 0.239
     - RSZ-3009 at global routing
   * - 9
     - 8, line tree ``sg13g2_buf_8``
     - 8.93
     - 2.919, 0.377
     - 1.399, 0.239
     - kept
   * - 10
     - 8, line tree ``sg13g2_buf_16``
     - 9.71
     - 3.020, 0.447
     - 1.454, 0.293
     - no earlier at the receive registers

The first trial was sized by hand from release 1.2's leaf and level power, to about 10 mW. It came to 11.5 mW, and to 10.5 mW without the dummy loads. Smaller leaves and levels took the network to 8.4 mW, but the skew grew to 0.86 ns, because the taps' trees differ in depth with their sink counts (240 to 525 registers) and a level of ``sg13g2_buf_4`` adds more delay than one of ``sg13g2_buf_16``. Balancing the taps against each other first chased itself (trial 5), since a buffer that overshoots makes a new latest tap. With a whole stage as the threshold it held, but the insertion came to 3.52 ns (trial 6). The worst path then ran through a ``sg13g2_buf_4`` that split the hub's nine loads. Moving the BIST gate to the hub buffer's input gave the hub exactly eight loads, and sizing every buffer by its loads' slew, not the leaves alone, gave trial 8 (8.48 mW, 2.919 ns, 0.377 ns). Taken through global routing, trial 8 stopped in hold repair on a receive pad's net (RSZ-3009), because the small buffers had made the line clock 0.2 ns later at the fast corner. Trial 9, with the line tree swapped to ``sg13g2_buf_8``, routed and repaired cleanly, while trial 10, with ``sg13g2_buf_16`` there, was no earlier at the receive registers and cost 0.8 mW more. Release 2.0 uses trial 9.

The planned tree's power
------------------------

``scripts/clock_power_plan.py`` gives the planned network's power from the Liberty's internal energy tables and the switched capacitance, at 1.2 V and the workload's clock rates, with release 1.2's loads and wire for each level and only the cells changed. It gives 8.04 mW: 4.33 mW in the 445 leaves, 1.90 mW in the levels, 0.90 mW in the trunk, 0.71 mW in the line tree and the rest in the tap roots, far sinks and SPI tree. ``report_power`` with the workload's activity on the candidate's clock tree stage database (``make clock-network STAGE=4_cts``) read 8.906 mW, and sign-off on the routed layout 8.881 mW. The plan is low by the balancing buffers (0.09 mW) and by the larger cells that the sizing pass chose, 25 levels and 16 leaves above their planned size.

Clock network before and after
------------------------------

.. list-table:: Clock network by part, typical corner, extracted wires, the workload's activity (``make clock-network`` on each release's final database)
   :header-rows: 1

   * - part
     - release
     - buffers
     - loads a buffer
     - switched capacitance (pF)
     - power (mW)
   * - trunk, hub branches, splits and tap balance
     - 1.2
     - 31 buf_16
     - 1.3
     - 1.55
     - 0.94
   * - trunk, hub branches, splits and tap balance
     - 2.0
     - 29 buf_16, 12 buf_4
     - 1.2
     - 1.43
     - 0.94
   * - tree levels below the taps
     - 1.2
     - 153 buf_16
     - 3.9
     - 14.15
     - 6.02
   * - tree levels below the taps
     - 2.0
     - 115 buf_4, 32 buf_8, 1 buf_16
     - 3.8
     - 5.26
     - 2.01
   * - tree leaves
     - 1.2
     - 445 buf_16
     - 7.0
     - 16.64
     - 12.37
   * - tree leaves
     - 2.0
     - 427 buf_2, 12 buf_4, 4 buf_8
     - 6.7
     - 15.35
     - 4.41
   * - buffers of far sinks
     - 1.2
     - 9 buf_8
     - 1.3
     - 0.10
     - 0.10
   * - buffers of far sinks
     - 2.0
     - 10 buf_4
     - 1.3
     - 0.12
     - 0.06
   * - dummy loads
     - 1.2
     - 60 inv_1, 51 inv_4, 43 buf_16, 38 inv_2, 35 buf_8, 3 inv_8
     - none
     - 0.00
     - 1.29
   * - line clock tree
     - 1.2
     - 92 buf_16
     - 5.1
     - 5.01
     - 2.06
   * - line clock tree
     - 2.0
     - 90 buf_8, 4 buf_16
     - 4.7
     - 4.31
     - 1.34
   * - SPI clock tree
     - 1.2
     - 25 buf_16
     - 4.8
     - 0.98
     - 0.10
   * - SPI clock tree
     - 2.0
     - 17 buf_8, 8 buf_4
     - 4.6
     - 0.73
     - 0.05
   * - BIST clock (gated off in the workload)
     - 1.2
     - 51 buf_16, 15 buf_8, 8 inv_1, 1 slgcp_1
     - 2.7
     - 3.10
     - 0.00
   * - BIST clock (gated off in the workload)
     - 2.0
     - 35 buf_4, 29 buf_8, 9 buf_16, 1 slgcp_1
     - 2.7
     - 2.69
     - 0.00
   * - other
     - 1.2
     - 2 buf_16
     - 1.5
     - 0.24
     - 0.06
   * - other
     - 2.0
     - 2 buf_16, 1 antennanp
     - 1.0
     - 0.22
     - 0.06
   * - clock network
     - 1.2
     - 
     - 
     - 
     - 22.95
   * - clock network
     - 2.0
     - 
     - 
     - 
     - 8.88

.. list-table:: Core clock and clock checks (``make check-clock-tree`` on the final database, extracted; clock slew and power from sign-off)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - clock buffers (``sg13g2_buf_16``, ``_8``, ``_4``, ``_2``)
     - 842, 59, 0, 0, and 152 inverters as dummy loads
     - 45, 172, 192, 427
   * - core clock insertion at slow, fast (limit 3.5 ns)
     - 2.717, 1.255 ns
     - 3.104, 1.307 ns
   * - core clock skew at slow, fast (limit 0.7 ns)
     - 0.447, 0.266 ns
     - 0.684, 0.269 ns
   * - clock slew at typical (limit 150 ps)
     - 64.9 ps
     - 136.5 ps (``u_core.u_bist.last_tp[2]``)
   * - clock network power
     - 22.94 mW
     - 8.88 mW

The insertion grew by 0.39 ns and the skew at slow by 0.24 ns, both inside their limits. The latest sinks at slow are four BIST registers on one gated leaf (3.104 ns), 0.10 ns after the next sink, and the earliest are read registers of ``u_abuf0`` (2.420 ns). At the tree stage the estimate had read 0.377 ns. Global routing detoured a few of the smaller buffers' nets round the macros (0.19 pF on one ``sg13g2_buf_4`` level next to ``u_abuf1`` at global routing), and those nets, sized on estimated wires, spread the arrivals. The skew keeps only 16 ps to its limit, and the clock slew 13.5 ps.

Power
-----

.. list-table:: Sign-off's power at the typical corner over the workload's traffic window (mW)
   :header-rows: 1

   * - group
     - release 1.2
     - release 2.0
   * - clock network
     - 22.94
     - 8.88
   * - registers
     - 20.98
     - 20.63
   * - combinational
     - 6.99
     - 7.01
   * - macros (estimate from their Liberty)
     - 20.29
     - 20.29
   * - pads
     - 73.03
     - 73.03
   * - total (goal at most 133.0)
     - 144.24
     - 129.85

The core now draws 56.8 mW, against 71.2 mW, and the clock network 16% of it, against 32%.

Timing
------

.. list-table:: Sign-off's worst slacks (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func, release 1.2
     - +0.312
     - +4.016
     - +0.183
     - +0.043
   * - func, release 2.0
     - +0.365
     - +3.865
     - +0.175
     - +0.056
   * - shift, release 1.2
     - +0.493
     - +3.183
     - +0.183
     - +0.043
   * - shift, release 2.0
     - +0.598
     - +3.187
     - +0.175
     - +0.055
   * - bist, release 1.2
     - +0.312
     - +4.016
     - +0.183
     - +0.043
   * - bist, release 2.0
     - +0.365
     - +3.865
     - +0.175
     - +0.056

The BIST reads are timed from the macros' functional clock pins. ``scripts/bist_clock_skew.tcl`` on the final database finds the BIST clock between 0.341 ns earlier and 0.308 ns later than the functional clock at slow, and between 0.102 ns earlier and 0.133 ns later at fast, so the BIST reads keep at least +0.516 ns of setup (``u_rx_ctx0`` port A, at slow) and +1.676 ns of hold (``u_tx_cal`` port A, at fast) once the difference is applied.

The routed repair
-----------------

The first candidate's routed repair (``flow/eco.tcl``) kept the routed database, since its result read setup +0.203 ns against +0.366 ns before it, and sign-off then found 14 pins over the new slew bound (worst 0.822 ns) and a shift-mode hold miss of 0.005 ns (``rx_data[10]`` to a scan input). The stage was reworked in four steps, each judged on the extracted result:

#. A repair that leaves both slacks non-negative is taken, since only this repair mends the slew bound on the routed wires. A second session then repairs hold in shift mode. There ``repair_timing`` stopped on a receive pad's net (RSZ-3009), so each endpoint within 0.05 ns takes a ``sg13g2_dlygate4sd3_1`` ahead of its pin.
#. The repair had put fanout buffers on nets whose antenna diodes it counts as loads, sized on estimated wires. One of their routed nets reached 1.55 ns, so the functional repair runs again on the extraction of the first pass.
#. A third pass with 15% of slew in hand stopped on a kept test-mode hold cell (RSZ-3006). With 5% it left five pins at 0.77 ns on one net of a ``sg13g2_sdfrbpq_2``, which has no larger size, so ``flow/slew_misses.tcl`` lists the misses of the sign-off constraints alone, and the third pass sizes up their drivers or puts a ``sg13g2_buf_8`` beside a driver at its largest size.
#. The drivers are collected before any changes, since one buffer inserted for a miss was otherwise sized up again for a pin of the same net.

The three functional passes changed 36, 4 and 9 cells with their neighbours (the first resized 12 cells and added 4 buffers and 4 hold buffers, with two antenna rounds), and the shift pass added two delay cells. Setup came out at +0.203, +0.367 and +0.365 ns after the three passes.

The grid and the drop
---------------------

The grid stage draws release 1.2's second straps (``flow/pdn_straps.tcl``), 62 straps and 1,048 TopVia2, the same shapes as release 1.2's ECO database box for box, and the ECO's stage and configuration are gone from the flow. Sign-off's drop, fed at the five bonded pads of each rail, is 3.82 mV on VSS (goal at most 4.65 mV, release 1.2 5.172 mV) and 3.07 mV on VDD (target at most 3.45 mV, release 1.2 3.84 mV). The IR map at 1.25 times the virus power reads 3.82 mV on VDD and 4.80 mV on VSS (goals 4.28 and 5.83 mV, release 1.2 4.76 and 6.48 mV).

.. list-table:: Hot spots of the IR map at 1.25 times the virus power, ten pads (the five worst of each rail in each release, with the other release's drop at the same place)
   :header-rows: 1

   * - rail
     - place (um)
     - where
     - largest loads within 50 um
     - cause
     - fix
     - release 1.2 (mV)
     - release 2.0 (mV)
   * - VDD
     - 1319, 1236
     - top rows under ``u_abuf1``'s pin edge
     - ``clkbuf_4_5_0_rx_clk_core_regs``, ``clkbuf_4_13_0_clk_trunk_7_net``
     - Metal1 rails midway between the via stacks, under the macro's read registers and the clock levels beside it
     - tree levels at ``sg13g2_buf_4`` and ``_8``, line tree at ``sg13g2_buf_8``, second straps
     - 4.76
     - 3.48
   * - VDD
     - 1416, 1228
     - the same rows, further east
     - ``clkbuf_4_11_0`` and ``clkbuf_3_7_0`` of ``clk_trunk_16`` (release 1.2)
     - as above
     - as above
     - 4.44
     - 3.09
   * - VDD
     - 1193, 1228
     - the same rows
     - ``clkbuf_leaf_11_rx_clk_core_regs``
     - as above
     - as above
     - 4.31
     - 3.47
   * - VDD
     - 1078, 1228
     - the same rows, west
     - ``clkbuf_4_13_0`` and ``clkbuf_4_15_0`` of the line tree
     - as above, with the line tree's levels
     - line tree at ``sg13g2_buf_8``
     - 4.12
     - 3.82 (worst of release 2.0)
   * - VDD
     - 1025, 1213
     - the same rows, west
     - ``clkbuf_leaf_40_clk_trunk_7_net`` (release 1.2)
     - as above
     - as above
     - 4.23
     - 3.15
   * - VDD
     - 1017, 987
     - beside the hub
     - ``clk_trunk_8``, ``clk_trunk_9``
     - the trunk's ``sg13g2_buf_16`` at the hub
     - second straps only; the trunk keeps ``sg13g2_buf_16``
     - 3.61
     - 3.36
   * - VDD
     - 1141 to 1195, 873 to 888
     - beside ``u_rx_ctx0``
     - the macro
     - the macro's own 4.5 mA at its supply pins
     - second straps only
     - 4.17
     - 3.19
   * - VSS
     - 1355, 1232
     - top rows under ``u_abuf1``'s pin edge
     - ``clkbuf_4_13_0`` and ``clkbuf_4_11_0`` of ``clk_trunk_16`` (release 1.2)
     - Metal1 rails midway between the via stacks, under the macro's read registers and the clock levels beside it
     - tree levels at ``sg13g2_buf_4`` and ``_8``, second straps
     - 6.48 (worst of release 1.2)
     - 4.62
   * - VSS
     - 1306, 1232
     - the same rows
     - ``clkbuf_4_5_0_rx_clk_core_regs``, ``clkbuf_4_13_0_clk_trunk_7_net``
     - as above
     - as above
     - 6.42
     - 4.80 (worst of release 2.0)
   * - VSS
     - 1168 to 1177, 1232
     - the same rows
     - ``clkbuf_4_14_0_rx_clk_core_regs``
     - as above
     - as above
     - 5.84
     - 4.24
   * - VSS
     - 1066, 1232
     - the same rows, west
     - ``clkbuf_4_13_0`` and ``clkbuf_4_15_0`` of the line tree
     - as above, with the line tree's levels
     - line tree at ``sg13g2_buf_8``
     - 5.21
     - 4.53
   * - VSS
     - 967, 1278
     - west of ``u_abuf1``
     - ``clkbuf_4_5_0`` and ``clkbuf_4_4_0`` of the line tree (release 1.2)
     - as above
     - as above
     - 5.84
     - 3.46
   * - VSS
     - 1455, 1232
     - the same rows, east
     - ``clkbuf_3_7_0`` and ``clkbuf_2_3_0`` of ``clk_trunk_16`` (release 1.2)
     - as above
     - as above
     - 5.13
     - 3.55
   * - VSS
     - 928, 1187
     - beside ``u_tx_ctx1``
     - the macro, ``clk_trunk_14``
     - the macro's own 4.3 mA at its supply pins
     - second straps only
     - 4.51
     - 4.29
   * - VSS
     - 940, 998
     - beside ``u_tx_ctx1`` and the hub
     - the macro, ``clk_trunk_4``, ``clk_trunk_8``
     - the macro's current and the trunk's ``sg13g2_buf_16``
     - second straps only
     - 4.47
     - 3.99

The clock network's current within 50 um of release 1.2's worst VDD spot fell from 0.515 to 0.285 mA, and the spots along ``u_abuf1``'s south edge are lower by 0.3 to 2.4 mV. The spots beside ``u_tx_ctx1`` changed least (0.2 to 0.5 mV), since most of their current is the macro's own (4.3 mA within 50 um). Rail taps along ``u_abuf1`` were not tried in this release, because every goal is met with 0.38 to 1.03 mV in hand.

Sign-off
--------

The release's run gave ``SIGNOFF OPEN``: 30 checks passed, and the routing top-layer item is open on its ``tool:`` row (the 45 chip pins' own shapes on their TopMetal2 bond pads, the same with signoff 1.6d on release 1.2's layout). ``frozen``, ``rebuilt`` and ``levels`` had nothing to judge.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN shapinsay (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

.. list-table:: Goals of release 2.0
   :header-rows: 1

   * - goal
     - bound
     - release 1.2
     - release 2.0
   * - ``clock_power_mw`` (``[[goal]]``)
     - at most 11.4
     - 22.94
     - 8.88
   * - ``power_mw`` (``[[goal]]``)
     - at most 133.0
     - 144.24
     - 129.85
   * - ``ir_drop_mv``, VSS (``[[goal]]``)
     - at most 4.65
     - 5.172
     - 3.821
   * - VDD drop, from the check's ``drop/VDD`` item
     - at most 3.45
     - 3.84
     - 3.07
   * - IR map at 1.25 times the virus power, VDD (``IR_MAP_GOALS``)
     - at most 4.28
     - 4.76
     - 3.82
   * - IR map at 1.25 times the virus power, VSS (``IR_MAP_GOALS``)
     - at most 5.83
     - 6.48
     - 4.80

The own checks in the same ``make signoff`` passed, all 11 of them: ``formal``, ``check-utilization``, ``check-pad-ring``, ``check-tm2-br``, ``check-clock-tree``, ``check-signal-layers``, ``scan-shift``, ``four-state``, ``ir-map`` (with release 2.0's goals), ``virus-report`` and ``bist-gatesim``. ``make views`` read every view back, and the planted stuck bit failed the BIST and named its macro. ``make signoff`` ran for 137 minutes. Its exit status was not captured, because the wrapper that would have printed it was stopped so that the views could run beside sign-off. Its log ends with the ``SIGNOFF OPEN`` verdict and "own checks failed: none". CI passed 9 of 9 steps on a clean clone of ``27d4e4f`` in 14 minutes, while the release was building.

.. list-table:: Rows of ``runs/runs.csv``
   :header-rows: 1

   * - run
     - stage
     - setup slow (ns)
     - hold slow (ns)
   * - ``candidate_2_0 (db3de80)``
     - eco (routed database kept; 14 slew misses and shift hold -0.005 ns at sign-off)
     - +0.366
     - +0.058
   * - ``release_2_0 (27d4e4f)``
     - grt (after the second repair)
     - +0.203
     - +0.262
   * - ``release_2_0 (27d4e4f)``
     - drt (extracted)
     - +0.366
     - +0.058
   * - ``release_2_0 (27d4e4f)``
     - eco (extracted, after the shift pass)
     - +0.365
     - +0.175
   * - ``release_2_0 (27d4e4f)``
     - signoff (OPEN on the routing tool: row alone)
     - +0.365
     - +0.055 (fast)

Not done, or noted
------------------

- Sign-off's clock slew (136.5 ps against 150) and the core clock's skew at slow (0.684 ns against 0.7) keep little margin. Both come from a few routed clock nets that detour round the macros, and the tree is sized on estimated wires. A sizing pass on the global routes would take them back.
- The ECO's fanout repair counts antenna diodes as loads, while sign-off does not, which is why the routed repair needs three functional passes.
- The release's make run was started on a clean checkout of ``0db4aed`` and fast-forwarded to ``27d4e4f`` (the candidate's record, which changes ``runs/signoff.csv`` alone) while it was routing, before it reached the sign-off step, to save the hour that a second start would take.
- The E5 BIST chains (56 and 57 registers against about 267) are as before, since the rebuild does not change the chain plan.
- The test-mode hold repair at the clock tree stage keeps 0.03 ns of margin. The shift-mode miss after routing was 0.005 ns, and the routed repair now adds delay cells for it.
