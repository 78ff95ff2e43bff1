RTL freeze
==========

The RTL is frozen as it stands in commit ``0d53adf`` (the 20 files of ``rtl/`` in ``design.json``'s order). Both full passes to a sealed GDS were built from it, and neither sign-off run called for an RTL change: every miss in them comes from the floorplan, the flow scripts, the fill or the constraints. Scan stitching, the scan gating at the chain ends and the repair cells are added by the flow and stand under ``[[inserted]]`` in the sign-off configuration, so the RTL carries only the scan ports and the tied scan inputs of the output multiplexers.

From this point on, CI runs the coverage check (``signoff run --only coverage``) on every landing beside the bench and the mutants. The run before the freeze passed 3 of 3 items in 822 s. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit message and in a run record.

Known points of the frozen RTL that no check has asked to change:

* three files carry Verilator lint comments (``PINCONNECTEMPTY`` and ``SYNCASYNCNET``), which the design check accepts,
* the five mutant survivors listed in ``signoff/pending`` change nothing that the pins show under the specification,
* the line FIFO proof with independent resets is still undecided.
