Closure runs after the third pass
=================================

These runs took the third pass's layout (flow ``db77226``, RTL ``0d53adf``) apart by class and decided the flow changes of commits ``a15b812`` to ``312ffe7``. Each ran in a build folder of its own. The fourth pass (``build/pass4``) rebuilt the chip from the floorplan with the first of these changes and served as the test bed for the rest; it was not taken to a GDS.

Correlation
-----------

Sign-off's slow SPEF differs from the finishing stage's extraction in one header line only::

   *C_UNIT 1.12 PF      (slow; 0.88 at fast, 1 at typical)

so sign-off scales capacitance per corner and the flow did not. Read with that scale, the third pass's final database gives exactly sign-off's figure, which the finishing stage had read as -0.278 ns. A per-layer fit over 20,334 signal and 832 clock nets of the same layout (``scripts/fit_wire_rc.tcl``) found Metal2 to Metal5 at 0.44 ohm/um and vias at 20 ohm, where the kit's wire models have 0.63 to 2.54 ohm/um and 2 ohm. Capacitance was within 10% of the kit's models except on Metal5.

.. list-table:: Setup at slow, ``func``, on the third pass's final netlist
   :header-rows: 1

   * - stage
     - wire models
     - WNS
     - TNS
   * - extracted, scaled as sign-off scales
     -
     - -0.797 ns
     - -16.777 ns
   * - extracted, unscaled (the old finishing stage)
     -
     - -0.278 ns
     - -1.893 ns
   * - global route
     - kit
     - -0.160 ns
     - -0.464 ns
   * - global route
     - fitted
     - -0.746 ns
     - -17.806 ns
   * - placement
     - kit
     - +0.064 ns
     - 0
   * - placement
     - fitted
     - +0.055 ns
     - 0

Global routing now lies within 0.051 ns of the extraction. Placement does not: 281 of the 3,977 signal nets longer than 100 um were routed at more than twice their Steiner length, 238 of them across a macro's box, and no single wire model brings those paths within 0.1 ns. The worst path's ``nand3_1`` drives 821 um of wire against 305 um of Steiner tree. Placement is therefore read as a guide, and the repair at global routing is the first to aim at sign-off's figure.

Clock tree
----------

On the third pass the BIST registers' gated tree, hung from the hub, arrived last: at slow with the scaled extraction they lay at 2.69 to 3.01 ns against 2.06 to 2.55 ns for the other registers. The gate (``sg13g2_slgcp_1``) drove its tree directly, which cost 0.43 ns at the gate.

.. list-table:: Core clock at slow after the tree, estimated on the third pass's placement
   :header-rows: 1

   * - tree
     - mean arrival, main / gated
     - insertion
     - skew
   * - third pass (gated tree from the hub), extracted and scaled
     - 2.29 / 2.90 ns (medians)
     - 3.01 ns
     - 0.96 ns
   * - gated trunk of four taps, gate driving its branches directly
     - 2.35 / 3.48 ns
     - not judged
     - not judged
   * - gate driving one buffer, three balance rounds, six main taps
     - 2.65 / 2.69 ns
     - 2.940 ns
     - 0.760 ns
   * - eight main taps, macro BIST pins on gated leaves
     - 2.71 / 2.68 ns
     - 2.881 ns
     - 0.441 ns

With six taps the latest registers sat at the far end of a 630 um upper-level net in the northeast (``u_mapper.buf0_q``), and the macros' BIST clock pins, grouped with the registers, arrived first. The same far-sink rule that gave those registers buffers of their own bounds the leaf nets that broke the clock slew limit at typical.

Routed repair
-------------

.. list-table:: Repair on the routed database, setup at slow, extracted and scaled
   :header-rows: 1

   * - attempt
     - before
     - estimated after
     - extracted after
     - cause
   * - buffering, resizing, locked neighbours (third pass)
     - -0.797 ns
     - -0.180 ns
     - -1.370 ns
     - a ``buf_1`` added at ``u_tx_ctx1`` ``A_DOUT[16]`` was legalized far from the pin, 253 fF
   * - the same with neighbours free within 15 um (third pass)
     - -0.797 ns
     - -0.180 ns
     - -1.154 ns
     - 1,264 nets rerouted through a full layout, new buffers' wires detoured
   * - resizing and pin swaps only (fourth pass)
     - -1.015 ns
     - +0.054 ns
     - -0.072 ns
     - 169 nets rerouted

The first attempt also stopped once on ``DRT-1231`` (``Pin _19695_/A2 does not have access point``) in its antenna round. Rerouting the nets of every cell beside a changed one in its row cured that. The first two attempts' databases were not used. The stage now only resizes for setup, and keeps the routed database whenever the extracted result is worse.

Global routing and the antenna diodes
-------------------------------------

.. list-table:: Fourth pass, setup at slow
   :header-rows: 1

   * - step
     - WNS
     - TNS
   * - after the tree (estimated)
     - +0.179 ns
     - 0
   * - global route, before repair
     - -3.100 ns
     - -256.427 ns
   * - after repair
     - -0.143 ns
     - -0.487 ns
   * - after antenna repair (172 diodes)
     - -0.878 ns
     - -1.366 ns
   * - after a second repair on the same database
     - +0.016 ns
     - 0
   * - detailed route (without the second repair), extracted
     - -1.015 ns
     - -5.006 ns

Legalizing the diodes moved cells, and the nets of the SPI read path (``u_spi.req_addr`` to ``u_regs.done_rdata``) were routed again through ``buf_1`` chains driving up to 330 fF. The second repair at global routing was measured on the fourth pass's global-route database, not in a whole pass. On the fourth pass's routed database the worst paths were that read path (-1.015 ns) and the receive voter's ``b_ren[0]`` (-0.35 ns).

Not measured here
-----------------

None of these runs was taken through sign-off. The fourth pass's finishing stage did not run, because its repair stage stopped on a script that was edited while it ran. Hold at fast was read only from the flow's own reports.
