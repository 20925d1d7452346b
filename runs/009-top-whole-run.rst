Run 009: the top's whole run with the centred straps
====================================================

The top was rebuilt from its power-grid stage with the M6 and M8 pairs of
run 008 (``364a831``), on the slice of run 006, and had a whole sign-off run
with ``--record``. The slice's own whole run had ended in SIGNOFF PASS on
the same GDS, so the levels check could read it.

Result
------

It is the first whole run of the top to end in SIGNOFF PASS::

    PASS  ir           2 of 2 items passed, 2064 s
    PASS  mutants      2 of 2 items passed, 4864 s
    PASS  drc          3 of 3 items passed, 5309 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants were caught 29 of 30 and 18 of 20 (control), line and branch
coverage was 99.7% and 98.7%, and the deck found no marker in a judged rule
in 170 of the die's 850 windows. LVS traced 38,554 nets with no open or
short.

The static drop, with each slice counted at the 18.88 mW of its own run and
91.8 mW in all, now reads::

    Percentage drop  : 1.60 %     (VDD)
    Percentage drop  : 1.45 %     (VSS)

within 0.01% of the grid-only comparison in run 008. Setup is where it was
before the grid change (+51.4 ps in run 008), and hold at FF lost 2.9 ps, at
``credit_return[2]`` into ``u_slice0``:

==================== ========== ========== ========== ==========
Mode                 setup SS   hold SS    hold TT    hold FF
==================== ========== ========== ========== ==========
func                 +51.6 ps   +30.9 ps   +17.6 ps   +6.6 ps
shift                +4,302 ps  +30.9 ps   +17.6 ps   +6.6 ps
==================== ========== ========== ========== ==========

Own checks
----------

``make -k targets`` ran on the final netlists and parasitics of runs 006 and
009:

====================================== ====================== ===========
Check                                  Measured               Target
====================================== ====================== ===========
flat timing, setup at SS (func)        +45.8 ps               0 or more
flat timing, hold at FF (func, shift)  +8.9 ps                0 or more
worst hold across the slice pins, FF   +14.4 ps               0 or more
slice and top register means           +12.4 ps SS, +12.5 FF  30 ps
static drop, slice and top summed      1.83% VDD, 1.68% VSS    3% or less
SLVT share                             0.7% slice, 5.0% top   35% or less
flops behind clock gates               100% at both levels    90% or more
idle power, die                        8.2%                   15% or less
idle power, each slice                 7.0 to 7.5%            15% or less
idle power, top's own cells            20.7%                  15% or less
====================================== ====================== ===========

The scan shift simulation of the routed netlists passed on all 36 chains of
the top, and the four-state simulation found no control output unknown in
cycles 1 to 408 after an 8-cycle reset.

The flat timing's FF half finished here for the first time, in about 25
minutes a session, most of it in the search for the worst path through the
slice pins.

The top's own cells idle at 0.250 mW against 1.210 mW busy. An sta session
on run 008's netlist, with the workload's activity and the top's cells
grouped by kind, split the idle figure as follows:

=========================================== ========== ==========
Top's own cells, TT                         busy (mW)  idle (mW)
=========================================== ========== ==========
clock buffers (23 ungated, the rest gated)  0.538      0.126
flops                                       0.434      0.020
hold cells                                  0.042      0.055
other buffers and logic                     0.155      0.048
clock gates                                 0.051      0.002
=========================================== ========== ==========

The ungated part of the clock tree runs from ``clk`` to the four slices'
clock pins and the top's seven unit gates, across the whole die, and keeps
running while every gate is shut. The hold cells stand in front of the
slices' inputs, and the testbench puts random data on the descriptor buses
while no descriptor is offered, so they toggle in the idle window. Leakage
is 0.061 mW of the idle figure. The die as a whole is at 8.2%, which meets
the specification's limit, but the top's own share is listed as open.

Not checked
-----------

The DRC deck ran on 170 of the top's 850 windows. The layouts of runs 006
and 009 were rebuilt from a clean clone by ``make slice top``, which gave
the same DEF at both levels, byte for byte; the GDS differed only in its
time stamps. That rebuild was not run through the sign-off command itself.
