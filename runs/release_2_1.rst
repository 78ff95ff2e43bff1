Release 2.1
===========

Release 2.1 takes back the clock margins that release 2.0 spent on power. A new session after the clock tree stage routes the design globally and sizes and balances the tree on those routes, and the routed repair now converges in one functional pass. The RTL, the clocks, the port budgets, the workload and the testbench are unchanged. The chip is **not signed off**: sign-off gives ``SIGNOFF OPEN`` with the routing top-layer row, whose reason starts with ``tool:``, as the only item left open. The core clock's skew at slow is 0.523 ns against 0.684 ns in release 2.0, its insertion 2.913 ns against 3.104 ns, and sign-off's clock slew 107.9 ps against 136.5 ps, while the clock network draws 8.96 mW against 8.88 mW.

How the run went
----------------

Release 2.1 is commit ``bea6b4b``. ``make signoff NUM_CORES=8`` ran once in a clean clone of that commit, into a build folder that nothing else wrote, and its exit status was captured. ``make views``, ``make final-image`` and the planted-fault BIST case ran in the same checkout after it. CI ran on another clean clone of the same commit while the release was building.

The candidate was built in the working tree at ``4ccbd34`` from release 2.0's tree stage database, which the unchanged stages up to the tree reproduce, with ``make drt`` and ``make finish`` at ``NUM_CORES=8``. Its routed repair left one path at +0.218 ns against the new setup goal of +0.30 ns, so the repair's setup margin was raised (``d25b221``, below) and ``make finish`` ran again from the same routed database. Its figures were written to ``runs/signoff.csv`` by ``signoff run signoff/shapinsay.toml -D results=build/c21 --only bench,size,slack,exceptions,routing,power,placement,constrained,electrical,clocks,sdc,ir,goals --record``, and the record was committed as ``bea6b4b``.

.. list-table:: Runs of this round
   :header-rows: 1

   * - run
     - layout
     - result
   * - diagnosis, ``make clock-diagnosis``
     - release 2.0's routed and globally routed databases
     - the tables below
   * - four trials of the global-route pass
     - release 2.0's tree stage database, to global routing
     - the trial of 0.40 ns, in the table below
   * - candidate, ``make drt`` and ``make finish``
     - from release 2.0's tree stage database
     - goals met but setup, +0.218 ns
   * - candidate, routed repair with 0.35 and 0.45 ns of setup margin
     - the candidate's routed database
     - +0.294 and +0.406 ns extracted
   * - candidate, ``make finish`` again and ``--only ... --record``
     - the candidate's final views
     - 12 groups pass, routing open on the ``tool:`` row, goals 9 of 9; ``runs/signoff.csv`` renewed
   * - release, ``make signoff``
     - a clean checkout of ``bea6b4b``
     - ``SIGNOFF OPEN``, 30 passed, routing ``tool:`` row alone; record 18 of 18, goals 9 of 9; exit status 0

Where release 2.0's clock margin went
--------------------------------------

``make clock-diagnosis`` (``scripts/clock_diagnosis.tcl``) compares a later database's clock tree with the tree stage's estimate, one corner a session. The estimate is ``estimate_parasitics -placement`` on the tree stage's database with the fitted wire models, and its length is the net's Steiner length (its wire capacitance over the model's capacitance a micron). The routed length is the sum of the net's wire segments (``report_wire_length -detailed_route``), and a globally routed database gives the length of its guides. On release 2.0's final database with its extraction it reads the release's own figures, 3.104 ns of insertion and 0.684 ns of skew at slow, and a worst sink slew of 136.5 ps at typical, which is sign-off's clock slew. The tree stage had estimated 2.876 and 0.386 ns.

.. list-table:: Release 2.0, core clock's latest and earliest sinks at slow, extracted, against the tree stage's estimate
   :header-rows: 1

   * - sinks
     - arrival (ns)
     - estimate (ns)
     - leaf driver
     - path
   * - ``u_bist.fail[2]``, ``fail[3]``, ``check_b[1]``, ``check_b[2]``
     - 3.104
     - 2.817
     - ``clk_near_1411462`` (``buf_4``), gated tree
     - A
   * - ``u_rx_ctx0.u_sram/A_BIST_CLK``
     - 3.003
     - 2.844
     - ``clk_near_1511463``
     - B
   * - ``u_rx_ctx1.u_sram/A_BIST_CLK``, ``B_BIST_CLK``
     - 2.954
     - 2.873
     - ``clk_near_1811466``
     - C
   * - ``u_rx_ctx0.u_sram/B_BIST_CLK``
     - 2.941
     - 2.857
     - ``clk_near_1711465``
     - D
   * - ``u_rx_voter.abuf0_a_din[9]``, ``even_word[10]``
     - 2.932
     - 2.794
     - ``clkbuf_leaf_32_clk_trunk_7_net`` (``buf_2``)
     - E
   * - ``abuf0_a_dout_q[8]`` to ``[11]`` (earliest)
     - 2.420
     - 2.511
     - ``clkbuf_3_6__f_clk_trunk_37_net``, gated tree
     - F
   * - ``abuf0_a_dout_q[4]`` to ``[7]``
     - 2.421
     - 2.511
     - ``clkbuf_3_3__f_clk_trunk_37_net``
     - G
   * - ``abuf0_a_dout_q[2]``, ``[3]``
     - 2.422
     - 2.511
     - ``clkbuf_3_2__f_clk_trunk_37_net``
     - H

On path A the routed tree runs 0.02 ns ahead of the estimate as far as the gated tree's second level. The second level's ``sg13g2_buf_4`` drives one load, the near-sink buffer that the tree stage put among the four BIST registers, and that net was routed at 1,058 um against its estimated 384 um, round the east end of ``u_rx_ctx0``. The near-sink buffer's input then saw 388 ps of slew at slow (135 ps estimated) and its sinks arrived 0.29 ns late. Paths B to E end the same way, on leaf or level nets at two to three times their estimated length. The earliest sinks, ``u_abuf0``'s read registers on the gated trunk to its fourth tap, take no detour. Their arrival falls 0.09 ns behind the estimate step by step, because the extracted capacitance of those straight trunk and level runs is 0.09 to 0.13 fF/um, against the fitted clock model's 0.169 fF/um. The 0.684 ns of skew is therefore the tree stage's 0.386 ns, plus 0.29 ns of detour at the late end, plus 0.09 ns of model bias at the early end.

.. list-table:: Release 2.0, tree nets on those paths with the largest change of wire capacitance
   :header-rows: 1

   * - net (tree level)
     - driver, loads
     - estimate (pF, um)
     - routed (pF, um)
     - detour
     - paths
   * - ``clknet_3_0__leaf_clk_trunk_33_net`` (gated leaf)
     - ``buf_8``, 6
     - 0.106, 626
     - 0.269, 1,227
     - 1.96
     - B
   * - ``clknet_1_1_0_clk_trunk_31_net`` (gated level 2)
     - ``buf_4``, 1
     - 0.065, 384
     - 0.212, 1,058
     - 2.75
     - A
   * - ``clknet_3_2__leaf_clk_trunk_33_net`` (gated leaf)
     - ``buf_8``, 7
     - 0.108, 637
     - 0.220, 1,331
     - 2.09
     - C, D
   * - ``clknet_3_7_0_clk_trunk_7_net`` (level 4)
     - ``buf_4``, 2
     - 0.053, 316
     - 0.145, 934
     - 2.96
     - E
   * - ``clk_trunk_2_net`` (trunk to the hub)
     - ``buf_16``, 1
     - 0.050, 297
     - 0.089, 528
     - 1.78
     - all
   * - ``clk_trunk_0_net`` (trunk to the hub)
     - ``buf_16``, 1
     - 0.046, 270
     - 0.025, 273
     - 1.01
     - all
   * - ``clknet_0_clk_trunk_37_net`` (gated level 1)
     - ``buf_8``, 4
     - 0.037, 218
     - 0.022, 223
     - 1.02
     - F, G, H
   * - ``clk_trunk_36_net`` (gated trunk)
     - ``buf_16``, 1
     - 0.058, 343
     - 0.047, 346
     - 1.01
     - F, G, H

The same four detours were already in release 2.0's global routes, where the tool read 3.216 ns of insertion and 0.633 ns of skew at slow with the fitted models (``clknet_1_1_0_clk_trunk_31_net`` at 1,109 um there). They could have been found and mended before detailed routing.

Of 261 clock tree pins over 100 ps at typical, 208 are register clock pins, those of the core tree at up to 109.2 ps and those of the gated tree at up to 136.5 ps (``u_bist.last_tp[2]``, behind a near-sink buffer with a slow input), which is sign-off's clock slew. The pins above 150 ps are all inside the trees:

.. list-table:: Release 2.0, clock tree pins over 150 ps at typical (ps)
   :header-rows: 1

   * - pin
     - tree level
     - typical
     - slow
     - fast
   * - ``u_pads.u_pad_spi_sck/p2c``
     - SPI pad
     - 332.5
     - 556.9
     - 213.8
   * - ``clkbuf_0_spi_sck_core/A`` and its diode
     - SPI level 1
     - 294.1
     - 451.2
     - 212.4
   * - ``clk_near_1411462/A``
     - gated near-sink buffer
     - 247.9
     - 387.9
     - 169.5
   * - ``clk_near_1511463/A``
     - gated near-sink buffer
     - 233.2
     - 318.4
     - 180.5
   * - ``clkbuf_leaf_0_rx_clk_core_regs/A``
     - line leaf
     - 232.5
     - 289.7
     - 192.0
   * - ``clk_near_1811466/A``, ``clk_near_1711465/A``
     - gated near-sink buffers
     - 185.1
     - 257.6
     - 141.7
   * - ``clk_near_111449/A``, ``clk_near_211450/A``
     - line near-sink buffers
     - 176.2
     - 218.1
     - 147.1
   * - ``clkbuf_leaf_1_rx_clk_core_regs/A``
     - line leaf
     - 175.7
     - 217.5
     - 146.6
   * - ``clkbuf_4_15_0_clk_trunk_7_net/A``, ``clkbuf_4_14_0_clk_trunk_7_net/A``
     - level 5
     - 171.5
     - 272.4
     - 114.7
   * - ``u_pads.u_pad_rx_clk/p2c``
     - line pad
     - 170.4
     - 271.1
     - 111.6
   * - ``clkbuf_leaf_34_clk_trunk_7_net/A``, ``clkbuf_leaf_35_clk_trunk_7_net/A``
     - leaves
     - 170.2
     - 270.8
     - 112.5
   * - ``clk_near_1911467/A``
     - gated near-sink buffer
     - 152.2
     - 221.1
     - 116.8
   * - ``clkbuf_leaf_51_clk_trunk_7_net/A``, ``clkbuf_leaf_24_clk_trunk_7_net/A``, ``clkbuf_leaf_23_clk_trunk_7_net/A``
     - leaves
     - 151.4
     - 257.0
     - 88.8

By level, the 261 pins are 195 core and 13 gated register clock pins, 17 leaf buffers, 9 gated near-sink buffers, 8 hub branch buffers, 6 line leaves, 4 line near-sink buffers, 2 level-5 buffers, the SPI and line pads, the SPI's first level and its diode.

Sizing the tree on its global routes
------------------------------------

The flow now routes the design globally right after the tree stage, in a session of its own (``flow/grt_clock.tcl``), and works on the tree with the global routes' parasitics and the fitted wire models before the repairs (*Shapinsay-FGX floorplan and flow*, Clock tree, routing and finishing). Each idea was judged on release 2.0's tree stage database at global routing, with ``scripts/check_clock_tree.sh`` and ``make clock-network`` on the stage's own database, before any detailed route.

.. list-table:: Core clock at global routing, slow and fast (ns), and clock network power at typical with release 2.0's workload activity (global routes, the kit's wire models)
   :header-rows: 1

   * - database
     - insertion, skew at slow
     - insertion, skew at fast
     - clock network
   * - release 2.0, globally routed (``5_1_grt``)
     - 3.216, 0.633
     - 1.357, 0.246
     - 9.421 mW
   * - sizing alone, loads over 0.13 ns at slow
     - not measured, 200 buffers sized up in the first round
     - not measured
     - not measured
   * - sizing alone, register loads over 0.17 ns and buffer loads over 0.25 ns
     - 3.045, 0.503
     - 1.319, 0.230
     - not measured
   * - sizing and a buffer ahead of leaves more than 0.40 ns early (release 2.1)
     - 3.045, 0.426
     - 1.319, 0.218
     - 9.497 mW
   * - the same with leaves more than 0.30 ns early
     - 3.149, 0.396
     - 1.360, 0.209
     - not measured

The first sizing trial, with one bound of 0.13 ns on every load, sized up 200 buffers in its first round, most of them ordinary leaves of eight registers at 0.14 to 0.16 ns, so the bound was split. Register and macro clock pins now take 0.17 ns at slow (about 0.107 ns at typical, against the goal of 120 ps), and buffer inputs, whose slew costs only delay, 0.25 ns. That sized up 29 buffers: the leaf and level drivers of the detoured nets (``clkbuf_3_2__f_clk_trunk_33_net`` and ``clkbuf_3_0__f_clk_trunk_33_net`` to ``sg13g2_buf_16``, ``clkbuf_3_7_0_clk_trunk_7_net`` to ``sg13g2_buf_8``), two ``sg13g2_buf_4`` levels and 24 leaves at 0.17 to 0.19 ns. The net ahead of the BIST registers' near-sink buffer (path A) was not detoured on these routes, and the candidate's final routes it at 468 um against its estimated 384 um. The skew that was left, 0.50 ns, lay inside the taps, between ``u_abuf0``'s read registers at 2.54 ns and the latest registers at 2.99 ns, so the pass then delays the early leaves. With a target of 0.40 ns it delayed 11 leaves in two rounds and cost 0.08 mW. A target of 0.30 ns delayed 19 leaves in its last round alone, moved the 99th percentile up by 0.08 ns and took the insertion to 3.149 ns, against the goal of 3.15 ns, for 0.03 ns less skew, so release 2.1 keeps 0.40 ns. No buffer qualified for the feed from higher up the tree on release 2.0's database, and the step stays in the pass for a tree that has one.

.. list-table:: Release 2.1's core clock from stage to stage (ns; global routes with the fitted wire models, extraction as sign-off scales it)
   :header-rows: 1

   * - database
     - insertion, skew at slow
     - insertion, skew at fast
   * - tree stage, placement estimate
     - 2.897, 0.391
     - 1.404, 0.242
   * - after the global-route pass (``5_0_clock``)
     - 3.045, 0.426
     - 1.319, 0.218
   * - after global routing's repairs (``5_1_grt``)
     - 3.047, 0.421
     - 1.318, 0.219
   * - detailed route, extracted (``5_2_route``)
     - 2.916, 0.523
     - 1.289, 0.267
   * - final, extracted (``make check-clock-tree``)
     - 2.913, 0.523
     - 1.288, 0.268

Global routing and the extraction agree at the late end, where the latest sinks are the same mapper and register file registers within 0.13 ns. At the early end the extraction is 0.1 to 0.23 ns earlier than the global routes, on the straight runs whose extracted capacitance lies below the fitted model, and most of all at ``u_regs.tx_prov[170]``, which hangs directly on a fourth-level buffer of the tap behind ``clk_trunk_19``. That one register sets the skew at 0.523 ns; without it, the skew would be 0.456 ns.

The detours are still there. On the final database ``make clock-diagnosis`` finds six tree nets routed at more than 1.8 times their estimated length, among them three of release 2.0's four (``clknet_3_7_0_clk_trunk_7_net`` at 2.95 times, ``clknet_3_2__leaf_clk_trunk_33_net`` at 2.09 and ``clknet_3_0__leaf_clk_trunk_33_net`` at 1.97), but their drivers are now sized for them (``sg13g2_buf_8`` and ``sg13g2_buf_16``), and the net ahead of path A's near-sink buffer is routed at 1.22 times. The latest sink is ``u_rx_ctx0.u_sram/A_BIST_CLK`` at 2.913 ns (0.069 ns after its estimate), the latest registers sit on ``clkbuf_leaf_17_clk_trunk_10_net`` at 2.892 ns, and 172 clock tree pins are over 100 ps at typical, against 261.

Clock network before and after
------------------------------

``make clock-network`` on each release's final database, at the typical corner with its extraction and its own sign-off run's activity, equals sign-off's clock figure to 0.003 mW. The worst slews are the diagnosis' per level, and the insertion and skew those of ``make check-clock-tree``.

.. list-table:: Clock network by part (mW at typical; slews in ps)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2`` on clock nets
     - 45, 172, 192, 427
     - 48, 172, 212, 415
   * - trunk, hub branches and tap balancing
     - 0.939
     - 0.936
   * - core trees below the taps, with their near-sink buffers
     - 6.546
     - 6.631
   * - line clock tree
     - 1.344
     - 1.341
   * - SPI clock tree
     - 0.052
     - 0.052
   * - gated BIST tree (off in the workload)
     - 0.000
     - 0.000
   * - clock network, sign-off's figure
     - 8.881
     - 8.960
   * - core clock insertion and skew at slow (ns)
     - 3.104, 0.684
     - 2.913, 0.523
   * - core clock insertion and skew at fast (ns)
     - 1.307, 0.269
     - 1.288, 0.268
   * - worst core register clock pin, slow, typical, fast
     - 173.0, 109.2, 69.2
     - 172.2, 107.9, 68.7
   * - worst gated register clock pin, slow, typical, fast
     - 236.2, 136.5, 81.2
     - 135.6, 84.3, 58.8
   * - sign-off's clock slew at typical
     - 136.5
     - 107.9

The 11 delay buffers and the 20 more ``sg13g2_buf_4`` came from the global-route pass, and its sized leaves took 12 ``sg13g2_buf_2`` out. The clock network draws 0.08 mW more.

The routed repair
-----------------

Release 2.0's routed repair needed three functional passes. On its routed database only three nets had more than eight loads, and each only through its antenna diodes (``net9781`` with 9 loads, 6 without diodes; ``net9893`` and ``net10817`` with 17, 8 without). The kit's Liberty gives every input, the diode's too, a fanout load of 1 against a limit of 8, and sign-off leaves the pins that drive diodes out of its fanout count. The design repair therefore reported fanout misses that sign-off does not see, and split those nets with ``sg13g2_buf_1`` fanout buffers sized without wires (EST-0027), one of which reached 1.546 ns of slew once routed:

.. code-block:: text

   5_3_eco.log:   [INFO RSZ-0034] Found 16 slew violations.
                  [INFO RSZ-0035] Found 2 fanout violations.
                  [INFO RSZ-0038] Inserted 4 buffers in 12 nets.
   5_3_eco_2.log: [INFO RSZ-0035] Found 1 fanout violations.
                  [INFO RSZ-0038] Inserted 1 buffers in 6 nets.
   5_3_eco_slew_misses.log: slew misses of 5_3_eco_func_2: 33 pins over their limit, 14 of them off the pads

The repair now keeps a net that is over the limit only through its diodes out of the design repair, provided it meets slew and capacitance with the repair's 5% margin, and releases exactly those nets afterwards. It sizes the drivers of the misses that the sign-off constraints find on the routed database before the design repair, not in a third pass. On release 2.0's routed database one pass then left no slew miss off the pads (19 pins over their limit, all on the pads), with no fanout buffer and no loss of setup. Setup repair, which only resizes there, now takes every path within 0.45 ns of a miss, because the release aims at 0.30 ns. With 0.05 ns the candidate's routed repair left one path, from ``u_rx_voter.u_ctx.s5_sel_wb`` through long wires to ``b_din[31]``, at +0.218 ns, and with 0.35 ns it read +0.367 ns estimated and +0.294 ns extracted, because the resized cells' nets are routed again.

.. list-table:: Passes of the routed repair (setup at slow and hold at fast, ns, extracted)
   :header-rows: 1

   * - pass
     - release 2.0
     - release 2.1
   * - routed database, before repair
     - +0.366, +0.020
     - +0.215, +0.055
   * - functional pass 1
     - +0.203, +0.056; 4 fanout buffers, 4 hold buffers, 2 antenna rounds
     - +0.406, +0.058; 6 misses' drivers sized up, 6 cells resized by the design repair and 5 for setup, 1 net kept from the design repair, 1 hold buffer, no antenna round
   * - functional pass 2
     - +0.367, +0.056; 1 fanout buffer
     - not run
   * - functional pass 3, the misses' drivers
     - +0.365, +0.056; 2 drivers sized, 1 buffer
     - not run
   * - slew misses off the pads after the functional passes
     - 0 after pass 3
     - 0 after pass 1
   * - shift-mode hold pass
     - setup +0.598, hold +0.055; 2 delay cells
     - setup +0.545, hold +0.058; 3 delay cells

Timing
------

.. list-table:: Sign-off's worst slacks (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func, release 2.0
     - +0.365
     - +3.865
     - +0.175
     - +0.056
   * - func, release 2.1
     - +0.406
     - +3.877
     - +0.221
     - +0.058
   * - shift, release 2.0
     - +0.598
     - +3.187
     - +0.175
     - +0.055
   * - shift, release 2.1
     - +0.545
     - +3.234
     - +0.221
     - +0.058
   * - bist, release 2.0
     - +0.365
     - +3.865
     - +0.175
     - +0.056
   * - bist, release 2.1
     - +0.406
     - +3.877
     - +0.221
     - +0.058

Port skew is at most 0.187 ns, against 0.387 ns. The BIST reads are timed from the macros' functional clock pins, and ``scripts/bist_clock_skew.tcl`` on the final database finds the BIST clock between 0.077 ns earlier and 0.223 ns later than the functional clock at slow, and between 0.015 ns earlier and 0.122 ns later at fast. With the difference applied, the BIST reads keep at least +0.605 ns of setup (``u_rx_ctx0`` and ``u_tx_ctx1`` port A, at slow) and +1.691 ns of hold (``u_tx_cal`` port A, at fast).

The grid and the drop
---------------------

The grid is release 2.0's. Sign-off's drop, fed at the five bonded pads of each rail, is 3.64 mV on VSS and 2.87 mV on VDD, against 3.82 and 3.07 mV. The IR map at 1.25 times the virus power reads 3.56 mV on VDD and 4.57 mV on VSS, against 3.82 and 4.80 mV. The hot spots are where they were, along ``u_abuf1``'s south edge and beside ``u_tx_ctx1`` and ``u_rx_ctx0``, and they move by a few tenths of a millivolt with the tree's buffers.

.. list-table:: Hot spots of the IR map at 1.25 times the virus power (the five worst of each rail in release 2.1, with release 2.0's worst drop within 10 um)
   :header-rows: 1

   * - rail
     - place (um)
     - where
     - largest loads within 50 um
     - release 2.0 (mV)
     - release 2.1 (mV)
   * - VDD
     - 1310, 1228
     - under ``u_abuf1``'s pin edge
     - ``clkbuf_4_5_0_rx_clk_core_regs``, ``clkbuf_4_13_0_clk_trunk_7_net``
     - 3.48
     - 3.56
   * - VDD
     - 1052, 1236
     - the same rows, west
     - ``clkbuf_4_13_0`` and ``clkbuf_4_15_0`` of the line tree
     - 3.29
     - 3.45
   * - VDD
     - 1210, 1228
     - the same rows
     - ``clkbuf_leaf_11_rx_clk_core_regs``
     - 3.47
     - 3.37
   * - VDD
     - 1103, 888
     - beside ``u_rx_ctx0``
     - the macro, ``clkbuf_1_1_0_clk_trunk_10_net``
     - 3.10
     - 3.19
   * - VDD
     - 1202, 873
     - beside ``u_rx_ctx0``
     - the macro
     - 3.19
     - 3.16
   * - VDD
     - 1078, 1228 (release 2.0's worst)
     - under ``u_abuf1``, west
     - the line tree's levels
     - 3.82
     - 3.44
   * - VSS
     - 1306, 1232
     - under ``u_abuf1``'s pin edge
     - ``clkbuf_4_5_0_rx_clk_core_regs``, ``clkbuf_4_13_0_clk_trunk_7_net``
     - 4.80
     - 4.57
   * - VSS
     - 930, 1187
     - beside ``u_tx_ctx1``
     - ``clk_trunk_14``, ``clkbuf_leaf_43_clk_trunk_16_net``
     - 4.29
     - 4.46
   * - VSS
     - 1063, 1232
     - under ``u_abuf1``, west
     - the line tree's levels
     - 4.53
     - 4.42
   * - VSS
     - 1163, 1232
     - under ``u_abuf1``
     - ``clkbuf_4_14_0_rx_clk_core_regs``
     - 4.24
     - 4.22
   * - VSS
     - 942, 998
     - beside the hub
     - ``clk_trunk_4``, ``clk_trunk_8``
     - 3.99
     - 4.01

Sign-off
--------

The release's run gave ``SIGNOFF OPEN``: 30 checks passed, and the routing top-layer item is open on its ``tool:`` row. It was tried again in this run, and signoff 1.6d reports the same 45 chip pins' own shapes on their TopMetal2 bond pads. ``frozen``, ``rebuilt`` and ``levels`` had nothing to judge. The release's figures equal the candidate's record (record 18 of 18). Its tree stage, detailed route and final databases have the same SHA-256 as the candidate's, and so does its final GDS once the GDS records' dates are left out. The globally routed databases differ in their bytes, although their DEF, cell counts and slacks are the same.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   OPEN  routing      5 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN shapinsay (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

.. list-table:: Goals of release 2.1
   :header-rows: 1

   * - goal
     - bound
     - release 2.0
     - release 2.1
   * - core clock skew at slow (``CLOCK_TREE_GOALS``, ``make check-clock-tree``)
     - at most 0.56 ns
     - 0.684
     - 0.523
   * - core clock skew at fast (the same)
     - at most 0.35 ns
     - 0.269
     - 0.268
   * - core clock insertion at slow (the same)
     - at most 3.15 ns
     - 3.104
     - 2.913
   * - ``clock_slew_ps`` (``[[goal]]``)
     - at most 120
     - 136.5
     - 107.9
   * - ``clock_power_mw`` (``[[goal]]``)
     - at most 10.0
     - 8.88
     - 8.96
   * - ``power_mw`` (``[[goal]]``)
     - at most 131.0
     - 129.85
     - 129.92
   * - ``ir_drop_mv``, VSS (``[[goal]]``)
     - at most 4.65
     - 3.821
     - 3.637
   * - VDD drop, from the check's ``drop/VDD`` item
     - at most 3.45
     - 3.07
     - 2.87
   * - IR map at 1.25 times the virus power, VDD and VSS (``IR_MAP_GOALS``)
     - at most 4.28 and 5.83
     - 3.82, 4.80
     - 3.56, 4.57
   * - ``setup_slack_ns``, every mode at slow (``[[goal]]``)
     - at least +0.30
     - +0.365
     - +0.406
   * - ``hold_slack_ns``, every mode at fast (``[[goal]]``)
     - at least +0.05
     - +0.055
     - +0.058

The own checks in the same ``make signoff`` passed, all 11 of them: ``formal``, ``check-utilization``, ``check-pad-ring``, ``check-tm2-br``, ``check-clock-tree`` (with the release's goals), ``check-signal-layers``, ``scan-shift``, ``four-state``, ``ir-map`` (with the release's goals), ``virus-report`` and ``bist-gatesim``. ``make signoff`` exited with status 0 after 116 minutes, while CI ran on another clone for the first ten of them. ``make views`` then read every view back and ``make final-image`` drew the picture, both with status 0, and the planted-fault case (``tests/cases/bist_gatesim``) failed the BIST with a stuck bit in ``u_rx_ctx1`` at zero delay, slow and fast and one in ``u_tx_cal`` at zero delay, naming each macro, and passed. CI passed 9 of 9 steps on a clean clone of ``bea6b4b`` in about ten minutes. ``signoff lock`` passes with ``tb/`` as locked: 0 of 10 locked files changed, and no pending row off the locked list.

.. list-table:: Rows of ``runs/runs.csv``
   :header-rows: 1

   * - run
     - stage
     - setup slow (ns)
     - hold (ns)
   * - ``candidate_2_1 (4ccbd34)``
     - grt (after the global-route clock pass and the second repair)
     - +0.155
     - +0.257 (slow)
   * - ``candidate_2_1 (4ccbd34)``
     - eco (0.05 ns setup margin)
     - +0.218
     - +0.221 (slow)
   * - ``candidate_2_1 (d25b221)``
     - eco (0.45 ns setup margin)
     - +0.406
     - +0.221 (slow)
   * - ``candidate_2_1 (d25b221)``
     - ``--only ... --record``
     - +0.406
     - +0.058 (fast)
   * - ``release_2_1 (bea6b4b)``
     - grt (after the second repair)
     - +0.155
     - +0.257 (slow)
   * - ``release_2_1 (bea6b4b)``
     - eco (extracted, after the shift pass)
     - +0.406
     - +0.221 (slow)
   * - ``release_2_1 (bea6b4b)``
     - signoff (OPEN on the routing ``tool:`` row alone)
     - +0.406
     - +0.058 (fast)

Not done, or noted
------------------

- The skew at slow keeps 37 ps to its goal. ``u_regs.tx_prov[170]`` hangs directly on a fourth-level buffer of the tap behind ``clk_trunk_19`` and arrives 0.067 ns before the next sink once extracted, while the global routes put it 0.24 ns later, inside the pass's window. The extraction also reads the early sinks' straight runs 0.1 ns faster than the global routes with the fitted models. A wire model for the clock's straight Metal4 and Metal5 runs, or a leaf of its own for registers on level nets, would take this back.
- The pass's feed from higher up the tree found no buffer on this layout, so that step has not yet acted on a real tree.
- The trial with a 0.30 ns leaf window was taken to global routing only. The first sizing trial, with 0.13 ns on every load, was stopped after its first round and not measured further.
- The SPI clock's first buffer input sees 429 ps of slew at typical behind its pad (294 ps in release 2.0), and the line clock's leaves up to 212 ps. Both trees' register clock pins are at 34 and 71 ps, so sign-off's clock slew does not count them, but neither tree was sized on its routes.
- Hold at fast keeps 0.058 ns against its goal of 0.05 ns, the margin that the routed repair keeps.
- The E5 BIST chains (56 and 57 registers against about 267) are as before.
