Run 001: first synthesis and the sizing parameter
=================================================

The slice was synthesised at the SS corner with a 1.25 ns clock, once for each
of three values of ``ACTIVE_ENTRIES``, with the project's synthesis script
(registers kept as written, enables mapped to clock gates, LVT, RVT and SLVT).
The specification estimates 22,000 cells for a slice.

================== ======== ========== ============== ====================
``ACTIVE_ENTRIES``  Cells    Registers  Area (um2)     Worst slack (ps)
================== ======== ========== ============== ====================
8                  11,084   3,055      4,699          -103
16                 16,183   4,170      5,423          -35
24                 22,017   5,351      6,187          -78
================== ======== ========== ============== ====================

Slack here uses ideal clocks and wires estimated from fan-out, before any
repair, so it only ranks the values. The cell count grows by about 690 cells
per entry, mostly the 64-bit remaining-port bitmap, the 64-bit descriptor and
the age matrix row of each entry.

We set ``ACTIVE_ENTRIES`` to 24, whose count lies nearest the estimate. The
worst path at 24 entries runs from the registered ``credit_return`` bits
through the pick to the enable of a clock gate, so the pick remains the path
to watch in placement.
