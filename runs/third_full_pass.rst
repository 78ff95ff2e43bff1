Third full pass
===============

The third pass rebuilt the chip from the placement with the fixes listed at the end of *Second full pass* (flow of commit ``db77226``, RTL of ``0d53adf``) in a build folder of its own, and ran the whole sign-off on it with ``signoff run signoff/shapinsay.toml -D results=build/pass3/shapinsay --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - worst setup at global route, after repair
     - -0.211 ns
     - -0.160 ns
   * - detailed routing violations, antenna nets after the rounds
     - 0 and 1
     - 0 and 0 (two rounds, 274 diodes)
   * - extracted setup and hold in the finishing stage
     - -0.729 ns and +0.034 ns
     - -0.278 ns and +0.046 ns
   * - sign-off setup at slow, ``func`` and ``bist``
     - -1.317 ns, 129 endpoints
     - -0.797 ns, 88 endpoints
   * - pins over slew and capacitance at slow
     - 222 and 52
     - 77 and 48
   * - pins over fanout
     - 1
     - none
   * - antenna, crossings
     - 1 net, 4 items
     - pass, pass
   * - core clock insertion and skew at slow
     - 2.935 ns and 0.917 ns
     - 2.953 ns and 0.924 ns
   * - IR drop at 1.25 times the virus power, VDD and VSS
     - 9.04 and 8.63 mV
     - 9.05 and 8.50 mV

Sign-off passed lock, design, size, structure, placement, antenna, equiv, grid, parasitics, corners, bench, lvs, macros, coverage, rtl, gatesim, power, ir, drc (with density), sdc, constrained, exceptions and goals. Electrical, slack, clocks, routing and mutants stood on the pending list. The verdict line was still ``SIGNOFF FAIL``, because the list then kept the rows for antenna and crossings from the second pass, under which nothing failed any more. With those rows removed, a run of ``--only antenna,crossings,routing,slack,clocks,electrical`` on the same layout passes antenna and crossings and leaves the other four open.

.. image:: ir_map_third_pass.png

The IR hot spots are those of the second pass, along ``u_tx_ctx1`` and ``u_abuf1`` under clock buffers of the trunk's taps, at most 9.05 mV against the 24 mV limit.

What is left
------------

The worst setup path still ends in the receive voter's write-back register (``u_core.u_rx_voter.u_ctx.s4_mac[17]`` to ``b_din[19]``) at the slow corner with the maximum RC. The remaining slew and capacitance misses are long nets of the voters and the SPI holding registers, and the macros' address and data inputs at the typical and fast corners. The core clock skew is set by the BIST registers' gated tree, which starts at the trunk's hub and arrives last. Moving the BIST clock gate up the trunk by the depth of its own tree, and tightening the placement of the voters' write-back logic, are the next changes. None of them needs an RTL change.
