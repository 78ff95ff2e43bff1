Second full pass
================

The second pass rebuilt the chip from the placement with the fixes that the first pass called for (flow of commit ``1eea5f4``, fill of ``6ff3fe4``, RTL of ``0d53adf``) and ran the whole sign-off on it again, in all three modes at the slow and fast corners.

Tie cells
---------

Moving the 1,251 macro tie cells beside their pins before legalization changed global routing more than any other fix. The placed design is otherwise the same, yet the routes are 28% shorter and the repair after them is a sixth of the first pass's:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - global route wirelength
     - 3.25 m
     - 2.34 m
   * - global routing time
     - 307 s
     - 84 s
   * - worst setup at global route, before repair
     - -4.995 ns
     - -3.735 ns
   * - repair at global route
     - 40 min
     - 317 s
   * - worst setup after repair
     - -3.340 ns
     - -0.211 ns
   * - detailed routing, 8 threads
     - 15 min, then one antenna round
     - 11 min, then two antenna rounds
   * - extracted setup at slow in the finishing stage
     - -2.038 ns
     - -0.729 ns
   * - extracted hold at fast
     - -0.089 ns
     - +0.034 ns

The tie nets had run from the macros' pin faces out to wherever global placement had left the ties, often across the transmit channel, and the router detoured the macros' own data nets round them.

Sign-off
--------

``signoff run signoff/shapinsay.toml --record`` on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - second pass
   * - grid
     - 34 supply pins on no net
     - pass
   * - ir
     - error
     - pass
   * - drc
     - 5 rules (fill)
     - pass, with density
   * - lvs
     - pass
     - pass
   * - slack
     - setup -2.349 ns, hold -0.109 ns, shift recovery -0.647 ns
     - setup -1.317 ns (129 endpoints, ``func`` and ``bist``), every hold and shift item met
   * - electrical
     - 448 slew, 59 capacitance, 1 fanout
     - 222 slew, 52 capacitance, 1 fanout (slow)
   * - clocks
     - 5 pins at 222.9 ps (typical, 150 ps at most)
     - 5 pins at 216.4 ps
   * - antenna
     - pass
     - 1 net at a ratio of 247.1
   * - crossings
     - 5 items
     - 4 items
   * - routing
     - 45 chip pins above Metal5
     - the same

The worst setup path runs from ``u_core.u_rx_voter.u_ctx.s4_sel_mac`` to ``b_din[19]``, and the context macros' read paths across ``u_tx_ctx1`` follow it. The worst slew is the ``scan_mode`` pad's output at 3.455 ns, because the placement left the net unbuffered while case analysis held it. The split of the SPI clock root left 9 loads on it (the buffer it added counts too). The clock slew misses are the line and mapper registers at the end of long leaf nets at the typical corner.

Own checks
----------

All own checks but one pass on this layout. The clock check now reads the extraction back as a SPEF: before that fix it had timed the routed layout with no wire parasitics and passed the first pass at 2.329 ns and 0.609 ns, which was wrong. With the parasitics the second pass reads 2.935 ns of insertion and 0.917 ns of skew at slow (limit 0.7 ns), between ``u_core.u_regs.tx_prov[233]`` and ``u_core.u_bist.tp_a_dout_q[129]``, and 1.365 and 0.450 ns at fast. The BIST registers are the late ones, since their gated tree now also reaches the macros' BIST clock pins and is deeper than the core's.

The IR map at 1.25 times the workload's 66.7 mW of core power read 9.04 mV (0.75%) on VDD and 8.63 mV (0.72%) on VSS, with the worst spots along ``u_tx_ctx1`` and ``u_abuf1`` under clock buffers of the trunk's taps:

.. image:: ir_map_second_pass.png

Every hot spot stays under half the 24 mV limit, so the grid was left as it is. Note that on the north and south sides the straps from the supply pads stop short of the core ring (2 um for VDD, 17 um for VSS), so those pads feed the core through the pad ring's own bus and the east and west straps. The drop figures include that.

Third pass
----------

The third pass carries: ``scan_mode`` freed from case analysis during placement repair, clock roots split into groups of at most 8 loads, up to four antenna rounds at a margin of 30%, and crossing entries for the line reset, the load enable of ``bist_mode_q`` and the SPI holding registers in BIST mode. The setup miss and the BIST clock skew need floorplan and tree changes that it does not carry.
