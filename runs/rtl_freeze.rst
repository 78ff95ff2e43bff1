RTL freeze
==========

The RTL is frozen as it stands in commit ``0d53adf`` (the 20 files of ``rtl/`` in ``design.json``'s order). Both full passes to a sealed GDS were built from it, and neither sign-off run called for an RTL change: every miss in them comes from the floorplan, the flow scripts, the fill or the constraints. Scan stitching, the scan gating at the chain ends and the repair cells are added by the flow and stand under ``[[inserted]]`` in the sign-off configuration, so the RTL carries only the scan ports and the tied scan inputs of the output multiplexers.

From this point on, CI runs the coverage check (``signoff run --only coverage``) on every landing beside the bench and the mutants. The run before the freeze passed 3 of 3 items in 822 s. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit message and in a run record.

Known points of the frozen RTL that no check has asked to change:

* three files carry Verilator lint comments (``PINCONNECTEMPTY`` and ``SYNCASYNCNET``), which the design check accepts,
* the five mutant survivors listed in ``signoff/pending`` change nothing that the pins show under the specification,
* the line FIFO proof with independent resets is still undecided.

Context pipeline stage after the freeze
---------------------------------------

The third full pass missed setup at the slow corner by 0.797 ns in its sign-off run, and by about 0.15 ns after every repair that the flow can make. The worst path runs in the receive voter's context loop, from the registered macro read data (``u_core.u_rx_voter.u_ctx.s4_mac``) through the parity of each half, the forward multiplexer, the history compare and the state decode to the write-back register (``b_din``). Bit i of the read data and bit i of the write data lie within about 10 um of each other along the macro's 703 um pin edge, so the per-bit part of the path is short. The delay is in the terms that gather bits from the whole edge and fan back out across it: the parity that selects the cleared context, the history compare and the state decode. No placement change removes that distance, so the loop was shortened in the RTL.

``ctx_voter`` now has one register stage ahead of the loop. S4 registers the macro data, checks the parity of both halves and compares the hit's sub-slot with the hits in S5, in the write-back register and in both history entries. A write at distance 2 to 4 replaces the macro data there. S5 registers that context, the parity verdict as one bit and the word, and holds the one-cycle update, whose forward multiplexer now has two inputs (the write-back register for a hit one cycle behind, else the S5 register). S6 is the write-back register. Read issue to write-back grows from four cycles to five, which is the limit in R2 of *Shapinsay-FGX design review*. The macro read does not return a write at distances 1 to 4, and the second history entry now carries its sub-slot and valid bit, so distance 4 is forwarded. Host accesses still take port B only in cycles without a write-back, now judged on the S5 hit. The transmit mapper keeps its egress word behind the update with one more word stage (T6), and counts up to nine words in flight. The registers keep their names (``u_ctx``, ``s4_mac``, ``b_din``, ``b_addr``, ``wb_*``, ``h1_*``, ``h2_*``), which the run records and the pending list use.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - with the S5 stage
   * - read issue to write-back
     - 4 cycles (S2 to S5)
     - 5 cycles (S2 to S6)
   * - distances forwarded
     - 1 to 3
     - 1 to 4
   * - forward multiplexer in the loop
     - four inputs
     - two inputs
   * - parity check of the read data
     - in the loop
     - in S4
   * - flip-flops added, counted in the RTL
     -
     - 82 in each voter, 37 in the mapper
   * - transmit words in flight
     - up to 8
     - up to 9
   * - bench runs
     - 11
     - 12 (``forward`` added)
   * - line and branch coverage
     - 99.326% and 98.658% (884 of 890, 294 of 298)
     - 99.351% and 98.693% (919 of 925, 302 of 306)
   * - mutants caught, all and control
     - 25 of 30 and 18 of 20 (third pass)
     - 27 of 30 and 18 of 20

The R2 assertion in ``ctx_voter`` now checks the bound itself: a hit is written back in S4, S5 or S6, so at most five cycles from its read issue, and two further assertions pin the write-back register to S6. The test case ``r2_write_back_bound`` builds the testbench on a copy of the RTL with one more register between the macro read and S4 and expects the R2 assertion to fail. The first failure stops the run in the receive voter at 1,303,583 ns (line 510 of the copy), and with Verilator's error limit raised the transmit voter fails it too, at 1,308,825 ns. The ``forward`` run hits ten sub-slots twice in a frame, two at each distance of 1 to 5 positions, and two more across the frame boundary, first with the line at 100 MHz and then at the core period, where one position is one core cycle. Against copies of the RTL with the forwarding of one distance removed in one direction, it failed in all eight cases (distances 1 to 4, each direction), on a context read for the receive voter and on the egress words for the transmit voter.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1978 s
   PASS  coverage     3 of 3 items passed, 1980 s
   figures: bench_cycles=49566 bench_words_per_kcycle=1000
   [1303583.0] %Error: ctx_voter.sv:510: Assertion failed in shapinsay_tb.dut.u_core.u_rx_voter.u_ctx: 'assert' failed.
   [1308825.0] %Error: ctx_voter.sv:510: Assertion failed in shapinsay_tb.dut.u_core.u_mapper.u_ctx: 'assert' failed.
   PASS  mutants      2 of 2 items passed, 2286 s

The mutant draw moved with the edited expressions. Its survivors are the hunter's ``bad_count`` bit, the scan output multiplexer select and the BIST clock gate's test enable as before, and in the control draw the receive calendar's ``cal_busy`` stuck at 0 and the missing reset of the transmit voter's ``spi_ack``.

Not run for this change: synthesis, the layout and its timing, so the slack that the stage gains is not measured, and the gate-level runs. The channel widths in *Shapinsay-FGX floorplan and flow* were derived from the voters' earlier flip-flop counts.
