Run 006: power grids without stacked straps, and the slice's whole run
======================================================================

This run rebuilt the slice from synthesis to its views with three changes:
the power grids of both levels, the bench's way of driving the inputs, and
the configuration decoder's response slots, which the top alone contains.
The slice's layout then had two whole sign-off runs, the first with the old
pending list and bench, the second with ``--record``.

Power grid
----------

Run 003 and run 005 failed the kit's DRC deck on two M4 rules. The grid stood
an M3 strap under every M5 strap, and pdngen joined each pair with a via stack
along its whole length, which left an M4 bar under every strap (``M4.W.2``,
M4 over 480 nm across). The macros' M4 supply pins are 96 nm tall, and the
landings of the M4 to M5 vias over them took that height, an even multiple of
the 24 nm minimum (``M4.W.3``).

Both grids now have rails on M1 and M2 and straps on M5, joined by one via
stack at each crossing of a rail and a strap, and no straps on M3 or M4. Each
M4 landing is then 104 x 24 nm, over the macros too. We checked the M4 layer
of the slice grid's GDS with a short KLayout script before routing:

========================================== ============ ============
M4 shapes in the slice grid                old grid     new grid
========================================== ============ ============
polygons                                   1,632        7,931
taller than 480 nm                         32           0
vertical edges of a multiple of 48 nm      3,200        0
========================================== ============ ============

A first try kept the old via landings and covered each macro pin with an M4
bar 120 nm tall. The router's checker then counted 526 shorts against the
macros' M4 obstruction and 558 spacing markers at the pin edges, so the bars
were dropped once the new stacks were seen to need none.

At the top the same change needed two more steps in the routing stage, which
clears supply shapes from the margin rows under the slices' pins. Its pass
first met the new M2 to M3 vias, and removing the stacks that reach past the
die cut both border VSS rails off the grid (``PSM-0069``). The stacks on the
border rails now stay whole, as in the slice, and only M5 straps are cut back
at the die's edge.

The slice routed with no router marker, and the DRC deck found no marker in a
judged rule, in 36 of the slice's 144 windows and in 170 of the top's 850
(``signoff run --only drc`` on the top)::

    FAIL  drc          3 of 5 items passed, 2988 s
            fail pending/rule/M4.W.2: nothing fails under the pending row mre_slice:drc:rule/M4.W.2: remove the row
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row mre_slice:drc:rule/V0.M1.AUX.3: remove the row
            note: the deck ran on 36 of the die's 144 windows; --seed draws others

The failures are the pending rows of the old markers, which the list no
longer holds.

Gate simulation
---------------

Run 004 found that the sign-off command's simulator build of the routed
slice computed the 64 gates ``rst_n & credit_return[i]`` only at time 0. The
bench's class wrote every DUT input through the virtual interface. Now a
process of the bench module copies the inputs from the interface a quarter
period after the class writes them at the falling edge. The same build of the
same routed netlist then ran the workload to ``BENCH PASS`` with a copy rate
of 100% (61 s), against 3.5% before, and the whole run's gate simulation,
power and IR checks pass::

    PASS  power        3 of 3 items passed, 1857 s
    PASS  ir           2 of 2 items passed, 2021 s
    PASS  gatesim      24 of 24 items passed, 3158 s

Mutants
-------

The first whole run judged the slice's mutants with the twelve-run bench for
the first time and caught 25 of 30 (83.3%, with 85% needed) and 18 of 20 in
control logic. Three survivors lay in the 1-bit FIFO beside the ``rel_``
FIFO, which carries whether a release has any port, and no test sent a
release with an empty child bitmap. One was in the age matrix between entry
23, which only a release can hold, and entry 15. Two tests were added from
the interface specification: ``empty_release`` queues releases with and
without ports in a slice's ``rel_`` channel, and ``age_order`` puts younger
headers and a release in lower entries than older headers on one output.
The mutant check then caught 28 of 30 and 19 of 20. The survivors left change
only when a header or release may take the kept entry, or load an empty
bitmap, which the ports show only as a later release, and the specification
gives no release latency.

Timing
------

The slice's sign-off timing, with extracted wires at every corner:

==================== ========== ========== ========== ==========
Mode                 setup SS   hold SS    hold TT    hold FF
==================== ========== ========== ========== ==========
func                 +72.5 ps   +28.3 ps   +15.4 ps   +8.9 ps
shift                +4,391 ps  +28.3 ps   +15.4 ps   +8.9 ps
==================== ========== ========== ========== ==========

The tree stage measured a mean insertion of 299.9, 221.1 and 177.0 ps at SS,
TT and FF, with the port registers within 7.7 ps of the mean. The clock gates
of the credit registers, whose enables follow ``credit_return`` late in the
cycle, keep +52.4 ps of setup slack at SS after the tree, and the 128 read
register bits +248.0 ps after routing.

Second whole run
----------------

With the new tests and the pending list brought up to date, the second whole
run of the same layout (``--record``, commit ``d8ca0dc``) ended in::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +72.5 ps and hold +8.9 ps as above, a static drop of
0.24% (1.67 mV, at the queue's register file), 18.9 mW with the macros'
16.2 mW, line and branch coverage of the slice's RTL at 100%, mutants 28 of
30 and 19 of 20, and 28,215 placed cells at 56.8% of the core. The timing
audits of the constraints took most of its 83 minutes.

Not checked
-----------

The DRC deck ran on a quarter of the slice's windows and a fifth of the
top's. The SRAMs have typical-only timing views and no layout, so their paths
are estimates and DRC and LVS see only their pins.
