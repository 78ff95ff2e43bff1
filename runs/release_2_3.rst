Release 2.3
===========

Release 2.3 mends the pad ring. The kit's ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd`` carry contacts 0.085 um and TopVia2 0.5 um from their edges, so they break Cnt.b (0.18 um) and TV2.b (1.06 um) against an abutting pad. Release 2.2 kept a 1 um filler only between two supply pads, and its GDS had Cnt.b markers where ``iovdd_0`` abuts ``rx_clk`` on the east side. Sign-off did not show them, because it reads no cut inside a pad. The floorplan now keeps a 1 um filler (``sg13g2_Filler200``) beside every supply pad in a packed row, and the new own check ``make check-ring-drc`` runs the kit's main and extra decks on the pad ring with the pad cells in full. The RTL, the rest of the flow, the constraints and the goals are release 2.2's. The chip is **not signed off**: sign-off gives ``SIGNOFF OPEN`` with the routing top-layer row, whose reason starts with ``tool:``, as the only item left open.

How the runs went
-----------------

The kit's two decks (``run_drc.py``, density aside, deep mode) were first run on a drawn layout that abuts each supply pad master with each pad master that the ring uses, in both orders (44 pairs). They found Cnt.b and TV2.b at IOVdd|IOVdd, IOVdd|IOVss, IOVdd|In, IOVdd|Vdd, IOVdd|Vss, Vdd|Vdd and Vdd|IOVdd (left pad's east edge against right pad's west edge, both unrotated), and neither rule with a 1 um ``sg13g2_Filler200`` between every pair. A flat run of both layouts gave the same Cnt.b and TV2.b markers. The floorplan change is commit ``1349c39``. The north and east rows now take 1446 of their 1447 um, so every pad keeps its side.

``make finish NUM_CORES=8`` built the candidate from ``1349c39`` in a clean clone, into an empty build folder. A second clean clone of the commit before (``e638669``) was built the same way to give the ring check its bad input. The supply pads of the east and north rows moved by up to 2 um, so ``scripts/power_sources.tcl`` printed the drop check's sources again from the candidate. The candidate's figures were written to ``runs/signoff.csv`` by ``signoff run signoff/shapinsay.toml --only bench,size,slack,exceptions,routing,power,placement,constrained,electrical,clocks,sdc,ir,goals --record``, and the record was committed as ``2984424``, which is release 2.3. That commit also makes sign-off run the kit's extra rules on every run (``[decks] extra_rules``).

``make signoff NUM_CORES=8`` then ran once in another clean clone of ``2984424``, into a build folder that nothing else wrote. It exited with status 0 after 88 minutes, and ``make views``, ``make final-image`` and the planted-fault BIST case then ran in the same checkout, each with status 0. The release reproduced the candidate: the tree stage, routed and final databases and the scan chain list have the same SHA-256, and the two GDS files hold the same layout (KLayout's layout comparison), though their bytes differ.

.. list-table:: Runs of this round
   :header-rows: 1

   * - run
     - layout
     - result
   * - both decks on abutting pad pairs, and with 1 um fillers
     - drawn, 44 pairs each
     - Cnt.b and TV2.b at seven pairs abutting, none with fillers
   * - ``make check-ring-drc`` on the old layout
     - a clean clone of ``e638669``
     - fails: 41 Cnt.b markers from (1849.200, 803.003), where ``iovdd_0`` meets ``rx_clk``
   * - ``make check-ring-drc`` on the candidate
     - a clean clone of ``1349c39``
     - passes
   * - sign-off's drc with the extra rules on the old layout
     - a clean clone of ``e638669``
     - passes in 1033 s; the pads, fillers and corners are black boxes to it
   * - candidate, ``--only ... --record``
     - the candidate's final views
     - 12 groups pass, routing open on the ``tool:`` row, goals 9 of 9; ``runs/signoff.csv`` renewed
   * - release, ``make signoff``
     - a clean clone of ``2984424``
     - ``SIGNOFF OPEN``, 30 passed, routing ``tool:`` row alone; record 18 of 18, goals 9 of 9, 12 of 12 own checks; exit status 0 after 88 minutes

The ring check
--------------

``scripts/check_ring_drc.py`` cuts the four sides of the ring out of the final GDS, each from the die edge to 10 um inside the ring, keeping whole every cell that lies inside the cut. It runs ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc`` on the cut, and on a layout that holds each kit cell of the ring alone, a pad with its bond pad as placed. Its verdict on the old and the new layout:

.. code-block:: text

   old:  miss: metal1_pin_Offgrid, 228 markers in sg13g2_IOPadOut30mA, which the kit's cell breaks alone
         finding: Cnt.b: 41 markers at (1849.200, 803.003); (1855.660, 803.003); (1852.940, 803.003) and more
         FAIL check_ring_drc: 1 finding
   new:  miss: Pad.d1R, a recommended rule, 125 markers
         miss: Pad.fR_M2, a recommended rule, 473 markers
         miss: Pad.fR_M3, a recommended rule, 61 markers
         ...
         miss: Pad.fR_TM2, a recommended rule, 85 markers
         miss: Pad.kR, a recommended rule, 1260 markers
         miss: metal1_pin_Offgrid, 228 markers in sg13g2_IOPadOut30mA, which the kit's cell breaks alone
         ring markers: 0 counted, 2187 of recommended rules, 228 of kit cells alone, 4169 left to sign-off
         PASS check_ring_drc

The 4169 markers left to sign-off are fill rules (GFil, M1Fil to M5Fil, TM1Fil, TM2Fil) on fill shapes that the cut itself shortens, in the band from 5 to 10 um inside the ring. Sign-off reads that area in the whole GDS and passed it. The misses are the kit's. Every ``sg13g2_IOPadOut30mA`` has twelve Metal1 pin shapes off the 5 nm grid in its clamp cells. Pad.d1R (11.2 um from a pad opening to Activ, recommended) falls on the Activ of the pad cells and fillers beside each bond pad, and the 80 um pad pitch with 70 um bond pads leaves 5 um. Pad.kR (no TopVia2 under a pad opening, recommended) falls inside the kit's bond pad cell. Pad.fR on every metal (7 um of exit metal, recommended), which sign-off notes and does not count, comes where each bond pad meets its pad cell. The counts are those of the decks' deep mode, which gives a marker inside a cell once for each variant of that cell, so they are not counts of places.

The test case ``tests/cases/check_ring_drc`` draws a ring of corner cells and fillers with an input pad, an IOVdd pad and an input pad on its south row, each pad with its bond pad. With the pads abutting the check fails on 82 Cnt.b markers, and with 1 um fillers beside the IOVdd pad it passes. The case took 8 min 13 s with two threads for each of its two rings, so it runs in ``make test-own-checks`` and not in CI. The kit's extra deck once stopped on a segmentation fault (exit status 11) when the runner gave it fifteen threads, and the check therefore holds the decks to four; the check reports such a stop as a finding.

Results
-------

.. list-table:: Goals and limits, release 2.2 and release 2.3
   :header-rows: 1

   * - figure
     - bound
     - release 2.2
     - release 2.3
   * - core clock skew at slow (``CLOCK_TREE_GOALS``)
     - at most 0.56 ns
     - 0.502
     - 0.435
   * - core clock insertion at slow
     - at most 3.15 ns
     - 2.849
     - 2.953
   * - core clock skew at fast
     - at most 0.35 ns
     - 0.208
     - 0.199
   * - ``clock_slew_ps`` (``[[goal]]``)
     - at most 120
     - 104.3
     - 103.4
   * - ``clock_power_mw`` (``[[goal]]``)
     - at most 10.0
     - 9.18
     - 9.38
   * - ``power_mw`` (``[[goal]]``)
     - at most 131.0
     - 130.07
     - 130.23
   * - ``ir_drop_mv``, VSS (``[[goal]]``); VDD from the drop check's VDD item
     - at most 4.65; 3.45
     - 3.18; 2.76
     - 3.47; 2.80
   * - IR map at 1.25 times the virus power, VDD and VSS (``IR_MAP_GOALS``)
     - at most 4.28 and 5.83
     - 3.43, 3.99
     - 3.49, 4.36
   * - ``setup_slack_ns``, every mode at slow (``[[goal]]``)
     - at least +0.30
     - +0.564 (+2.161 in shift)
     - +0.511 (+0.521 in shift)
   * - ``hold_slack_ns``, every mode at fast (``[[goal]]``)
     - at least +0.05
     - +0.059
     - +0.053
   * - port skew
     - 0.5 ns (line), 1.5 ns (SPI)
     - 0.182
     - 0.207
   * - pad ring, the kit's main and extra decks (``make check-ring-drc``)
     - no marker counted
     - Cnt.b, 41 markers
     - none

The layout is release 2.2's placed and routed again around pads that moved by up to 2 um, so every figure moved a little. The worst setup path at slow is now ``u_rx_voter.u_ctx.s5_sel_wb`` to ``b_din[9]`` at +0.511 ns, in the functional and BIST modes. In shift mode the worst is ``rst_n`` to the transmit line registers' reset pins at +0.521 ns within their 5 ns bound, where release 2.2 had +2.161 ns. The worst hold path at fast is ``u_rx_voter.abuf0_a_din[18]`` into ``u_abuf1``'s port A at +0.053 ns. The routed repair found 8 slew misses of the functional constraints, sized four drivers, kept four nets over the fanout limit only through their diodes from the design repair, and left setup at +0.511 ns and hold at +0.053 ns, extracted. Global routing had no overflow, and detailed routing ended with no violation and 276 antenna diodes.

The IR hot spots are where release 2.2 had them, along the south edge of ``u_abuf1`` for VSS and by ``u_tx_ctx1``, ``u_abuf1`` and ``u_rx_ctx0`` for VDD (``runs/ir_map_release_2_3.png``).

The scan chains of this layout hold 265 to 274 registers on the core clock (chain 7 the longest), 56 and 57 behind the BIST clock gate, 89 on the SPI clock and 183 and 171 on the line clock. The memory BIST's clock pins arrive -0.029 to +0.301 ns after the functional ones at slow and +0.002 to +0.144 ns at fast (``scripts/bist_clock_skew.tcl`` on the candidate's final database, which is the release's), so the BIST reads keep at least +0.609 ns of setup and +1.723 ns of hold.

The own checks in the same ``make signoff`` passed, all 12 of them: ``formal``, ``check-utilization``, ``check-pad-ring``, ``check-ring-drc``, ``check-tm2-br``, ``check-clock-tree`` (with the release's goals), ``check-signal-layers``, ``scan-shift``, ``four-state``, ``ir-map`` (with the release's goals), ``virus-report`` and ``bist-gatesim``. Sign-off's drc, now with the kit's extra rules, took 905 s and passed, noting the 802 Pad.fR markers where a bond pad meets its pad cell. The planted-fault case failed the BIST with a stuck bit in ``u_rx_ctx1`` at zero delay, slow and fast, and with one in ``u_tx_cal`` at zero delay, each time naming the macro. Coverage reached 99.36% of lines and 98.71% of branches, the mutants 27 of 30 and 18 of 20, and gatesim 24 of 24 items.

.. list-table:: Rows of ``runs/runs.csv``
   :header-rows: 1

   * - run
     - stage
     - setup slow (ns)
     - hold (ns)
   * - ``release_2_3 (2984424)``
     - grt (after the second repair)
     - +0.265
     - +0.276 (slow)
   * - ``release_2_3 (2984424)``
     - eco (extracted, after the shift pass)
     - +0.511
     - +0.177 (slow)
   * - ``release_2_3 (2984424)``
     - signoff (OPEN on the routing ``tool:`` row alone)
     - +0.511
     - +0.053 (fast)

Not done, or noted
------------------

- Sign-off's drc reads no cut inside a pad, filler or corner cell, so it cannot see a rule broken where two of the kit's cells abut. ``make check-ring-drc`` stands in for it on the ring. The item is not in the pending list, since sign-off's check passes.
- The recommended rules Pad.d1R, Pad.kR and Pad.fR are broken by the kit's bond pad and pad cells as the flow places them, and the Metal1 pins of ``sg13g2_IOPadOut30mA`` are off grid in the kit's cell. They are listed as misses with their counts and were not mended.
- The ring check takes about 20 minutes on the release, nearly all of it in the extra deck.
