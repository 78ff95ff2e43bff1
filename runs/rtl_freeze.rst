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

Early match and shared read registers after the freeze
------------------------------------------------------

Release 1.0 missed setup at the slow corner by 0.030 ns at two endpoints in the functional and BIST modes (*Release 1.0*). The path ran from the transmit voter's write-back address (``u_mapper.u_ctx.b_addr``, which the alarm output shares) through the compare with the S4 sub-slot to the word-wide select of the forwarded context and into ``s5_data``. One ``nand4_1`` drove the select of all 54 bits with a 2.24 ns slew. The same release missed the starting utilization band, at 54.17%, because the context stage had added 178 registers and the die was held.

Two RTL changes answer these, with the function at the pins unchanged:

* ``ctx_voter`` compares one cycle early. S3 compares its sub-slot with the registers that will hold the hits in S5, in the write-back register and in the first history entry when the hit reaches S4, and S4 receives the matches as registers. The word-wide select is a one-hot register with a copy for each byte lane (kept in synthesis), so the S4 select starts at a register and drives eight bits. The alarm output takes its sub-slot from its own copy of the write-back address, loaded by hits only, so the alarm decode no longer loads the address that the compares read. Read issue to write-back stays at five cycles.
* The memory BIST compares the datapath's own read registers at the macro pins (``s4_mac`` and ``b_cap`` in each voter, the calendar registers ``s2_cal`` and ``t2_cal``, and the transmit buffer registers ``buf0_q`` and ``buf1_q``) instead of copies of its own. Only port A of the alignment buffers, which the datapath never reads, keeps BIST capture registers. This removed 352 flip-flops and gave every macro read pin exactly one load.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this change
   * - flip-flops after synthesis
     - 3,782
     - 3,477
   * - cell area, flops at 49 um²
     - 282,071 um²
     - 261,619 um²
   * - starting utilization in a 1300.32 um core
     - 54.17%
     - 52.96%
   * - loads on a macro read pin
     - 2 (datapath and BIST)
     - 1

Equivalence was checked by a reader who had no part in the change (*Shapinsay-FGX design review*, Early match and shared read registers). The new assertions pin each early match and select to the S4 compare that it replaces, and the alarm copy to ``b_addr`` while ``alarm_set`` is high. The bench passed 17 of 17 items on the changed RTL with its assertions on. The forward run at distances 1 to 5 fails copies of the RTL with the distance 1 or distance 4 forwarding removed, now built without the RTL's assertions so that the bench's own compare must catch them, and ``tests/cases/r2_write_back_bound`` still fails its six-cycle copies on the R2 assertion.

A datapath reset requested through ``CONTROL`` during BIST now clears the registers that the BIST compares, so the result of such a run is invalid. The specification says so.

Slot validity after release 2.1
-------------------------------

On release 2.1's RTL, a line whose ``rx_frame`` markers come early while the fine-grain frames go on unbroken in the payload stopped the egress for good. Such a line is legal, because the core counts words from each marker, and the hunter rightly stays in lock on it. The early markers add overhead words, so the receive payload falls behind the egress, whose timing comes from the transmit FIFO. The hunter made a slot valid at the framing word that starts its ingress frame, so the egress could start a frame on a slot whose positions were still being written, send words of the frame four slots earlier, and, once an egress frame started on a slot that was not valid, stop until the hunter left lock. Only the step from pre-lock to lock restarted it.

The change (``8efb9e6``) makes a slot valid at the framing word that ends its frame in lock or loss, leaves only slots k - 2 and k - 1 valid at a lock, and restarts a stopped mapper, as a lock does, at the next framing word that the hunter processes in lock or loss. A new assertion holds that such a framing word never starts a slot that the running egress has not finished reading. The synthesized netlist has 15,242 cells against 15,269, since the lock no longer sets all four valid bits.

The ``hunt`` run now sends bursts of nine-word ODU0 frames and 3.7 ms of 5848-word frames after its old part. On the RTL before the change it fails from the first burst (egress data where the model expects an idle frame, ``STATUS`` 0x6, no data after the burst, and no restart in the slip). On the changed RTL every run passes, and in the slip the egress stops once and restarts at the next framing word. The assertion that ports A and B never meet on one address did not fire on the old RTL in these runs, because with ``tx_clk`` equal to ``rx_clk`` the distance between the two sides moves in steps of eight overhead words, so whether the ports meet depends on where the two sides start, and these runs did not start where they do. The change was reviewed by a reader who had no part in it (*Shapinsay-FGX design review*, Slot validity).
