Shapinsay-FGX design review
===========================

The plan was reviewed against the requirements before design work started, and again later by a second reading of the plan. Each finding below is a case that fails on the plan as first written. The table gives the fix that the specification now carries and the testbench run, assertion or flow check that covers it. Run names are those of the testbench's run list. Assertions are carried in the RTL and are checked in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A four-frame buffer cannot align sub-slots of multiframe phases 0 and 4 to one egress multiframe, and a reader four frames behind reads the entry being written. Early ``rx_frame`` markers slow the receive payload while the hunter stays in lock, so an egress that counts a slot as valid from the start of its ingress frame reads entries not yet written.
     - high
     - The egress frame runs two fine-grain frames behind the ingress frame, with one offset for all sub-slots set at each restart. Each sub-slot keeps its own phase on egress. A slot is valid only once its ingress frame is written in full, and a mapper that has stopped in lock or loss restarts at the next framing word.
     - run ``remap`` (phases 0, 4 and 7, remap of source position 255 to egress position 0); run ``hunt`` (a burst of short ODU0 frames and a steady slip of early markers); assertions that buffer ports A and B never use one address in one cycle and that a framing word processed in lock or loss never starts a slot that the running egress has not finished reading
   * - R2
     - With the buffer offset held in the transmit context, the buffer read falls inside the transmit loop, and read issue to write-back grows to six cycles, past the limit of five.
     - high
     - The buffer address comes from the calendar and the common slot, so the buffer read runs beside the context read.
     - run ``vote`` (transmit back-to-back hits with changing overhead); assertion that read issue to write-back is at most five cycles
   * - R3
     - An SPI context write meets a write-back on port B, or a write-back in flight overwrites it.
     - medium
     - Context writes are taken only while the direction is disabled and drained. Host reads use port B in cycles without a write-back and can be up to four updates old.
     - run ``contexts``; assertion that SPI and the pipeline never drive port B in one cycle
   * - R4
     - A throughput figure taken at the pins reads 1000 words per 1000 cycles even while the core stalls and the receive FIFO overflows.
     - medium
     - ``words_per_kcycle`` counts only transmit words that match the model, and an overflow or mismatch fails the run.
     - run ``saturate``, and a planted stall once every 100 cycles that must fail it
   * - R5
     - Forwarding from the write-back register alone misses a hit three cycles later, whose macro read falls on the edge of the write.
     - high
     - The write-back register and a history of the last two writes cover distances 1 to 4.
     - run ``vote`` (distances 1 to 5, at 100 MHz and at the core period)
   * - R6
     - Contexts are never cleared, so a start from random memory flags parity on most sub-slots, and clearing them while the line runs overflows the receive FIFO.
     - high
     - The core clears all contexts after ``rst_n`` or a datapath reset before it is ready, and drops line words and sends idle until then.
     - gate simulation from random and all-ones starts; run ``resets`` (datapath reset in mid-traffic)
   * - R7
     - The macros forbid an access one cycle either side of a ``BIST_EN`` change, so an asynchronous ``bist_mode`` in mid-traffic breaks them, and BIST leaves the calendars zero.
     - medium
     - ``bist_mode`` is sampled only in reset. BIST starts after one reset and ends with another, and the calendars and contexts do not survive it.
     - run ``bist``; assertion that all macro enables are low around every ``BIST_EN`` edge; BIST on the final netlist
   * - R8
     - A line reset alone clears the receive FIFO's write pointer but not the core's read pointer, so the core sees phantom words.
     - high
     - Each FIFO's reset spans both domains, and the FIFO takes words only after both sides have left reset.
     - run ``resets`` (line reset at several FIFO fills); proof of the FIFO with independent resets (``make formal``)
   * - R9
     - ``rst_n`` does not reach the SPI front end, so a frame that spans a reset completes after it.
     - medium
     - The front end is reset by ``rst_n`` and ``spi_cs_n``, and a frame that overlaps a reset is dropped.
     - run ``spi`` (``rst_n`` pulse at each bit of a write and a read frame)
   * - R10
     - The north edge cannot hold the transmit and buffer macro pairs side by side at 53% utilization.
     - high
     - The transmit pair stands upright at the northwest. The floorplan script fails when a row of macros, channels and halos is longer than the core side.
     - placement in CI; floorplan check script
   * - R11
     - Hold at the macro inputs was not budgeted, and each timed macro input needs about two delay cells.
     - medium
     - The delay cells are budgeted in area, channel space and power.
     - hold at slow and fast in ``func`` and ``bist`` after the clock tree, with the count of hold cells recorded
   * - R12
     - The output pads' rising and falling arcs differ, so ``tx_data`` misses output hold against ``tx_clk`` at fast, and 10 pF is above the pads' capacitance limit.
     - medium
     - About 0.5 ns of delay on the transmit outputs. The output pads' outside pins are listed as macro pins with their reason.
     - output hold at slow and fast in ``func``; the electrical check
   * - R13
     - The clock insertion budget left out the fanout-limited levels and the late derate, and ran the vertical trunk on a horizontal layer.
     - medium
     - A trunk with vertical runs on Metal4, 2.84 ns with derate against the 3.5 ns limit.
     - the insertion and skew script at slow and fast after the clock tree and after routing
   * - R14
     - ``spi_miso`` is launched one bit ahead, and a read needs about 171 ns after the last address bit, so a frame with no turnaround returns stale data.
     - medium
     - Eight turnaround bits (400 ns) between address and read data.
     - run ``spi`` (calendar and context reads at 20 MHz with the line at full rate)
   * - S1
     - Raising ``spi_cs_n`` 25 ns after the last edge of a write resets the front end before the core has taken the write, so the write is lost or a phantom access starts.
     - medium
     - ``spi_cs_n`` clears only the bit counter and shift registers. The request, address and data are held until the core takes them, with no further SCK edge.
     - run ``spi`` (``spi_cs_n`` raised 25 ns after edge 48, write takes effect once)
   * - S2
     - Nothing identifies the overhead word of a sub-slot with several positions, so a payload word can enter the vote.
     - medium
     - The overhead word is the sub-slot's first position in its phase frame. Each context keeps the MFI of the last frame in which it was seen, so the voter recognizes the first hit.
     - run ``vote`` (a sub-slot with two positions)
   * - S3
     - The transmit calendar cannot mark an egress position as unused, so unused positions copy a customer's payload and spoil the vote of sub-slot 0.
     - medium
     - A provisioning bit for each egress sub-slot (``TX_PROV``), kept through a datapath reset. Positions of an unprovisioned sub-slot send idle and raise no alarm.
     - run ``remap`` (100 of 256 egress sub-slots provisioned)
   * - S4
     - An SPI context read issued on the edge on which port B writes the same sub-slot returns undefined data.
     - medium
     - Host reads use port B in cycles without a write-back, so a read and a write of one address never fall on one edge.
     - run ``contexts`` (reads during traffic); assertion in the context voter

Context pipeline stage
----------------------

The register stage ahead of the context loop, added after the RTL freeze (*RTL freeze*, Context pipeline stage after the freeze), was reviewed in the same way as the plan. The reader had no part in the change and was given the requirements, the changed specification and the change. The reader found no fault in the forwarding, the port B exclusion, the parity clear or the reset behaviour, and raised the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - status
   * - C1
     - The timing gain was not measured, and the history compare, the vote and the use of the parity verdict stay in the loop. The transmit S4 select and the egress word have no budget row.
     - medium
     - Time S4, the loop and the egress word on the placed design at slow with maximum RC.
     - measured on the release layout (commit ``45c9692``): receive loop +0.224 ns and transmit loop +1.233 ns, against +0.060 and +0.344 ns on the layout without the stage (commit ``0ceb2f0``); receive S4 +1.006 ns; transmit S4 -0.030 ns at two endpoints, which stays open
   * - C2
     - A parity error followed by a forwarded hit is never simulated, so a copy that cleared the context a second time would pass.
     - low
     - Bad-parity host writes to sub-slots that are hit again at distances 1 to 5, with one parity event each.
     - added to the ``forward`` run after the release commit; a copy that leaves the second history entry out of the parity decision now fails it (``tests/cases/forward_distance``)
   * - C3
     - Youngest-first priority between the two history entries is not tested: a copy with the second entry taken ahead of the first passes every run.
     - low
     - Sub-slots whose hits meet the write-back register and both entries at once.
     - sub-slots on positions 180, 181, 184 and 200 to 203 added to the ``forward`` run; the swapped copy still passes, because two entries that match one sub-slot hold writes of one frame, which carry the same context, so the swap changes nothing at the pins
   * - C4
     - The R2 assertion can be met by an earlier hit's write-back of the same sub-slot.
     - low
     - Check the bound per hit, or state what holds it.
     - The exact bound rests on the pair of assertions: R2, and the one that a write-back follows its read issue by four cycles with the same address. ``tests/cases/r2_write_back_bound`` now fails a six-cycle copy of each voter on its own.
   * - C5
     - The pipeline text placed the transmit buffer read in S2, against the budget table.
     - low
     - Correct the text.
     - corrected in the specification
   * - C6
     - The removed-forwarding copies that the forward run failed on are not kept as tests, and two sentences of the records were loose.
     - low
     - Keep the distance 1 and 4 copies as test cases, and reword.
     - reworded; ``tests/cases/forward_distance`` fails copies with the distance 1 or the distance 4 forwarding removed

Early match and shared read registers
-------------------------------------

The change after release 1.0 (*RTL freeze*, Early match and shared read registers after the freeze) was reviewed twice in the same way, each time by a reader with no part in it, given the requirements, the changed specification and the change. The first reading covered the early forward match, the per-lane select and the alarm address copy, together with per-macro copies of the BIST controls that were later withdrawn in favour of buffers placed at the macros. The second covered the BIST's use of the datapath's read registers and the final alarm copy. Both readers proved the voter equal to the previous one at every output for vote depths 3, 5 and 7 with Yosys, and the second ran the old and new chips side by side through all twelve bench runs and 79 BIST runs with faults planted in every macro, with no mismatch outside the case E1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - status
   * - D1
     - The forward-distance copies stop on the new equivalence assertions before the bench prints its verdict, so the test fails.
     - medium
     - Build the copies without the RTL's assertions, so that the bench's own compare must catch them.
     - fixed; the three copies fail the forward run again
   * - D2
     - Synthesis merges the alarm copy of the write-back address with ``b_addr``, so the netlist has one register.
     - low
     - Keep the two apart.
     - fixed; the copy now loads on hits only, which synthesis cannot merge, and an assertion holds it to ``b_addr`` while ``alarm_set`` is high
   * - D3
     - Two of the per-macro BIST control copies merge with the read checker's registers.
     - low
     - Keep them apart.
     - withdrawn with the copies; placement now gives each macro its own buffers on the BIST control nets
   * - E1
     - A datapath reset requested through ``CONTROL`` during BIST clears the registers that the BIST compares, and a macro with a port B bit stuck at 1 then reads as good.
     - medium
     - Ignore the request in BIST mode.
     - fixed; ``DATAPATH_RESET`` ignores writes of 1 in BIST mode, in the RTL, the reference model and the interface document
   * - E2
     - The specification's caveat on the datapath reset was incomplete, and the interface and integration documents did not state it.
     - low
     - State the rule in the ``CONTROL`` row and the BIST procedure.
     - fixed with E1
   * - E3
     - The BIST read path now launches at each macro's BIST clock and is captured in core clock registers, but the macro Liberty has no arc from the BIST clock to the read data, so STA does not time it. The gate-level BIST record was of the old RTL.
     - medium
     - Run the gate-level BIST again on the new final netlist.
     - the gate-level BIST is run on the release netlist (*Release 1.1*); the untimed arc stays a limitation of the macro views
   * - E4
     - About 400 BIST compare bits now follow the datapath in functional mode and add to its power.
     - low
     - Measure it on the next layout.
     - measured in the power figures of *Release 1.1*
   * - E5
     - The BIST clock domain drops from 465 to 113 flip-flops but keeps two scan chains, so the core clock chains are about 8% longer.
     - low
     - Rebalance the chains.
     - open; the shift mode constraints name each chain by its pins, so the plan was left as it is
   * - E6
     - Port B of the two-port macros is read only with zeros, so a port B read data bit stuck at 0 is never found. This is older than the change.
     - low
     - Add a port B read of ones, or state the limit.
     - stated in the specification

Status of the covering checks
-----------------------------

The status below is that of release 1.1 (commit ``d8eb21a``, run record *Release 1.1*) unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - id
     - test or run
     - status
   * - R1, R3, R4, R6, R9, R14, S1 to S4
     - the runs named above, their assertions, and the planted stall of R4 (the sign-off faults check)
     - pass on the RTL and, in the gate-level check, on the synthesized and final netlists from random and all-ones starts; the planted stall fails the saturation run
   * - R2, R5
     - ``vote`` and ``forward`` runs (distances 1 to 5 in both directions), the R2 assertion with the exact-latency assertion beside it, ``tests/cases/r2_write_back_bound`` and ``tests/cases/forward_distance``
     - pass; the six-cycle copies and the copies with the distance 1 or 4 forwarding removed fail (run on the RTL of this release)
   * - R7
     - ``bist`` run (now with a datapath reset requested during BIST), the enable assertion, and the memory BIST on the final netlist (``make bist-gatesim``)
     - pass; a stuck data bit planted in one macro of the release netlist fails it and names that macro
   * - R8
     - ``resets`` run and the FIFO proof (``make formal``)
     - pass; the proof decides by k-induction in about 14 s
   * - R10
     - placement in CI and the floorplan check
     - pass
   * - R11
     - hold at slow and fast in every mode
     - pass, +0.043 ns worst (fast corner)
   * - R12
     - output hold at slow and fast, and the electrical check
     - pass
   * - R13
     - the insertion and skew script at slow and fast on the final layout
     - pass: 2.713 ns and 0.446 ns at slow
   * - C1
     - timing of the context stage on the layout
     - pass: setup +0.312 ns at slow, in the transmit loop; the receive loop +0.538 ns, and no S4 path among the five worst

Slot validity
-------------

The slot rule of release 2.2 (*RTL freeze*, Slot validity after release 2.1) was reviewed in the same way, by a reader with no part in it, given the requirements, the changed specification and the change. The reader bound a monitor into the core that tags every port A write with its ingress frame and follows every egress word to its port B read, and ran it through all twelve bench runs and 38 further runs of early markers, relocks and resets, enables and line clock stops timed at mapper events, with the line between 7.142 and 12.5 ns. Over 116.9 million port B reads and 20,813 stops the two ports never used one address in one cycle, and every read returned an entry of the complete frame that its egress frame reads. A unit bench of the mapper forced each same-cycle coincidence of stops, restarts, locks and framing words, and a proof with abc pdr on a copy with free hunter events showed that a stopped mapper sends only idle frames and that exactly slots k - 2 and k - 1 are valid after a restart. The monitor, the unit bench and the proof each failed a copy that restarts on slot k. The reader found no fault in the RTL and raised the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - status
   * - V1
     - The specification said the mapper stops two frames after the return to hunt, but a relock within those two frames restarts it first (a line reset in a slip, then a lock two egress frames after the return).
     - low
     - Say "at most two frames, unless a lock restarts it first".
     - corrected in the specification
   * - V2
     - An idle frame that ends in the cycle in which its slot becomes valid leaves the slot valid, against the sentence that every egress frame ends its slot's validity. Nothing changes at the pins, because a stopped mapper ignores validity and every restart writes all four bits.
     - low
     - State that a set in the same cycle wins.
     - corrected in the specification
   * - V3
     - The egress MFI steps back at a restart in lock, and the restart takes the egress frame's start from the receive side, against the sentences that the MFI advances by one each frame and that the egress timing does not come from the receive side.
     - low
     - State both exceptions.
     - corrected in the specification
   * - V4
     - The new assertion checks only framing words processed in lock or loss. With the mapper held off the FIFO for about a frame by a forced input, a pre-lock frame overwrote the slot that the egress was reading and the assertion stayed silent. No pin sequence holds the mapper that long, because a line reset and a stopped line clock stall both sides together.
     - low
     - Check every framing word that starts a slot.
     - the covered-by column of R1 now states the assertion's reach; the RTL of release 2.2 keeps the narrower assertion, and the wider check is left for the next RTL change

