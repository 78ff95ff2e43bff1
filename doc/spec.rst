Shapinsay-FGX specification
===========================

Shapinsay-FGX is a fine-grain access framer for utility private-line equipment. The line card's OTU2 framer drops one ODU0 of fine-grain tributaries to it and takes one back. Shapinsay-FGX finds the fine-grain frame and multiframe in the ODU0 payload, tracks the alignment and overhead of up to 256 sub-slots, and sends the sub-slots back in a second ODU0 in the order that a programmable calendar gives. The die is IHP SG13G2 with a 61-pad ring, one 140 MHz core clock, eight SRAM macros and about 13,700 standard cells.

Pins, registers and resets are given in *Shapinsay-FGX interface*. This document gives the function, the structure behind it and the main sizes.

Frame formats
-------------

ODU0 frame
~~~~~~~~~~

An ODU0 frame is 7648 words of 16 bits, sent as four rows of 1912 words. Words 0 to 7 of each row are overhead, 32 words in a frame, and the other 7616 words are payload. ``rx_frame`` and ``tx_frame`` are high on word 0 of row 0.

On receive, the overhead words are skipped. The core counts words from each ``rx_frame``, so a marker that comes early restarts the count, and the count wraps to word 0 after word 7647 when the marker is late. After ``rst_n`` or a datapath reset the core ignores receive words until the first ``rx_frame``. A line reset does not reset the core: the words that the FIFO dropped are missing from the receive stream, the count realigns at the next ``rx_frame``, and the hunter loses lock by its own rules.

On transmit, Shapinsay-FGX sends ODU0 frames back to back from the time it is ready, and every overhead word is ``16'h0000``. The line card's framer fills in its own overhead.

Fine-grain frame
~~~~~~~~~~~~~~~~

The payload words, taken in order across ODU0 rows and frames, carry fine-grain frames of 257 words. Word 0 is the framing word, and words 1 to 256 are the calendar positions 0 to 255.

.. list-table::
   :header-rows: 1

   * - word
     - bits 15:3
     - bits 2:0
   * - framing word
     - frame alignment pattern ``13'h1EC5`` (the word reads ``16'hF628`` to ``16'hF62F``)
     - multiframe indicator (MFI), counting 0 to 7
   * - calendar position p
     - payload or overhead of the sub-slot that the calendar maps to p
     -

Eight fine-grain frames, MFI 0 to 7, form a multiframe.

Sub-slots and overhead
~~~~~~~~~~~~~~~~~~~~~~

Each calendar position carries one word of one sub-slot. A sub-slot can hold several positions. Once in each multiframe, in the frame whose MFI equals the sub-slot's own multiframe phase, the sub-slot's first position in that frame carries its overhead word instead of payload. Every other word of the sub-slot is payload.

.. list-table::
   :header-rows: 1

   * - bits
     - overhead word
   * - 15:11
     - marker ``5'b10101``
   * - 10:8
     - the sub-slot's multiframe phase
   * - 7:0
     - overhead value

A word is taken as an overhead word when bits 15:11 hold the marker and bits 10:8 equal the MFI of its frame. The phase is the sub-slot's own, so sub-slots of different phases share one multiframe.

Receive direction
-----------------

Multiframe hunter
~~~~~~~~~~~~~~~~~

The hunter looks for the framing word in the payload stream. A framing word is good when bits 15:3 hold the alignment pattern and its MFI is one more (modulo 8) than the MFI expected from the previous framing word.

.. list-table::
   :header-rows: 1

   * - state
     - action
   * - hunt (0)
     - every payload word is compared with the pattern (the MFI is not judged); a match enters pre-lock with that word's MFI and counts as the first good framing word
   * - pre-lock (1)
     - the word 257 payload words after the last framing word is judged; good, it counts; the third good framing word in a row enters lock; bad, it returns to hunt and the search resumes with the next word
   * - lock (2)
     - each framing word is judged; bad enters loss
   * - loss (3)
     - good returns to lock; the fourth bad framing word in a row returns to hunt, and the search resumes with the next word
   * - lock, loss
     - the expected MFI advances by one each frame, good or bad, and a frame processed in lock or loss has the expected MFI as its MFI m

The fine-grain frame that follows a framing word is processed when that framing word leaves the hunter in pre-lock, lock or loss. The hunter returns to hunt on the fourth bad framing word, and that frame is not processed. ``EVENTS`` bit 5 is set when the hunter goes from lock or loss to hunt.

Each processed frame is given the next of four buffer slots, counting modulo 4.

Receive calendar
~~~~~~~~~~~~~~~~

Entry p of the receive calendar (``RX_CAL``) names the sub-slot s of position p in bits 7:0. Bit 8 enables the position. An enabled position updates the receive context of s. Every position of a processed frame, enabled or not, is written into the alignment buffer.

Context and vote
~~~~~~~~~~~~~~~~

Each direction keeps a context for each of its 256 sub-slots. ``VOTE_DEPTH`` (D) is the number of multiframes voted, and the vote history holds the last D - 1 overhead values.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``state``
     - 2
     - alignment state: 0 hunt, 1 pre-aligned, 2 aligned; 3 (which only a host write can store) behaves as 0 and is kept until a transition writes the field
   * - ``phase``
     - 3
     - the sub-slot's multiframe phase
   * - ``last_frame``
     - 4
     - bit 3 set once the sub-slot has been seen, bits 2:0 the MFI of the last frame in which it was seen
   * - ``accepted``
     - 8
     - accepted overhead value
   * - ``loss``
     - 2
     - consecutive multiframes without the overhead word while aligned; 3, which only a host write can store, behaves as 2
   * - ``mismatch``
     - 3
     - consecutive multiframes whose overhead value differed from the accepted one, saturating at 7
   * - ``history``
     - 8 (D - 1)
     - the last D - 1 overhead values, youngest first

The fields are packed in this order from bit 0 into a data vector of 22 + 8 (D - 1) bits. The context is stored as 32-bit halves, each with 31 data bits (bits 30:0 of half 0 are data bits 30:0, bits 30:0 of half 1 are data bits 61:31) and an even parity bit in bit 31, so that each half has an even number of ones. At the planned D = 5 the data is 54 bits and fills two halves. D up to 6 fits in two halves, and D = 7 needs a third. A context of all zeros is the cleared state. An update writes zeros to the bits above the data vector, and a host write stores them as written.

A hit is one enabled position of the sub-slot, taken in frame order. It is the first hit in its frame when ``last_frame`` bit 3 is clear or bits 2:0 differ from the frame's MFI m. Every hit sets ``last_frame`` to {1, m}, and only a first hit changes the other fields. With word w, "overhead present" means that w is an overhead word for that frame (marker in bits 15:11 and bits 10:8 equal to m).

.. list-table::
   :header-rows: 1

   * - state before
     - condition
     - action
   * - hunt
     - overhead present
     - ``state`` = pre-aligned, ``phase`` = m, vote on w[7:0]
   * - pre-aligned
     - m = ``phase`` and overhead present
     - ``state`` = aligned, vote on w[7:0]
   * - pre-aligned
     - m = ``phase``, no overhead
     - ``state`` = hunt
   * - aligned
     - m = ``phase`` and overhead present
     - ``loss`` = 0, vote on w[7:0]
   * - aligned
     - m = ``phase``, no overhead
     - ``loss`` + 1; at 3, ``state`` = hunt, ``loss`` = 0 and the sub-slot's alarm is set
   * - any
     - otherwise
     - no change

A vote on value v sets ``accepted`` to v when every entry of ``history`` equals v, so a value is accepted when D consecutive multiframes carry it. ``mismatch`` is then cleared if v equals the new ``accepted`` value and increases by one, saturating at 7, if not. Last, v is shifted into ``history`` as its youngest entry.

When a context read from the macro has a parity error in any half, the update starts from the cleared context instead, the sub-slot's alarm is set, and ``EVENTS`` bit 3 (receive) or 4 (transmit) is set. A forwarded context is not checked.

Receive alarms are set only by the two events above. With ``RX_ENABLE`` at 0, no receive context is read, so no receive context changes and no parity error, alarm or event is reported, while the hunter and the buffer writes go on. The receive contexts give the host each sub-slot's alignment and overhead, and they do not feed the transmit direction.

Alignment buffer
----------------

The alignment buffer holds the 256 positions of four fine-grain frames, one frame in each buffer slot. It is built from two 256x32 two-port macros: slot k lies in macro k[1] at entries {k[0], p[7:1]}, and each entry holds positions p (bits 15:0, p even) and p + 1 (bits 31:16). The receive side writes an entry on port A when its odd position arrives. The transmit side reads on port B.

Transmit direction
------------------

Egress frames
~~~~~~~~~~~~~

The egress mapper builds the transmit ODU0 frames and, in their payload, egress fine-grain frames of 257 words. The framing word is ``16'hF628`` plus the egress MFI, which advances by one each egress frame except at a restart. The egress word timing runs from the transmit FIFO's fill level, and only a restart takes the start of an egress fine-grain frame from the receive side.

The egress frame runs two fine-grain frames behind the ingress frame. The mapper restarts its fine-grain frame on the framing word of the ingress frame in slot k with MFI m in two cases: when the hunter steps from pre-lock to lock, and when the mapper has stopped and the hunter processes that framing word in lock or loss. Its next payload word is then the framing word of an egress frame with MFI m - 2 that reads slot k - 2 (modulo 4 and 8), so the egress frame before it is cut short. Every later egress frame reads the next slot. A return from loss to lock restarts nothing by itself.

A slot becomes valid when its ingress frame has been written in full, which is at the framing word that ends the frame in lock or loss (the one that returns the hunter to hunt included). It stays valid until the egress frame that reads it has ended. At a restart exactly slots k - 2 and k - 1 are valid, since their frames are complete. The mapper is running from a restart until an egress frame starts on a slot that is not valid. ``STATUS.EGRESS_RUNNING`` shows it.

The mapper stops at most two frames after the hunter has returned to hunt, unless a lock restarts it first, and also when early ``rx_frame`` markers have slowed the receive payload until the egress reaches a slot whose frame is not yet written. In lock or loss it then restarts at the next framing word, or at the one after it when the stop falls in the same core cycle, so the egress carries data again within two ingress frames. The frames around such a restart are cut short or sent twice. The ingress can never gain a frame on the egress, because ``tx_clk`` is ``rx_clk`` returned and an early marker only removes payload words, so no slot is written again before its egress frame has ended.

The first egress frame after the core is ready starts at the first payload word of the first transmit ODU0 frame, with MFI 0 and slot 0. Every egress frame, data or idle, ends the validity of its slot when the next egress frame starts, unless that next frame is a restart or the slot becomes valid in the same cycle.

An egress frame is a data frame when the mapper is running and its slot is valid, and an idle frame otherwise. Every position of an idle frame is ``16'h0000``, and idle frames change no context.

Transmit calendar and provisioning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry q of the transmit calendar (``TX_CAL``) gives egress position q its egress sub-slot s (bits 15:8) and its source position p (bits 7:0). An egress sub-slot is provisioned when its ``TX_PROV`` bit is set. A position whose egress sub-slot is not provisioned sends ``16'h0000``, changes no context and raises no alarm, so the host marks an unused egress position by naming an unprovisioned sub-slot.

Transmit context and egress word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each provisioned position of a data frame is a hit on the transmit context of s, with w the buffer word of source position p in the slot that the frame reads and m the egress MFI. The update is the one given for the receive context. The egress word then follows from the updated context:

.. list-table::
   :header-rows: 1

   * - updated context
     - egress word
   * - ``state`` is not aligned
     - ``16'h0000``
   * - aligned, first hit in the frame and m = ``phase``
     - the overhead word {``5'b10101``, ``phase``, ``accepted``}
   * - aligned, otherwise
     - w

An egress overhead value therefore changes only after D agreeing multiframes, and each sub-slot keeps its own phase on egress. With ``TX_ENABLE`` at 0, every position sends ``16'h0000`` and no transmit context is read, so no transmit context changes and no parity error, alarm or event is reported.

Context pipeline
----------------

Both directions use one voter structure. Stage S0 holds a position and S1 drives the calendar address from a register. The calendar access takes the next cycle, because the calendar's clock-to-output (5.1 ns at the slow corner) leaves no room for logic after it. S2 registers the calendar data and issues the context read on port A, S3 is the macro access, S4 registers the context, checks the parity of each half and selects the context that the hit starts from, S5 registers that context and computes the update, and S6 holds the write-back register, which drives port B and is written at the end of S6. Read issue to write-back spans the five stages S2 to S6, which is the limit of five cycles. On transmit the buffer read is issued one cycle ahead of S2, from the calendar data registered there, and the context read follows one cycle later. The update in S5, from its registers through the forward multiplexer, the history compare, the vote and the counters to the write-back register, takes one cycle, so that a hit can start from the result of the hit one cycle ahead of it.

A sub-slot can be hit in consecutive cycles, and the macro read does not yet return writes at distances 1 to 4 cycles (at distance 4 the read and the write fall on the same edge). The hit in S4 is matched against the hits in S5, in the write-back register and in a two-entry history of the last writes. These compares are made one cycle early, in S3, against the registers that load the compared ones (the hit in S4 against S3, S5 against S3, the write-back register against S3 and the first history entry against S3), and S4 receives them as registered bits. For a hit at distance 2 to 4, S4 takes the youngest of the write-back register and the history entries that holds the same sub-slot in place of the macro data. Its select is a registered one-hot choice of four sources, with a copy for each byte lane of the context word. For a hit at distance 1, S5 takes the write-back register itself, so the forward multiplexer in the loop has two inputs and a registered select. A parity error is taken only when the macro data is used, and it reaches S5 as one registered bit. The alarm output takes its sub-slot from a copy of the write-back address of its own, so that the alarm decode does not load the address that the compares read.

The pipeline never stalls. Calendar accesses from SPI use cycles in which no position drives the calendar. Context reads and writes from SPI use port B in cycles without a write-back, so a host read never meets a write of the same address, and port A stays a plain register-to-macro path.

After ``rst_n`` or a datapath reset, each direction writes zeros to all 256 contexts on port B, one a cycle, and the core is ready when both have finished.

Receive and transmit FIFOs
--------------------------

Each FIFO holds 16 words of 17 bits (the word and its frame marker) with Gray-coded pointers. The receive FIFO writes every ``rx_clk`` cycle and the core reads whenever it is not empty. A write into a full FIFO is dropped and sets ``EVENTS`` bit 0. The transmit FIFO is written by the mapper, which issues a word only while the FIFO and the words in flight leave room. Its line side starts reading once the FIFO holds a word and then reads one word each ``tx_clk`` cycle. A read from an empty FIFO after that sends ``16'h0000`` and sets ``EVENTS`` bit 1.

Memory BIST
-----------

The BIST sequencer runs March C- on every macro through its BIST ports: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), with all-zero and all-one words. On a two-port macro port A runs the test, and a last up (r0) element reads through port B. All eight macros run side by side. A macro's done bit is set when its test has ended, and its fail bit when any read differed. The BIST compares the read data in the registers that the datapath places at each macro's read pins (``s4_mac`` and ``b_cap`` of each voter, the calendar registers and the transmit buffer registers), so every read data pin has exactly one load. Only port A of the alignment buffers, which the datapath never reads, has BIST capture registers of its own. A datapath reset would clear the datapath's registers and could make a faulty macro read as good, so in BIST mode ``CONTROL.DATAPATH_RESET`` ignores writes of 1 and reads 0. Port B of the two-port macros is read only in the last up (r0) element, so a port B read data bit stuck at 0 is not detected.

The macros' ``BIST_EN`` pins follow the sampled ``bist_mode``, which changes only in reset, while every enable of the macro is low. The BIST clock is gated off outside BIST mode.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional and BIST
     - scan shift
   * - ``core_clk``
     - pin ``core_clk``
     - 140 MHz (7.142 ns)
     - 25 MHz
   * - ``line_clk``
     - pin ``rx_clk``
     - 100 MHz (10 ns)
     - 25 MHz
   * - ``tx_clk``
     - ``line_clk`` at pin ``tx_clk``
     - 100 MHz
     - 25 MHz
   * - ``spi_clk``
     - pin ``spi_sck``
     - 20 MHz (50 ns)
     - 25 MHz

The three sources are mutually asynchronous. Every crossing goes through a two-flop synchronizer, a Gray pointer or a request and acknowledge pair. The mode table is in the interface document.

Size
----

``VOTE_DEPTH`` is 5. The first synthesis gave 13,720 logic cells (without ABC buffers and tie cells) and 3,536 flip-flops, against the 31,000 cells first estimated, and no depth from 3 to 7 comes within 10% of that estimate (7 gives 14,950 cells and needs ten macros). The planned size is therefore about 13,700 logic cells, with eight macros. The sweep is recorded in the run record *Vote depth sizing*.

Floorplan and budgets
---------------------

The core is square at 53% starting utilization (the synthesized cells with flip-flops at 49 um² before scan, and the macros), which gives a 1300.32 um core in a 2087 um die. The macros stand in three pairs, each with its pin edges facing a shared logic channel: the alignment buffers at the northeast, the receive contexts at the southeast and the transmit contexts upright at the northwest, with the calendars at the inner ends of their channels. The receive pads are on the east side and the transmit pads on the north, each group turning four pads round the next corner. SPI, reset and test pads are on the west, and ``core_clk`` enters on the south side next to the southwest corner. The pad plan, the channel widths and the power grid are derived in *Shapinsay-FGX floorplan and flow*.

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - 2P macro read
     - 5.4 ns clock-to-output, 0.27 ns derate, 0.2 ns uncertainty and 0.35 ns setup leave 0.9 ns of the 7.142 ns period for the wire to the read register and the clock skew, so every read register is placed at its macro's pins
   * - context loop
     - about ten gates from the S5 registers to the write-back register, against 6.6 ns after uncertainty and derate, with the parity check one stage earlier in S4 and the sub-slot compares two stages earlier in S3
   * - transmit source word
     - the buffer word is selected and checked for the overhead marker in S3, because the buffer read runs one cycle ahead of the context read, and is registered twice on its way to the update
   * - core clock insertion
     - 0.4 ns pad, 1.2 ns trunk, 1.1 ns gate and four buffer levels, 2.84 ns with the late derate against 3.5 ns; 0.7 ns of skew
   * - macro hold
     - up to 1.03 ns on data and 0.85 ns on address against about 0.3 ns of clock-to-output, so about two delay cells on each timed macro input
   * - transmit outputs
     - the 10 pF pads take about 4.1 ns rising at slow, and about 0.5 ns of delay on ``tx_data`` and ``tx_frame`` covers output hold against the faster falling arc at fast

Static IR drop is linear in the current, so the 2% limit at 1.25 times the power-virus power is held as 1.6% at the workload's own power, on each of ``VDD`` and ``VSS`` fed only from their five pads.

Verification
------------

The testbench checks the chip at its pins against a reference model written from this document. The testbench's run list gives each run with the design review findings that it covers.
