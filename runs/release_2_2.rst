Release 2.2
===========

Release 2.2 mends the egress mapper's slot rule and lays the design out again from the changed RTL with release 2.1's flow. A line whose ``rx_frame`` markers come early, while the fine-grain frames go on unbroken in the payload, used to stop the egress for good with the hunter still in lock. A slot is now valid once its ingress frame has been written in full, and a mapper that has stopped in lock or loss restarts at the next framing word (*RTL freeze*, Slot validity after release 2.1). The flow, the constraints, the clocks, the port budgets and the goals are release 2.1's. The chip is **not signed off**: sign-off gives ``SIGNOFF OPEN`` with the routing top-layer row, whose reason starts with ``tool:``, as the only item left open. Every goal is met.

How the runs went
-----------------

The RTL change is commit ``8efb9e6``. ``make finish NUM_CORES=8`` built the candidate from it in a clean clone, into an empty build folder, in 38 minutes. The testbench and document commits followed, and the candidate's figures were written to ``runs/signoff.csv`` by ``signoff run signoff/shapinsay.toml --only bench,size,slack,exceptions,routing,power,placement,constrained,electrical,clocks,sdc,ir,goals --record`` on that layout, with the new testbench. The record was committed as ``c7fbe13``, which is release 2.2.

``make signoff NUM_CORES=8`` then ran once in another clean clone of ``c7fbe13``, into a build folder that nothing else wrote, and exited with status 0 after 56 minutes. ``make views``, ``make final-image`` and the planted-fault BIST case ran in the same checkout after it, each with status 0. CI ran on a third clean clone of ``c7fbe13`` while the release was building and passed 9 of 9 steps in 288 s.

The release reproduced the candidate. The tree stage, routed and final databases of the two builds have the same SHA-256, and so does their scan chain list.

.. list-table:: Runs of this round
   :header-rows: 1

   * - run
     - layout
     - result
   * - bench on the RTL before and after the change
     - none
     - ``hunt`` fails before (5963 errors from the first burst) and passes after; the other eleven runs pass both
   * - candidate, ``make finish``
     - a clean clone of ``8efb9e6``
     - exit status 0
   * - candidate, ``--only ... --record``
     - the candidate's final views
     - 12 groups pass, routing open on the ``tool:`` row, goals 9 of 9; ``runs/signoff.csv`` renewed
   * - release, ``make signoff``
     - a clean clone of ``c7fbe13``
     - ``SIGNOFF OPEN``, 30 passed, routing ``tool:`` row alone; record 18 of 18, goals 9 of 9, 11 of 11 own checks; exit status 0

The testbench
-------------

The ``hunt`` run keeps its old part and then resets the chip four times, each time with a random plan of 4 to 40 sub-slots, the bring-up of the integration notes and ``VOTE_DEPTH`` + 2 multiframes of regular frames. Three times it then sends nine-word ODU0 frames, each with one payload word, for 3 to 8 fine-grain frame times, and the fourth time 5848-word frames for 3.7 ms. The model follows the new rules, and an egress framing word that races an ingress framing word within 100 to 400 ns at the pins is settled by snapshot and replay (the testbench guide, Slot races). On the RTL before the change the run fails from the first burst:

.. code-block:: text

   ERROR 2465411.0 ns: tx word seen frame 0 data 431b, expected frame 0 data 0000 (fpos 20 mfi 1 data frame 0 slot 3)
   ERROR 2590901.0 ns: STATUS 00000006, expected 0000000e
   ERROR 2596701.0 ns: egress carries no data after the burst

and, with the bursts left out in a scratch copy, in the slip:

.. code-block:: text

   ERROR 4509411.0 ns: tx word seen frame 0 data 16f3, expected frame 0 data 0000 (fpos 20 mfi 1 data frame 0 slot 3)
   ERROR 4619551.0 ns: 0 data frames in 100 us of slip

On the changed RTL the run passes. In the slip the egress stops once, and its restart reaches the pins 210 ns after the next ingress framing word. In the third burst it stopped and restarted once as well:

.. code-block:: text

   5793901.0 ns: 47 data frames after the burst
   10957901.0 ns: slip over, 1 egress restarts after a stop, 63 slot races, 1 taken back, 0 unconfirmed
   summary: 1095926 transmit words checked, 1095926 matched, 498705 data words, 186 reads checked

The ``hunt`` run also passes at ``VOTE_DEPTH`` 7, which needed the model's contexts to take a third half. The twelve runs take about 21 s together, the ``hunt`` run about 9 s of it, and its watchdog is 15 ms. The assertion that buffer ports A and B never use one address in one cycle did not fire on the old RTL in these runs or in a 6 ms scratch slip. With ``tx_clk`` equal to ``rx_clk`` the two sides' distance moves in steps of eight overhead words, so whether the ports meet depends on where the two sides start, and these runs did not start where they do.

Results
-------

.. list-table:: Goals and limits, release 2.1 and release 2.2
   :header-rows: 1

   * - figure
     - bound
     - release 2.1
     - release 2.2
   * - core clock skew at slow (``CLOCK_TREE_GOALS``)
     - at most 0.56 ns
     - 0.523
     - 0.502
   * - core clock insertion at slow
     - at most 3.15 ns
     - 2.913
     - 2.849
   * - core clock skew at fast
     - at most 0.35 ns
     - 0.268
     - 0.208
   * - ``clock_slew_ps`` (``[[goal]]``)
     - at most 120
     - 107.9
     - 104.3
   * - ``clock_power_mw`` (``[[goal]]``)
     - at most 10.0
     - 8.96
     - 9.18
   * - ``power_mw`` (``[[goal]]``)
     - at most 131.0
     - 129.92
     - 130.07
   * - ``ir_drop_mv``, VSS (``[[goal]]``); VDD from the drop check's VDD item
     - at most 4.65; 3.45
     - 3.64; 2.87
     - 3.18; 2.76
   * - IR map at 1.25 times the virus power, VDD and VSS (``IR_MAP_GOALS``)
     - at most 4.28 and 5.83
     - 3.56, 4.57
     - 3.43, 3.99
   * - ``setup_slack_ns``, every mode at slow (``[[goal]]``)
     - at least +0.30
     - +0.406
     - +0.564 (+2.161 in shift)
   * - ``hold_slack_ns``, every mode at fast (``[[goal]]``)
     - at least +0.05
     - +0.058
     - +0.059
   * - port skew
     - 0.5 ns (line), 1.5 ns (SPI)
     - 0.187
     - 0.182
   * - synthesized cells, logic cells
     - 62,000
     - 15,269; 13,782
     - 15,242; 13,771

The worst setup path at slow is now the read of ``u_abuf1`` port A into its read register (``A_DOUT[6]`` to ``abuf1_a_dout_q[6]``) at +0.564 ns, in the functional and BIST modes. The worst hold path at fast is ``u_rx_voter.u_ctx.b_din[2]`` to the scan input of ``b_din[1]`` at +0.059 ns. The routed repair found 19 slew misses off the pads before its pass, sized six drivers and added one buffer, kept four nets over the fanout limit only through their diodes from the design repair, and left setup at +0.564 ns and hold at +0.059 ns, extracted. Global routing had no overflow, and detailed routing ended with no violation and 280 antenna diodes.

The IR hot spots are where release 2.1 had them, along the south edge of ``u_abuf1`` and beside ``u_tx_ctx1`` for VSS, and by ``u_rx_ctx0``, ``u_tx_ctx1`` and ``u_abuf1`` for VDD (``runs/ir_map_release_2_2.png``).

The scan chains of this layout hold 265 to 271 registers on the core clock (chain 7 the longest), 56 and 57 behind the BIST clock gate, 89 on the SPI clock and 183 and 171 on the line clock, 3,493 in all. The memory BIST's clock pins arrive -0.180 to +0.297 ns after the functional ones at slow and -0.074 to +0.129 ns at fast (``scripts/bist_clock_skew.tcl`` on the release's final database), so the BIST reads keep at least +0.665 ns of setup and +1.678 ns of hold.

The own checks in the same ``make signoff`` passed, all 11 of them: ``formal``, ``check-utilization``, ``check-pad-ring``, ``check-tm2-br``, ``check-clock-tree`` (with the release's goals), ``check-signal-layers``, ``scan-shift``, ``four-state``, ``ir-map`` (with the release's goals), ``virus-report`` and ``bist-gatesim``. The planted-fault case failed the BIST with a stuck bit in ``u_rx_ctx1`` at zero delay, slow and fast, naming the macro. Coverage reached 99.36% of lines and 98.71% of branches, the mutants 27 of 30 and 18 of 20, and gatesim 24 of 24 items, the ``hunt`` run's bursts and slip included.

.. list-table:: Rows of ``runs/runs.csv``
   :header-rows: 1

   * - run
     - stage
     - setup slow (ns)
     - hold (ns)
   * - ``release_2_2 (c7fbe13)``
     - grt (after the second repair)
     - +0.449
     - +0.278 (slow)
   * - ``release_2_2 (c7fbe13)``
     - eco (extracted, after the shift pass)
     - +0.564
     - +0.152 (slow)
   * - ``release_2_2 (c7fbe13)``
     - signoff (OPEN on the routing ``tool:`` row alone)
     - +0.564
     - +0.059 (fast)

Not done, or noted
------------------

- The testbench shows the mend through the egress words, ``STATUS`` and the restarts. The R1 address assertion itself never fired on the old RTL here, so no run shows the two ports meeting.
- The new assertion, that a framing word in lock or loss never starts a slot that the running egress has not finished reading, can fire only if the ingress gains a frame on the egress, which no pin sequence does while ``tx_clk`` is ``rx_clk`` returned. No bench run reaches it. It fired on a scratch RTL made to break it and, in the review, with the mapper held off the FIFO for 4 us by a forced input. It does not check frames that start in pre-lock (finding V4 of the design review).
- The review of the change found no fault in the RTL and four low findings, three sentences of the specification, now corrected, and the reach of the new assertion (*Shapinsay-FGX design review*, Slot validity).
- The ``hunt`` run was run at ``VOTE_DEPTH`` 7 on a copy of the RTL and model outside sign-off, and the layout and sign-off are of depth 5 only.
- A mutant survivor in the hunter (``bad_count`` bit 1 held at 0 while pre-lock counts good words) changes nothing that the pins show, since the lock clears ``bad_count``, but it was not proved so.
- Hold at fast keeps 0.059 ns against its goal of 0.05 ns, and the E5 BIST chains are as before. The SPI and line clock trees were not sized on their routes, as in release 2.1.
