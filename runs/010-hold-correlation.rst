Run 010: hold at the slice pins, the flow's timer against sign-off
==================================================================

The top's hold ECO stage had two figures from single endpoints behind it. Run
007 found the slices' input pins 40 ps short at FF when timed straight after
the extraction, and the margin of 12 ps came from one miss that sign-off
found at ``scan_in[35]``. This run measured both on run 009's routed top, the
layout that sign-off passed, endpoint by endpoint.

Cause of the 40 ps
------------------

The extraction reaches the timer only through its SPEF. Timed straight after
``extract_parasitics``, the timer has no wires at all. Every one of the 1,440
slice input pins read exactly what it reads with no parasitics (FF hold WNS
-24.4 ps), and the SPEF written and read back gave +13.9 ps. The gap is
therefore no disagreement between extractions, and reading the SPEF back, as
the ECO and finish stages do, is right.

Correlation
-----------

Hold at FF was taken at every endpoint of ``final.odb`` in four ways: the
flow's timer with no read-back, the same timer with its own SPEF read back,
the same timer with sign-off's SPEF, and sign-off's own report of run 009.
The differences are against the flow's SPEF read back.

============================ ========= ================ ================
Slice input pins at FF       Worst     Mean difference  Worst difference
============================ ========= ================ ================
no read-back                 -24.4 ps  -74.1 ps         -184.3 ps
flow's SPEF read back        +13.9 ps  0                0
sign-off's SPEF, flow timer  +14.9 ps  -0.3 ps          -12.3 ps
sign-off (run 009)           +6.6 ps   -3.5 ps          -12.2 ps
============================ ========= ================ ================

The last three have their worst pin at ``credit_return[2]`` into
``u_slice0``. The 509 slice pins under 30 ps are all fed from ports, and
sign-off reads them 6.4 to 7.4 ps lower (mean 6.9 ps). The 20 slice pins
that it reads more than 7.5 ps lower are fed from registers over long wires
(``tbl_wdata``, ``tbl_addr``, ``rel_valid``) and have 129 ps of slack or
more.

Over the whole top, the 7,023 endpoints under 30 ps split by where their
path starts:

=========================== ======= ================ ================
Sign-off less flow, FF      Ends    Mean difference  Worst difference
=========================== ======= ================ ================
paths from ports            512     -6.9 ps          -12.4 ps
  of which extraction               +1.4 ps          -4.1 ps
  of which timer                    -8.3 ps          -8.3 ps
paths from registers        6,511   -0.6 ps          -3.8 ps
  of which extraction               -0.6 ps          -3.7 ps
  of which timer                    +0.1 ps          -1.0 ps
=========================== ======= ================ ================

The split comes from the run with sign-off's SPEF in the flow's timer. The
constant 8.3 ps on port paths is the reference of the port delays. The
constraints count them from the register whose clock arrival is nearest the
mean, and the two timers pick different ones, as the path reports show::

    flow      229.72 ^ g_bank[0].u_bank.u_records.u_macro/rclk (fakeregfile_128x64)
    sign-off  0.2229 ^ u_decoder.g_fifo[1].u_fifo.words[1][29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The flow's sessions read the constraints with three corners and before any
wires are read, and sign-off reads them at one corner after its SPEF. The
worst port path is ``scan_in[35]`` into ``g_bank[2].u_bank.written[6]``
(+25.4 ps in the flow, +13.1 ps in sign-off), the same endpoint that run
007 found short.

The routing stage repairs hold on global-route estimates with a margin of
10 ps. Against the extraction of the detailed routes (``route.odb``), the
6,776 endpoints under 30 ps read 0.1 ps lower on average and 10.0 ps at
worst, so that margin stays.

Decision
--------

The ECO now takes its margin by where the path starts, 13 ps from ports and
5 ps from registers, each the worst measured gap with a little to spare. An
endpoint takes the largest miss of its ten worst paths. Run again on run
009's ``route.odb``, the stage gives::

    hold ECO: 0 endpoints under 13 ps from ports or 5 ps from registers at FF, worst 8.8 ps before, 0 left for want of setup slack

================================== ============== ==============
Run 009's routed top, flow's timer margin 12 ps   13 and 5 ps
================================== ============== ==============
hold cells added                   392            0
hold WNS at FF after the ECO       +11.2 ps       +8.8 ps
setup WNS at SS after the ECO      +53.5 ps       +53.5 ps
================================== ============== ==============

All 392 cells of the old margin went in front of endpoints fed from
registers, which sign-off reads at most 3.8 ps lower. With the new margins
none of them would read below about +5 ps there, and the port paths are as
in run 009 (+6.6 ps). A check of the stage with margins of 20 and 12 ps
added 514 cells, which shows the selection at work.

Not checked
-----------

No sign-off run was made on a layout with the new margins, so the +5 ps is
an estimate from the measured gap. Which of the two conditions (three
corners or no wires) moves the flow's pick of the reference register was
not isolated. Only run 009's layout was measured, so the gaps of another
layout may differ by a few picoseconds.
