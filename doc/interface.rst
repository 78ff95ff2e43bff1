Shapinsay-FGX interface
=======================

Shapinsay-FGX is seen from outside through three interfaces: the receive line from the line card's framer, the transmit line back to it, and an SPI target for the host. This document gives every pin, the SPI frame, the register map, the resets and the outcome wherever two requests meet on one resource. The frame formats and the function behind the registers are in the specification (*Shapinsay-FGX specification*).

Pins
----

Every signal pin has its own pad. Inputs are driven by a board buffer comparable to ``sg13g2_buf_4`` and outputs drive 10 pF.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 140 MHz (7.142 ns)
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``rx_clk``
     - in
     -
     - receive line clock, at most 100 MHz, forwarded with the receive data
   * - ``rx_frame``
     - in
     - ``rx_clk``
     - high on the first word of each receive ODU0 frame
   * - ``rx_data[15:0]``
     - in
     - ``rx_clk``
     - receive word; scan inputs in scan mode
   * - ``tx_clk``
     - out
     -
     - ``rx_clk`` returned with the transmit data
   * - ``tx_frame``
     - out
     - ``tx_clk``
     - high on the first word of each transmit ODU0 frame
   * - ``tx_data[15:0]``
     - out
     - ``tx_clk``
     - transmit word; scan outputs in scan mode
   * - ``spi_sck``
     - in
     -
     - SPI clock, at most 20 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out
   * - ``scan_mode``
     - in
     - static
     - selects scan test
   * - ``scan_en``
     - in
     - static per mode
     - scan shift enable
   * - ``bist_mode``
     - in
     - static
     - selects memory BIST, sampled in reset

The line pins are source synchronous. A receive word and its ``rx_frame`` are launched by the framer on the rising edge of ``rx_clk`` and are valid from 4.5 ns to 10 ns after that edge at the pins. Shapinsay-FGX captures them on the next rising edge. A transmit word and ``tx_frame`` change after a rising edge of ``tx_clk`` and are stable from 0 ns to 6 ns before the following one at the pins, so the framer can capture them with the next rising edge of ``tx_clk`` (4.0 ns setup, 0 ns hold). ``spi_mosi`` and ``spi_cs_n`` must be valid 22 ns after a rising edge of ``spi_sck`` at the pins, and ``spi_miso`` is valid 28 ns after the edge that launches it.

Receive and transmit words
--------------------------

Every ``rx_clk`` cycle carries one word, so the line delivers exactly one word each 10 ns at the nominal rate. ``rx_clk`` runs at most at 100 MHz. ``tx_clk`` is ``rx_clk`` returned, and every ``tx_clk`` cycle carries one transmit word.

The word streams are organized as the specification describes: ODU0 frames of 7648 words with 32 overhead words, whose payload carries fine-grain frames of 257 words. Before the core is ready and while the line is in reset, ``tx_data`` is ``16'h0000`` and ``tx_frame`` is low.

SPI frame
---------

The SPI target works in mode 0 (clock idle low, data sampled on the rising edge). A frame begins when ``spi_cs_n`` falls and ends when it rises. Rising edges are numbered from 1 in the frame.

.. list-table::
   :header-rows: 1

   * - rising edges
     - write frame
     - read frame
   * - 1
     - ``spi_mosi`` = 0
     - ``spi_mosi`` = 1
   * - 2 to 16
     - address bits 14 to 0
     - address bits 14 to 0
   * - 17 to 48
     - write data bits 31 to 0
     - 17 to 24: turnaround, ``spi_mosi`` ignored
   * - 25 to 56
     -
     - read data bits 31 to 0 sampled by the host on ``spi_miso``

The write takes place once, after edge 48 and before edge 16 of the next frame, and needs no further edge of ``spi_sck``: ``spi_cs_n`` can rise as soon as the hold time after edge 48 is met. Edges after 48 in a write frame and after 56 in a read frame are ignored. A frame that ends before edge 48 (write) or edge 16 (read) has no effect.

``spi_miso`` is launched on the rising edge before the one on which the host samples it, so read data bit 31 appears after edge 24 and bit 0 after edge 55. ``spi_miso`` is low at all other times in a frame and while ``spi_cs_n`` is high. Note that this is the sampling point of a mode 0 host, and only the launch is half a cycle earlier.

The eight turnaround bits give the core 400 ns at 20 MHz to read a calendar or context entry, which needs at most about 171 ns.

``spi_cs_n`` must be high for at least 100 ns between frames and must fall at least 25 ns before edge 1.

Register map
------------

Addresses are word addresses, and every register is 32 bits. Bits that the table does not list read as zero and ignore writes, and so do unmapped addresses. W1C bits are cleared by writing a one. An event that sets a W1C bit in the same cycle as the write that clears it leaves it set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x53464758``
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - bit 0 ``RX_ENABLE``, bit 1 ``TX_ENABLE``, bit 2 ``DATAPATH_RESET`` (held at 0 in BIST mode), bit 3 ``LINE_RESET``; resets to 0
   * - ``0x0002``
     - ``STATUS``
     - RO
     - bits 1:0 hunter state (0 hunt, 1 pre-lock, 2 lock, 3 loss), bit 2 ``READY`` (0 in BIST mode), bit 3 ``EGRESS_RUNNING``, bit 4 ``BIST_MODE``
   * - ``0x0003``
     - ``EVENTS``
     - W1C
     - bit 0 receive FIFO overflow, bit 1 transmit FIFO underflow, bit 2 context write rejected, bit 3 receive context parity error, bit 4 transmit context parity error, bit 5 frame lock lost
   * - ``0x0004``
     - ``ALARM_SUMMARY``
     - RO
     - bit k (0 to 7) ``RX_ALARM[k]`` is not zero, bit 8 + k ``TX_ALARM[k]`` is not zero, bit 16 any receive alarm, bit 17 any transmit alarm
   * - ``0x0005``
     - ``BIST_STATUS``
     - RO
     - bits 7:0 done, bits 15:8 fail, one bit per macro in the order of the table below, bit 16 all done; all zero outside BIST mode
   * - ``0x0006``
     - ``SCRATCH``
     - RW
     - 32 bits for the host's own use; resets to 0
   * - ``0x0010`` to ``0x0017``
     - ``RX_ALARM[0..7]``
     - W1C
     - bit i of word k is the receive alarm of sub-slot 32k + i
   * - ``0x0018`` to ``0x001F``
     - ``TX_ALARM[0..7]``
     - W1C
     - bit i of word k is the transmit alarm of egress sub-slot 32k + i
   * - ``0x0020`` to ``0x0027``
     - ``TX_PROV[0..7]``
     - RW
     - bit i of word k provisions egress sub-slot 32k + i; reset to 0 by ``rst_n`` only
   * - ``0x1000`` to ``0x10FF``
     - ``RX_CAL[p]``
     - RW
     - receive calendar entry of position p: bits 7:0 sub-slot, bit 8 enable
   * - ``0x1100`` to ``0x11FF``
     - ``TX_CAL[q]``
     - RW
     - transmit calendar entry of egress position q: bits 7:0 source position, bits 15:8 egress sub-slot
   * - ``0x2000`` to ``0x20FF``
     - ``RX_CTX0[s]``
     - RW
     - receive context of sub-slot s, bits 31:0
   * - ``0x2100`` to ``0x21FF``
     - ``RX_CTX1[s]``
     - RW
     - receive context of sub-slot s, bits 63:32
   * - ``0x2400`` to ``0x24FF``
     - ``TX_CTX0[s]``
     - RW
     - transmit context of egress sub-slot s, bits 31:0
   * - ``0x2500`` to ``0x25FF``
     - ``TX_CTX1[s]``
     - RW
     - transmit context of egress sub-slot s, bits 63:32

With ``VOTE_DEPTH`` at 7 the context has a third half, ``RX_CTX2[s]`` at ``0x2200`` and ``TX_CTX2[s]`` at ``0x2600``, in a third macro per direction whose BIST bits are folded into those of the second.

The BIST bits are ordered ``u_rx_cal``, ``u_tx_cal``, ``u_rx_ctx0``, ``u_rx_ctx1``, ``u_tx_ctx0``, ``u_tx_ctx1``, ``u_abuf0``, ``u_abuf1`` from bit 0.

The context layout is given in the specification. A context read returns the stored value of that half, which can be up to four updates old while the direction is enabled. Each half is read separately, so the two halves of one read pair can come from different updates. A context write is performed only while that direction's enable bit in ``CONTROL`` is 0. A context write to an enabled direction is dropped and sets ``EVENTS`` bit 2, whatever else holds the context at that time. The host can write a context with wrong parity, which the next update of that sub-slot reports as a parity error.

The calendars have no reset value and keep their contents through every reset: the host writes all 256 entries of each calendar after power-up and after BIST. ``TX_PROV`` keeps its contents through a datapath reset and a line reset. Contexts are cleared to zero after ``rst_n`` and after a datapath reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what the other domains see
   * - ``rst_n`` low
     - 40 ns
     - everything: registers, line domain, SPI front end, FIFOs, datapath; contexts are cleared after it
     - ``tx_data`` 0 and ``tx_frame`` low until the core is ready; a write whose edge 48 came before ``rst_n`` fell takes place or is dropped; every other frame that overlaps ``rst_n`` low is dropped
   * - ``DATAPATH_RESET`` = 1
     - two SPI writes (set, then clear)
     - hunter, voters, mapper, both FIFOs; registers, calendars and ``TX_PROV`` are kept; contexts are cleared after it
     - the receive FIFO takes no words, ``tx_data`` 0 and ``tx_frame`` low; SPI register access goes on
   * - ``LINE_RESET`` = 1
     - two SPI writes (set, then clear)
     - receive and transmit line registers and both FIFOs
     - the core sees no receive words and the mapper stalls; the hunter loses lock by its own rules if words were lost
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI bit counter and shift registers
     - a write whose edge 48 has passed still takes place once

``rst_n`` is asserted asynchronously. The core and line domains leave reset two of their own clock edges after ``rst_n`` rises, and ``rx_clk`` must run while ``rst_n`` is low. After ``rst_n`` rises or ``DATAPATH_RESET`` returns to 0, the core clears the 256 contexts of each direction, which takes 256 core cycles, and then sets ``STATUS.READY``. Until then the receive side drops line words and the transmit side sends ``16'h0000`` with ``tx_frame`` low. Words dropped before ``READY`` and in BIST mode set no ``EVENTS`` bit.

Each FIFO is reset from both sides: a line reset or a core reset holds both pointers at zero, and the FIFO takes words again only after both sides have left reset. Words that the line delivers while the FIFO is held are dropped without an overflow.

An SPI write whose edge 48 came before ``rst_n`` fell takes place or is dropped. Every other frame that overlaps ``rst_n`` low is dropped, and a read returns zeros. The SPI front end is then held until ``spi_cs_n`` has been high after ``rst_n`` rose, so the next frame that starts at least 100 ns after ``rst_n`` rises is taken. A frame that starts earlier is dropped or taken, and the order is free. Raising ``spi_cs_n`` clears only the bit counter and shift registers: the request, its address and write data are held until the core has taken them.

During a datapath reset, during the context clear and in BIST mode, context reads return zeros and context writes are dropped. Calendar reads and writes take place as usual, except in BIST mode, where they are dropped and reads return zeros.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``bist_mode``
   * - functional
     - 0
     - 0
     - 0
   * - scan shift
     - 1
     - 1
     - 0
   * - memory BIST
     - 0
     - 0
     - 1

``bist_mode`` is sampled while ``rst_n`` is low and takes effect when the reset ends. ``scan_mode`` must change only while ``rst_n`` is low. In BIST mode the BIST sequencer runs a March C- test on all eight macros after the reset ends and reports in ``BIST_STATUS``. The datapath is held, the receive side drops words and the transmit side sends ``16'h0000``. ``CONTROL.DATAPATH_RESET`` ignores writes of 1 in BIST mode, because the BIST compares the datapath's registers at the macro read pins, which a datapath reset would clear. Leaving BIST mode takes another ``rst_n`` pulse with ``bist_mode`` low, after which the calendars and contexts must be written again.

In scan mode every synchronized reset follows ``rst_n`` directly, the clock gates are open, ``rx_data[15:0]`` are scan inputs and ``tx_data[15:0]`` are scan outputs. The SPI front end is then reset by ``rst_n`` alone and not by ``spi_cs_n``, so it takes one frame after each ``rst_n`` pulse.

Scan chain k shifts in on ``rx_data[k]`` and out on ``tx_data[k]``, one bit per rising edge of its clock. Each chain lies in one clock domain, so you must drive ``core_clk``, ``rx_clk`` and ``spi_sck`` together from one tester clock of at most 25 MHz during shift, with ``rst_n`` high. Chains 0 to 10 hold the core logic, chains 11 and 12 the memory BIST behind its clock gate, chain 13 the SPI front end on ``spi_sck`` and chains 14 and 15 the line side of both ports on ``rx_clk``. Their lengths depend on the layout and are given once, for the layout of the current release, in *Shapinsay-FGX integration notes*, Scan. The flow writes each chain's register order to ``scan_chains.txt`` beside the placed database.

The SPI select flag (``u_select_seen``) is set by ``spi_cs_n`` without a clock and is in no chain.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - calendar write and pipeline read of the same calendar
     - the write waits for a cycle in which the pipeline does not read that calendar; a position read before that cycle sees the old entry, after it the new one, and where in a frame the change falls is free
   * - calendar read and pipeline read
     - the read waits for an idle cycle in the same way
   * - context read and pipeline write-back
     - the read uses port B in a cycle without a write-back, so it never meets a write of the same address on one edge; it returns either the old or the new value, whole
   * - context write and pipeline write-back
     - writes are performed only while the direction is disabled and its pipeline has drained, so they never meet
   * - alarm set by the pipeline and host W1C write of the same bit
     - the bit stays set
   * - buffer write (port A) and buffer read (port B)
     - they never use one address in one cycle, because the egress reads a slot only once its ingress frame is written in full, and the ingress cannot write a slot again before the egress frame that reads it has ended (*Shapinsay-FGX specification*, Egress frames)
   * - SPI frame during ``rst_n`` low
     - a write whose edge 48 came before ``rst_n`` fell takes place or is dropped; every other frame that overlaps ``rst_n`` low is dropped, and a read returns zeros
