Run 008: the slices' current in the top's grid
==============================================

This was the first whole sign-off run (``--record``) of the top with the
margin straps of run 007, on the slice of run 006. It passed 28 checks,
among them levels, DRC, LVS, gate simulation, mutants and coverage, and
failed only the static drop::

    FAIL  ir           0 of 2 items passed, 1719 s
            fail drop/VDD: 3.9211 % (at most 2), 27.4 mV at u_slice3 (455.496, 82.08)
            fail drop/VSS: 2.8071 % (at most 2), 19.7 mV at u_slice3 (455.688, 82.081)
    SIGNOFF FAIL mre_top (not signed off): 28 passed; failed: ir

Cause
-----

None of the earlier analyses of the top carried the slices' current. The
partial run of run 007 took each slice's power from its Liberty view alone,
16.3 mW in all. Run 007's whole run, whose levels check had found the
slice's report unfinished, put its worst drop at a port buffer (2.46%),
below what the slices' current gives under the same straps, so it did not
count that current either. Run 008 counted each slice with the 18.88 mW of
its own run, 91.8 mW in all.

The sign-off analysis draws a slice's whole current from its supply pins at
the slice's middle row, y = 82.08 um. The pins are the slice's M5 straps,
0.12 um wide, so the current of each strap ran along M5 from the nearest M6
straps, 3.8 um below and 7.0 um above that row. The current file shows it
on every strap, for example::

    M5,414.9960,78.3000,M5,414.9960,82.0800,1.273e-03
    M5,414.9960,78.3000,M6,414.9960,78.3000,1.153e-03
    M5,414.9960,82.0800,M5,414.9960,89.1000,7.794e-04

At about 3.9 ohm per um of M5, the 3.8 um stretch alone takes about 18 mV
of the 27.4 mV at ``u_slice3``. In the real slice the current leaves the
straps all along their length, and the slice's own run measured 0.24% of
drop inside it, so the figure is pessimistic, but it is the sign-off figure
and the grid was changed to meet it.

Fix
---

The M6 straps now run in pairs 0.1 um apart, with one pair centred on the
slices' middle row and a second pair, in the other order, 0.2 um outside it.
Each net then has vias on every slice pin 0.19 and 0.68 um from that row.
The M8 straps run in pairs centred on the same row, 1.2 um apart. The
power-grid stage finds the row from the slices' placement and stops if the
slices' rows differ.

The M6 straps stay 0.288 um wide. The kit has a wide V5 rule for that width
only, and a wider strap got small-cut vias that the deck's ``V5.M6.AUX.2``
rejects. A 0.576 um strap would break ``M6.W.3`` as well.

We compared the grids with the sign-off command's own analysis settings
(layer resistances and bump points from its run folder) on the power-grid
stage's database, with only the four slices drawing their 18.88 mW. The old
grid read exactly the figures of run 008, so the top's own cells add
nothing at the worst point:

=================================================== ======== ========
Grid, slices' current only                          VDD      VSS
=================================================== ======== ========
run 008 (M6 every 10.8 um, alternating)             3.92%    2.81%
one M6 pair on the middle row, 0.5 um apart         2.10%    2.16%
0.544 um M6 pairs (small-cut vias, not used)        1.56%    1.86%
M6 pair and outer pair, M8 pairs (this change)      1.59%    1.45%
=================================================== ======== ========

The top was rebuilt from its power-grid stage. Its flow reports +53.4 ps of
setup at SS and +11.2 ps of hold at FF, against +53.3 ps and +11.5 ps
before, and 0 router markers after fill. The rebuilt top's whole run is run
009.

Not checked
-----------

The comparison above is our own analysis, not a sign-off run, and it left
out the top's own cells. A partial sign-off run (``--only power,ir``) of the
rebuilt top said that it takes the slices' power from Liberty alone, as the
partial run of run 007 did, so it was stopped, and the whole run is the
measure.
