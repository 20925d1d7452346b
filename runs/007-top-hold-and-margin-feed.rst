Run 007: the top's hold ECO, its whole run, and the feed of the margin rows
===========================================================================

The top was rebuilt on the routed slice of run 006, with the new power grid
and the configuration decoder's response slots. A first partial sign-off run
(``--only slack,electrical,clocks,gatesim``) found one hold miss, the whole
run then found the static drop over its limit, and both were mended.

Hold at FF
----------

The routed top met hold at FF by +6.1 ps in the flow's own timer, but
sign-off read one endpoint 0.2 ps short::

    FAIL  slack        34 of 36 items passed, 386 s
            fail hold/func/FF: -0.000182 ns (at least 0), scan_in[35] to g_bank[2].u_bank.written[6]$_DFFE_PP_/SI; 1 of 16537 endpoints miss, by 0.000182 ns in all

A hold ECO stage (``flow/top/eco.tcl``) now runs on the routed database ahead
of fill. It reads the extracted wires back from a SPEF, as the finish stage
and sign-off do. Timed straight from the extraction, the slices' input pins
read 40 ps short at FF, which neither of the others sees, and a first version
of the stage put 1,000 cells there and lost 53 ps of setup. The stage puts
the smallest hold cell that covers the miss in front of every endpoint under
12 ps at FF that has 60 ps of setup slack at SS, and routes the changed nets
again:

================================== ============ ============
Routed top, flow's timer           before ECO   after ECO
================================== ============ ============
hold WNS at FF                     +5.8 ps      +11.9 ps
setup WNS at SS                    +48.9 ps     +48.9 ps
hold cells added                   -            468
router markers after fill          0            0
================================== ============ ============

Sign-off's slack check then passed in both modes at every corner:

==================== ========== ========== ========== ==========
Mode                 setup SS   hold SS    hold TT    hold FF
==================== ========== ========== ========== ==========
func                 +49.7 ps   +29.5 ps   +17.5 ps   +10.8 ps
shift                +4,300 ps  +29.5 ps   +17.5 ps   +10.8 ps
==================== ========== ========== ========== ==========

Static drop in the margin rows
------------------------------

The whole run (``--record``) passed every check up to the drop but
one::

    FAIL  ir           1 of 2 items passed, 2004 s
            fail drop/VSS: 2.4587 % (at most 2), 17.2 mV at input408 (484.758, 0.54)

``input408`` is a port buffer in the margin rows under ``u_slice3``. The
routing stage took every M4 and M5 supply shape and every via stack out of
the margins under the slices, so that the slices' M5 pins stay reachable,
and the rails there were fed only from the channels and the column, up to
87 um away. No M6 strap runs in the margins either.

The grid now has a pair of M6 straps along each margin, and the routing
stage clears supply shapes only within 0.3 um of the slices' pins, which
stand in eleven groups along each slice's south edge. The M5 straps left
between the groups join the rails to the new straps. A first try left 8
floating M3 and M4 patches where a pin's stretch cut through a via stack,
because the stack's parts differ in width; they are now judged by their
centre, so a stack goes whole or stays.

The rebuilt top had a partial run of the checks that the grid can change:

================================== ============ ============
Top, sign-off command              whole run    margin feed
================================== ============ ============
static drop, worst rail            2.46%        1.26%
setup WNS at SS (func)             +49.7 ps     +51.4 ps
hold WNS at FF                     +10.8 ps     +9.5 ps
grid, routing, electrical, power   pass         pass
DRC and LVS                        pass         pass
================================== ============ ============

Not checked
-----------

The rebuilt top has not had a whole sign-off run, so its gate simulation,
mutants, equivalence, crossings, timing audits and levels check rest on the
run before the change, which had the same netlist apart from the grid and
its hold cells. The slices are timed at the top by their views, not flat.

Run 008 later found that neither analysis of the static drop above counted
the slices' current, so both figures hold for the top's own cells only.
