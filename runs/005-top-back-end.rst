Run 005: clock tree, routing and sign-off of the top
====================================================

This run took the placed top through the clock tree, repair at SS and FF,
routing on M1 to M7, fill, the GDS with the four routed slices merged in, and
the hand-off views. The top reads the routed slice of run 003 through its
views (``build/mre_slice/views``) and the slice's measured insertion. Every
stage is a make target (``top-cts``, ``top-route``, ``top-finish``,
``top-gds``, ``top-views``), and the whole back end takes about two minutes on
four threads.

Clock tree
----------

The slice views carry the slice's own tree as ``max_clock_tree_path``, and the
tree builder balances each slice's ``clk`` pin with that delay behind it. It
balances at the fast corner, so at SS the slices came out about 10 ps ahead of
the top's registers. The clock stage therefore measures each slice at SS and
puts a buffer in front of any slice pin that is more than 5 ps early, sized to
bring it nearest the top's mean (``u_slice2`` and ``u_slice3`` got a
``BUFx12f``). The figures are the flow's, on placement wires, with the
slices' insertion of 233.8, 175.7 and 143.0 ps added to their pin arrival.

============================= ========== ========== ==========
Mean arrival (ps)             SS         TT         FF
============================= ========== ========== ==========
top registers                 419.4      308.6      246.9
slice registers               419.5      311.9      252.1
difference (limit 30)         +0.1       +3.2       +5.2
top registers, min to max     414 to 427 304 to 316 241 to 254
============================= ========== ========== ==========

Sign-off reads a register skew of 24.4 ps, port registers within 12.2 ps of
the mean and 31.5 ps of clock-pin slew at TT (limit 60).

Reset to the outer slices
-------------------------

After the first tree the reset failed setup into ``u_slice0`` by 46 ps at SS.
Its port stands in the column at x = 280 um and the slice pin at x = 43 um,
and the slice itself leaves only about 100 ps of the cycle for that wire. We
route the reset's buffered ways to the slices on M6 and M7
(``tools/top_layout.tcl``), and the SS trim above gives back the time that the
slices were early.

================================== ============ ============ ============
``rst_n`` to ``u_slice0``, SS      first tree   M6 and M7    with trim
================================== ============ ============ ============
slack after the tree (ps)          -46.2        -9.8         +1.0
================================== ============ ============ ============

Hold at the slice inputs
------------------------

The slices' descriptor and credit inputs have no delay outside at hold and the
slices' registers share the top's mean, so each needs 20 to 40 ps more at FF.
Repair met that with a second buffer behind every port buffer, 403 cells in
the 2.16 um margin rows under the south edge, crowded below pins every 96 nm.
The port buffer in front of each slice input now becomes the smallest hold
cell (``HB1xp67`` to ``HB4xp67``, which the flow's library list had barred)
that meets hold with the setup margin kept. 548 buffers changed, and 30 extra
hold cells remain in those rows.

Routing
-------

Global routing ends with no edge over its real capacity. The reserve is 0.25
on M2 to M5 and 0.10 on M6 and M7, which alone cross the slices::

    M2   541549   123148   22.74%   2 / 0 / 21
    M6  1778275   253537   14.26%   0 / 0 /  0
    [INFO GRT-9011] Tightest area (141.4, 160.7) (143.6, 163.0) um: 95% of what detailed routing can fill

The first detailed route left 1,761 markers. Most were at pins that the router
reached with a via from the layer above, where the via's landing reaches into
the block's own metal: 1,250 at the register files' M4 pins, whose supply
stripes stand 24 nm inside the pin, and about 200 at the slices' M5 pins and
the die's ports. Another 310 were the grid's M3 and M5 straps, which run 9 nm
past the die to the outer edge of its border rails.

================================================ ===============
Change (each on top of the one before)           Router markers
================================================ ===============
first route                                      1,761
M5 blockage over the SRAM pins, straps cut       279
hold cells as port buffers                       161
M4 and M5 supply taken from the margins          10
blockage also over the SRAM clock pins           0
================================================ ===============

The ports and slice pins lie every 96 nm on M5, and the grid's M5 straps in
the margin rows stop 100 nm short of them, so the pins beside each strap could
only be reached from M6. Under the slices those straps and their vias go from
the margins, and beside the column's own ports they stop two rows short of
the die's edge; the rails and M3 straps still feed those rows. The blockages
only steer the router and are removed after it. The route and the check after
fill both end with no marker, and sign-off's routing check passes.

Sign-off
--------

The whole run ended in SIGNOFF FAIL with 24 checks passed, among them
equivalence, rtl, lvs, routing, placement, grid, macros, crossings and all
of timing. Timing passes in both modes at every corner, with setup TNS of
zero. The worst setup path is still the reset into ``u_slice0``, and the
worst hold path a scan input of the top's own chains. The SRAMs have
typical-only views, so paths through them are estimates, and the slices are
timed by their views, not flat.

==================== ========== ========== ========== ==========
Mode                 setup SS   hold SS    hold TT    hold FF
==================== ========== ========== ========== ==========
func                 +61.2 ps   +24.8 ps   +13.1 ps   +5.7 ps
shift                +4,311 ps  +24.8 ps   +13.1 ps   +5.7 ps
==================== ========== ========== ========== ==========

Sign-off's clock figures are 385 ps of latency at SS (from the port's
``BUFx4``), 15.4 ps of register skew, port registers within 8.1 ps of the
mean and 28.0 ps of clock-pin slew at TT. The top holds 34,706 placed cells
of its own (23,891 synthesised) and 450 mm of signal wire, 131 mm of it on
M6.

These checks failed or stay open:

- ``drc``: ``M4.W.2`` (123, M4 wider than 480 nm along y) under the grid's
  M3 to M5 via stacks, in the slices and in the column, as in run 003.
  ``M4.W.3`` (1,030, M4 96 nm tall, an even multiple of its width), all inside
  the slices, at the M4 landings of the slice grid's ``VIA45_1_2_58_58`` over
  the group banks' supply pins. The slice's own run checks 36 of its 144
  windows and has not met them. ``V0.M1.AUX.3`` (1) where a router wire on
  M1 widened a cell pin in a channel; detailed routing now starts at M2, as
  in the slice.
- ``levels``: the slice's latest layout run says FAIL.
- ``gatesim``, ``power`` and ``ir``: the routed top stops in the command's
  simulation of every run, as in run 004, while the synthesised netlist
  passes. Our four-state simulation of the same routed netlist, with the
  slices as RTL and the kit's cell models, runs the workload to BENCH PASS
  at copy and token rates of 100%.
- ``record``: no row yet.

After the whole run only the bottom routing layer changed, from M1 to M2.
That route ends with no marker, and its drc and routing checks were run
again: routing passes, and ``V0.M1.AUX.3`` is gone, which leaves the two M4
rules of the grids::

    FAIL  drc          3 of 5 items passed, 2328 s
            fail rule/M4.W.2: 123 of 'Max. vertical width of M4 : 480nm' ...
            fail rule/M4.W.3: 1030 of 'M4 vertical width may not be an even integer multiple ...

Its timing was not run again. The flow's own timer gives +63.2 ps of setup
at SS and +7.7 ps of hold at FF on it, against +62.9 and +7.7 before.
