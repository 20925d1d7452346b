Run 015: release run of both revisions
======================================

One ``make signoff`` ran in a fresh clone of ``5655258`` with an empty build
folder, with ``SIGNOFF_ARGS=--release``. It built both levels of both
revisions to GDS and hand-off views, ran the sign-off command with the
release bars on the four configurations, base first, and then the project's
own checks on each revision. No pending item was listed, and no extra bench
was configured. Every design, flow and constraint file is as in runs 013 and
014.

First attempt
-------------

The first attempt passed ``--record --release`` to every sign-off run. The
command refused all four at once, after the 10-minute build::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its main figures with ``runs/signoff.csv``, which
runs 013 and 014 wrote, so it cannot write that file itself. The second
attempt passed ``--release`` alone, from an empty build folder again. The
comment in ``scripts/signoff.sh`` now says so.

Result
------

The second attempt took 4 hours 29 minutes. The build took 10 min 42 s, the
base slice's run 62 minutes, the base top's 68, the revision's slice 53 and
its top 66, each with eight cores, and the revision's own targets 10 more.
All four runs ended in SIGNOFF PASS::

    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mre_slice_prune: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top_prune: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run passed one check more than in runs 013 and 014, the record check,
which a recorded run leaves out. It compared 20 figures of each run (slack,
power, areas, cell and endpoint counts, wire length and the bench's figures)
with the rows that runs 013 and 014 wrote in ``runs/signoff.csv``, and every
figure was equal to its row. The netlists and DEFs of both levels and both
revisions are byte for byte those of runs 013 and 014.

============================ ================= ================= ================= =================
Figure                       Slice, base       Top, base         Slice, pruning    Top, pruning
============================ ================= ================= ================= =================
checks passed                29                30                30                30
setup WNS at SS (func), TNS  +50.1 ps, 0       +86.0 ps, 0       +51.4 ps, 0       +86.0 ps, 0
hold WNS at FF               +9.0 ps           +7.5 ps           +9.0 ps           +7.5 ps
static drop, VDD and VSS     0.44%, 0.42%      1.39%, 1.34%      0.44%, 0.42%      1.39%, 1.34%
power (TT, workload)         18.77 mW          91.57 mW          18.74 mW          91.49 mW
DRC markers, judged rules    0                 0                 0                 0
LVS, nets open               0 of 27,775       0 of 39,609       0 of 27,822       0 of 39,609
============================ ================= ================= ================= =================

Own checks
----------

All 10 own-check steps passed, with the figures of runs 013 and 014::

    scan shift passed on 8 chains                 (slice; 36 chains at the top, both revisions)
    gates added: 88 (at most 150), flops added: 0 (at most 8)
    PASS slack_func_SS setup WNS 85.0 ps, TNS 0.0 ps
    PASS slack_func_FF hold WNS 4.4 ps, TNS 0.0 ps
    PASS ir_drop_VDD 1.83% (slice 3.11 mV at clkbuf_8_0_0_clk, top 9.73 mV at u_slice3, sum 12.8 mV of 0.700 V)
    PASS idle_power_die 9.7% (idle 1.672 mW, busy 17.222 mW, standard cells at TT)
    PASS budget_copy_out 921 ps at u_slice0/copy_data[6]
    signoff: 14 passed, 0 failed

The lines above are the base's, but for the ECO count. The revision's flat
hold margin was 5.5 ps, as in run 014, and its other own figures were the
base's. The last line counts the four sign-off runs with the ten own steps.
The flow's timer gave the read register's worst setup slack at SS on the
routed slice before and after the ECO, against the 200 ps kept for it::

    read register (128 bits): worst setup slack 357.2 ps at SS     (base)
    read register (128 bits): worst setup slack 269.2 ps at SS     (pruning revision)

Not run
-------

The top of the pruning revision has no frozen check, as in run 014, because
the command refuses a start that is the final layout itself. DRC judged the
command's own sample of windows only, 36 of the slice's 144 and 170 of the
top's 850 in each run, with no other draw in this run.
