Run 016: hold repair taken back to what the design needs
========================================================

Release 1.0 carried 3,307 hold cells in each slice and 6,684 at the top, about
19,900 of the design's 145,446 placed cells. This run first measured what
those cells serve on run 013's layouts, then found a cause for each class and
removed it, and rebuilt both levels and the pruning revision with the new
flow. Sign-off's timing group judged the new layouts of both levels.

Hold cells by the endpoint they serve
-------------------------------------

A hold cell is a cell that hold repair or the hold ECO put in (``hold*``,
``eco_hold_*``) or any delay cell (``HB*``). Each one is charged to the
endpoint of the worst FF hold path through it. The slack without the cells
comes from removing them all and estimating every wire from placement, so it
is an estimate (``make hold-cells``, ``scripts/hold_cells.tcl``).

Run 013's slice:

==================== ====== ========= ======= ======= ========== ========== ====== ======
Endpoint class       Cells  Endpoints FF with TT with FF without TT without FF < 0 TT < 0
==================== ====== ========= ======= ======= ========== ========== ====== ======
scan input, other    1,586  1,504     +13.3   +20.8   -8.2       -5.1       135    37
leaf
scan input from port 22     8         +16.1   +28.5   -16.7      -19.3      8      8
SRAM input           678    273       +25.4   +62.7   -33.1      -21.4      110    78
register from port   999    376       +14.1   +27.4   -20.2      -19.2      337    291
register             22     22        +25.0   +41.4   +12.3      +23.6      0      0
==================== ====== ========= ======= ======= ========== ========== ====== ======

Run 013's top:

==================== ====== ========= ======= ======= ========== ========== ====== ======
Endpoint class       Cells  Endpoints FF with TT with FF without TT without FF < 0 TT < 0
==================== ====== ========= ======= ======= ========== ========== ====== ======
scan input, other    3,409  2,398     +12.6   +19.5   -24.5      -26.7      591    359
leaf
scan input from port 5      3         +15.6   +28.3   -31.4      -38.4      1      2
SRAM input           451    329       +20.0   +52.0   -27.7      -12.1      67     5
die output port      1,444  388       +35.5   +56.9   -10.8      -6.6       134    71
slice input pin      748    722       +21.1   +36.8   +7.0       +19.7      0      0
register from port   26     21        +27.7   +34.8   -21.5      -25.5      1      1
register from slice  371    181       +41.3   +61.1   +18.3      +30.8      0      0
register             230    206       +25.1   +40.6   +11.4      +21.7      0      0
==================== ====== ========= ======= ======= ========== ========== ====== ======

Slacks are the worst of the class in ps. No hold cell served a scan hop
whose launching flop sat on the same clock leaf. At the top 1,150 of the
die-port cells stood in front of ``copy_data``, and the slice-pin cells were
the 548 port buffers that the clock-tree stage had turned into delay cells.
In the slice 641 of the port cells served the side inputs ``tbl_wdata``,
``rel_data`` and ``tbl_addr``.

The flow's timer against sign-off's
-----------------------------------

Sign-off's timing folder lists the hold slack of every endpoint
(``timing/func/CORNER/sta.tsv``), and ``make hold-correlation`` times the same
endpoints with the flow's constraints, once on the final extraction and once
on the global routes that the routing stage sees. The differences are
sign-off's slack less the flow's, over the endpoints that sign-off reads under
30 ps, with the port delays counted from a register as described below:

================= ==================== =========== ============= =============
Level, wires      Class                Endpoints   Mean (ps)     Worst (ps)
================= ==================== =========== ============= =============
slice, extraction scan input           5,222       -0.4          -3.6
slice, extraction from port            805         -0.6          -2.2
slice, global     scan input           5,222       -0.3          -9.9 (TT)
slice, global     from port            805         +0.3          -12.7 (TT)
top, extraction   scan input           6,113       -0.6          -5.3
top, extraction   from port            435         +0.2          -10.6 (TT)
top, global       scan input           6,113       -0.8          -17.0 (TT)
top, global       from port            435         -10.6         -47.6 (TT)
================= ==================== =========== ============= =============

The worst port path at the top on both kinds of wire is one endpoint,
``slice_reset_n[0]`` fed from ``scan_in``. The global routes here are laid
again in the measuring session without the SRAM pin blockages of the routing
stage, so their figures are a little off the stage's own.

Causes
------

The reference of the port delays. The constraints count every port delay from
the register clock pin nearest the registers' mean arrival. The router's timer
does not flag the SRAMs as macros, so the sign-off helper there took a
register file's clock pin, ``g_bank[1].u_bank.u_records.u_macro/rclk``, which
arrived 7.7 ps after the registers' mean at FF and 12.1 ps at SS. Sign-off took
``g_bank[2].u_bank.owed_release[209]``. The layout scripts now pick the
register by the same rule with the macros left out, and they read the
constraints again once the wires are estimated.

The hold check of an output. With the same reference in both timers the copy
outputs still differed by 30 ps. Timed by sign-off's own engine on its SDC
and SPEF, ``copy_data[277]`` reads::

    236.7616 ^ g_bank[2].u_bank.owed_release[209]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    244.7616   clock uncertainty
    81.7997   slack (MET)

while the router's timer puts the same pin at its late arrival, 269.8 ps, and
reads 51.9 ps. The flow's constraints therefore give the outputs a minimum
delay 30 ps above sign-off's zero at the top and 15 ps in the slice, where the
gap is about 16 ps. So no copy bit is launched ahead of the mean clock
arrival: sign-off read 82 to 108 ps of hold slack at the copy ports, and their
cells answered the gap between the timers. The minimum port delays at the die
stay zero, as the specification's port budgets give them.

Padding. The repair pads ends that already meet its margin. The top's routing
stage found 117 endpoints under 10 ps and put in 2,721 hold buffers.
``-hold_missed_only`` now keeps it to the ends that miss, and each stage's
margin comes from the table above (in the specification, under "Hold
repair").

Delay cells as buffers. Once the delay cells were allowed, setup repair took
them for small buffers: ``rebuffer943`` became an ``HB1xp67`` that cost the
``credit_up`` path into the up-tree clock gate 105 ps at SS, and every copy
port buffer of the top became one. They are now allowed only during hold
repair, which keeps 100 ps of setup slack at the top.

Scan hops between leaves. About two thirds of the hops left their clock leaf
(3,568 of 5,343 in the slice and 5,344 of 6,906 at the top, as this run's
placement stitched them). The chains are now
restitched by leaf after the tree, which leaves 517 and 599 such hops with the
lengths, ports and polarities of the chains unchanged.

Side inputs. The slice took its side inputs as arriving at the mean clock
arrival, while the top's registers drove them no sooner than 46 ps after it at
FF. They now have a minimum input delay of 25 ps.

Results
-------

The layouts are those of ``make slice top prune-slice prune-top-gds`` at
commit ``e4ec0d2``, built twice with the same DEFs byte for byte. Sign-off's
timing group (``--only timing``) passed on both levels:

========================== =========== =========== =========== ===========
Figure                     Slice, 013  Slice, 016  Top, 013    Top, 016
========================== =========== =========== =========== ===========
hold cells                 3,307       600         6,684       379
setup WNS at SS (sign-off) +50.1 ps    +79.7 ps    +86.0 ps    +99.0 ps
hold WNS at FF (sign-off)  +9.0 ps     +5.9 ps     +7.5 ps     +7.2 ps
hold WNS at SS (sign-off)  +26.6 ps    +12.7 ps    +26.3 ps    +27.2 ps
read register slack, SS    357.2 ps    403.7 ps    -           -
========================== =========== =========== =========== ===========

The hold cells by class on the new layouts:

==================== ====== ========= ====== =========
Endpoint class       Slice  Endpoints Top    Endpoints
==================== ====== ========= ====== =========
scan input, other    25     25        167    167
leaf
scan input from port 2      2         5      3
SRAM input           318    213       120    103
slice input pin      -      -         79     79
register from port   255    255       2      2
register             0      0         6      6
==================== ====== ========= ====== =========

The SRAM inputs keep the cells that their derated 55 ps hold needs: 318 in a
slice against the estimate of 360 to 720, and 120 at the top against 870 to
1,740. The top's estimate assumed one or two cells at each macro input, and
most of the top's macro inputs come from registers clocked early enough to
need none.

The pruning ECO on the new base added 91 cells, none of them flops, removed
4 and moved none, and the read register kept 320.2 ps at SS in the flow's
timer after it.

Budgets after review
--------------------

The slice's budgets were first set from a quick measure of the top's paths
from the slice pins to the die ports (copy 700 ps, ready 725 ps, credit 780
ps, scan 600 ps in and 675 ps out). A review of the port changes timed the
same layout with the flat-timing script's method and found the top's share
higher, because ``copy_valid`` and ``desc_ready`` pass an AND gate with the
top's port reset and a buffer, and because slice 3 is clocked 12.5 ps after
the top's mean at FF:

=================== ============= ================ ===========
Group               First budget  Top's share, SS  New budget
=================== ============= ================ ===========
``desc_ready``      725 ps        783 ps           825 ps
``copy_``           700 ps        764 ps           800 ps
``credit_return``   780 ps        767 ps           800 ps
``scan_in``         600 ps        595 ps           625 ps
``scan_out``        675 ps        671 ps           725 ps
=================== ============= ================ ===========

The same review found the die-edge inputs reaching slice 3 up to 11.2 ps
before its own mean clock arrival at FF, against the slice's minimum of 0, and
the side inputs 5 ps over their 25 ps, so the die-edge inputs now take -15 ps
and the side inputs 20 ps at first. The layouts of ``ce41e17`` then gave a
scan output share of 703 ps and side data only 7 ps after a slice's mean, so
the scan outputs took 725 ps and the side inputs a minimum of 0. It also found that the flat-timing script still
held the old budgets and stopped on the spare flops' tied clocks without
failing, and that the top's 30 ps output hold offset left the flow up to
21.6 ps laxer than sign-off at ``scan_out``, so the offset is now 10 ps. The
design review gives these as R29 to R33. The layouts of the table above come
before these changes, and run 017 signs off the layouts after them.

Not checked here
----------------

The whole sign-off runs, power, IR drop, DRC, LVS and the own checks on these
layouts are in the next run. The hold slack without cells is a placement
estimate. The clock tree stages' margin of 0 ps was not measured against
sign-off, since the routing stage repairs again.
