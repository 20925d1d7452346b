Runs
====

One row for each run that decided something. Slack is the worst at SS for
setup and at FF for hold, in the functional mode, from the flow's own timer
up to placement (ideal clocks) and from the sign-off command after routing.
Overflow counts the global router's gcell edges over their real capacity.
The record of each run is the file of its number.

===== ========================== ============== ========== ======== ======== ========== ======= ===============
Run   Level and stage reached    Commit         WNS (ps)   TNS (ps) Hold(ps) Overflow   DRC     Area
===== ========================== ============== ========== ======== ======== ========== ======= ===============
001   slice, synthesis x 3       39ddcb5        -78        -        -        -          -       6,187 um2 cells
002   slice, detailed placement  61c5a24        +91.7      0        +19.6    -          -       87.2 x 159.8 um
002   top, detailed placement    61c5a24        +31.6      0        +19.1    -          -       492.7 x 164.2 um
003   slice, routed, sign-off    5a0ce84        +80.2      0        +9.0     0          26      87.2 x 159.8 um
004   slice, gate simulation     5a0ce84        -          -        -        -          -       -
005   top, routed, sign-off      de7434a        +61.2      0        +5.7     0          1,153   496.6 x 164.2 um
006   slice, routed, sign-off    d8ca0dc        +72.5      0        +8.9     0          0       87.5 x 159.8 um
007   top, routed, sign-off      d8ca0dc        +49.7      0        +10.8    0          0       498.7 x 164.2 um
007   top, margin feed, partial  62d50b1        +51.4      0        +9.5     0          -       498.7 x 164.2 um
008   top, routed, sign-off      68a3134        +51.4      0        +9.5     0          0       498.7 x 164.2 um
009   top, routed, sign-off      364a831        +51.6      0        +6.6     0          0       498.7 x 164.2 um
010   top, routed, hold ECO      145b133        +53.5      0        +8.8     -          -       498.7 x 164.2 um
011   top, detailed placement    305555e        +85.3      0        -4.8     -          -       498.4 x 164.2 um
012   slice, pruning ECO         4aec7f9        -          -        -        -          -       87.5 x 159.8 um
013   slice, clean sign-off      34b6038        +50.1      0        +9.0     0          0       87.2 x 159.8 um
013   top, clean sign-off        34b6038        +86.0      0        +7.5     0          0       497.4 x 164.2 um
014   slice, pruning sign-off    606c069        +51.4      0        +9.0     0          0       87.2 x 159.8 um
014   top, pruning sign-off      606c069        +86.0      0        +7.5     0          0       497.4 x 164.2 um
015   slice, release             5655258        +50.1      0        +9.0     0          0       87.2 x 159.8 um
015   top, release               5655258        +86.0      0        +7.5     0          0       497.4 x 164.2 um
015   slice, pruning, release    5655258        +51.4      0        +9.0     0          0       87.2 x 159.8 um
015   top, pruning, release      5655258        +86.0      0        +7.5     0          0       497.4 x 164.2 um
016   slice, timing group        e4ec0d2        +79.7      0        +5.9     0          -       87.3 x 159.8 um
016   top, timing group          e4ec0d2        +99.0      0        +7.2     0          -       498.3 x 164.2 um
017   slice, recorded            3e67864        +112.4     0        +3.8     0          0       87.3 x 159.8 um
017   top, recorded              3e67864        +131.0     0        +4.2     0          0       498.2 x 164.2 um
017   slice, pruning, recorded   3e67864        +89.1      0        +5.1     0          0       87.3 x 159.8 um
017   top, pruning, recorded     3e67864        +131.0     0        +4.2     0          0       498.2 x 164.2 um
018   slice, plan's cell limits  902d9a7        +112.4     0        +3.8     0          0       87.3 x 159.8 um
018   top, plan's cell limits    902d9a7        +131.0     0        +4.2     0          0       498.2 x 164.2 um
018   slice, pruning, same       902d9a7        +89.1      0        +5.1     0          0       87.3 x 159.8 um
018   top, pruning, same         902d9a7        +131.0     0        +4.2     0          0       498.2 x 164.2 um
===== ========================== ============== ========== ======== ======== ========== ======= ===============

Run 001's slack is the synthesis estimate at 24 entries before any repair.
Run 003's DRC count is the sign-off deck's markers in rules that stock blocks
do not break (24 of ``M4.W.2`` and 2 of ``V0.M1.AUX.3``), over 36 of the
die's 144 windows.
Run 006's slice and run 007's first top row are whole sign-off runs with
``--record``; the slice's ends in SIGNOFF PASS. Their DRC counts are markers
in judged rules over 36 of the slice's 144 windows and 170 of the top's 850.
Run 007's second row is a partial run of the rebuilt top (grid, routing,
slack, electrical, power and IR, then DRC and LVS), which counted none of the
slices' current in the static drop. Run 008 is the whole run of that layout,
and run 009 the top's first whole run to end in SIGNOFF PASS. Run 010 ran
the new hold ECO on run 009's routed top, and its figures are the flow's own
timer on the SPEF read back. Run 011's row is the top built without fences,
and its record gives the fenced builds. ``signoff.csv`` holds the figures that the
sign-off command wrote in the ``--record`` runs.

Run 012 is the pruning revision's ECO on the routed slice, with sign-off run
only in part, so its row gives no slack. Its record has the flow's own
figures.

Run 013 is one ``make signoff`` from a clean checkout, with both levels'
whole runs recorded with ``--record`` and the own checks after them. Its DRC
counts are markers in judged rules over 36 of the slice's 144 windows and 170
of the top's 850, and a second draw of each with another seed found none.

Run 014 is the pruning revision's whole sign-off runs, of the slice and then
of the top, on run 013's base layouts, each recorded with ``--record``, and
the own checks on the revision. Its DRC counts are markers in judged rules
over the same numbers of windows as run 013's. Its slice's first attempt
failed the power and IR checks on its configuration, as its record gives.

Run 015 is the release run, one ``make signoff`` from a clean checkout with
``--release`` on the four configurations. A release compares its figures
with ``signoff.csv`` and does not write it, so the file keeps runs 013 and
014's rows, which the release matched. Its DRC counts are markers in judged
rules over the same numbers of windows as run 013's.

Run 016 measured what release 1.0's hold cells served and rebuilt both levels
with the new hold repair; its rows are the sign-off command's timing group
alone. Run 017 is the whole runs of the four configurations with
``--record``, one level at a time, and the own checks on the same layouts.
Its hold figures are the worst over SS, TT and FF, and its DRC counts are
markers in judged rules over 36 of the slice's 144 windows and 170 of the
top's 850.

Run 018 is ``make signoff`` with ``--record`` after the limits took the
specification's planned cell counts. Its layouts and figures are run 017's.
The slices end in SIGNOFF PASS and the tops in SIGNOFF OPEN, whose one open
check is the size of the top's own logic.
