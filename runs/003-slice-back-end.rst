Run 003: clock tree, routing and sign-off of the slice
======================================================

This run took the placed slice (the 160 um outline of run 002, with the
free-entry count fixed at 24 entries) through the clock tree, timing repair
at SS and FF, routing on M1 to M5, fill, the GDS and the views for the top.
Each stage is a make target (``slice-cts``, ``slice-route``, ``slice-finish``,
``slice-gds``, ``slice-views``). The whole back end takes about five minutes on
four threads, most of it in detailed routing.

Clock tree
----------

The tree is built of LVT buffers with a skew bound of 30 ps, and the SRAMs'
clock pins stay on the register tree. The table gives sign-off's figures,
which drive ``clk`` through the port's ``BUFx4``. The views for the top leave
that driver out, so their mean insertion is 234, 176 and 143 ps at SS, TT
and FF.

==================================== ======= ======= =======
Sign-off figure (routed)             SS      TT      FF
==================================== ======= ======= =======
mean insertion of the registers (ps) 256.9   188.9   151.5
==================================== ======= ======= =======

The registers lie within 18.2 ps of each other, the port registers within
13.0 ps of the mean (sign-off allows 62.5 ps), and the largest clock pin slew
at TT is 22.8 ps against the limit of 60 ps.

Repair runs with the SS and FF libraries loaded together, keeps 40 ps of
setup for routing and pads hold by 10 ps, which keeps the SRAM inputs clear
of their derated 55 ps hold. The tree stage and the repair on global routes
added 3,147 hold buffers. About two thirds of their chains end at scan inputs
and 181 at SRAM inputs. The 128-bit read register keeps 250 ps of setup slack
after the tree and 489 ps on extracted wires, above the 200 ps that the
pruning revision needs.

Routing
-------

The first global route, with the stock reserve of 0.25 on every layer,
overflowed that reserve on 494 gcell edges, nearly all horizontal, in the
centre of the slice where the read bits of both banks run to the bank-select
mux. M2 and M4 are the only horizontal layers, and M4 carries no straps in the
core, so its reserve was lowered to 0.10. On the same placement the overflow
fell to 282 edges, and on M2 from 425 to 246. No edge exceeds its real
capacity. The present placement gives::

    M2   261465   87102   33.31%   3 / 0 / 162
    M4   283765   79593   28.05%   0 / 0 /   0
    [INFO GRT-9010] 159 gcell edges exceed the adjusted capacity by 175 tracks; all have free tracks.

The crowding that remains is on M2, in the pins of the pick and read logic
east of the ECO whitespace strip. There the detailed router stopped with
markers left in two of three runs on the present placement::

    [WARNING DRT-9910] 82 violations are left after 8 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. ... A further call goes on from these wires

The route stage now calls the router a second time when markers remain on
signal wires, and that call closed the route (68 markers after the first
call, none after the second).

The first whole sign-off run then failed the kit's DRC deck on
``V0.M1.AUX.3`` twice. The router had drawn 6,343 short M1 wires on cell pins,
which widen the pin over the cell's own V0. The detailed router now starts at
M2, as the stock flow's does. The rule then passes, no M1 wire is left, and
the first router call closed the route in both runs since.

=============================== ======= =========== ========== =======
Figure                          0.25    M4 at 0.10  M4 at 0.10 from M2
=============================== ======= =========== ========== =======
placement                       earlier earlier     present    present
gcell edges over the reserve    494     282         175        175
router calls to close the route not run 1           2          1
router M1 wires                 not run not counted 6,343      0
DRC ``V0.M1.AUX.3`` markers     not run not run     2          0
setup WNS at SS, sign-off (ps)  not run +72.6       +80.2      +78.2
hold WNS at FF, sign-off (ps)   not run +6.4        +9.0       +8.9
=============================== ======= =========== ========== =======

The earlier placement is the one before the free-entry fix.

Sign-off
--------

The whole run (before the M2 change) ended in SIGNOFF FAIL with 22 checks
passed. Timing passes in both modes at every corner, with setup TNS of zero:

==================== ========== ========== ========== ==========
Mode                 setup SS   hold SS    hold TT    hold FF
==================== ========== ========== ========== ==========
func                 +80.2 ps   +26.8 ps   +15.0 ps   +9.0 ps
shift                +4,429 ps  +26.8 ps   +15.0 ps   +9.0 ps
==================== ========== ========== ========== ==========

These checks failed, and none of them is fixed by this run:

- ``drc``: ``M4.W.2`` (M4 wider than 480 nm along y) on every strap pair,
  from 2.18 um to 157.66 um. The grid joins each M3 strap to the M5 strap
  above it with one long via stack, which leaves an M4 bar under the whole
  strap. The same stacks end 0.051 um from the top edges of the two banks and
  give the router's checker 14 markers against the banks' M4 obstruction.
  A macro halo of 0.5 um on the grid's macro grid cleared the 14 markers in a
  trial of the grid stage, but the bars need a grid without the stacked M3
  straps.
- ``gatesim``, ``power`` and ``ir``: the workload fails on the routed netlist
  (copy rate 2.9%). The synthesized netlist passes, and the equivalence checker proves the
  routed one equal to the RTL with ``scan_en`` at 0. In the earlier build the
  netlist already failed in the same way right after the scan chains were
  stitched (copy rate 0%), also with ``scan_en`` forced to 0 in the simulated
  netlist, so the clock tree and routing are not the cause.
- ``mutants`` (63% caught, against 85%), ``goals`` (the bench prints no
  ``header_latency_cycles``) and ``record`` (no row in the runs table).

The timing of the SRAMs rests on their typical-only views and is an
estimate. The macros have no layout, so the GDS holds them as empty cells and
DRC and LVS see only their pins.
