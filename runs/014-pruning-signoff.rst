Run 014: whole sign-off runs of the pruning revision
====================================================

The pruning revision had been judged only in parts (runs 012 and 013). This
run made its whole sign-off runs, of the slice and then of the top, each with
``--record``, and the project's own checks on it. It ran in the checkout of
run 013, brought forward to ``606c069`` (no design, flow or constraint file
changed since ``34b6038``), with run 013's build folder. ``make prune-slice
prune-top-gds prune-top-views`` applied the ECO to run 013's routed slice,
merged the pruned slice into the base top's GDS and wrote the pruned top's
views. The ECO came out as in run 013's record::

    64 register inputs changed, 88 cells added
    41 cells without loads removed
    cells added: 88, of them flops: 0
    cells moved: 0

First attempt
-------------

The slice's first whole run, at ``a3e30d0``, failed two checks, both on its
configuration::

    ERROR power   0 of 1 items passed, 471 s
        error run: power.workload is plusargs, or one of the bench's runs: test=workload,prune, ...
    ERROR ir      0 of 1 items passed, 471 s

The revision's bench names its workload run ``test=workload,prune``, since the
groups in it have the prune bit set, and the configuration still named the
base's ``test=workload``. Both revision configurations now name the
revision's run (``606c069``). A partial run of power and IR then passed, at
18.74 mW and 0.44%, and the whole run was made again. Every other check of
the first attempt had passed.

Result
------

=============================== ====================== ======================
Figure                          Slice, base (run 013)  Slice, pruning
=============================== ====================== ======================
verdict                         SIGNOFF PASS (28)      SIGNOFF PASS (29)
setup WNS at SS (func), TNS     +50.1 ps, 0            +51.4 ps, 0
hold WNS at FF                  +9.0 ps                +9.0 ps
static drop, VDD and VSS        0.44%, 0.42%           0.44%, 0.42%
power (TT, workload)            18.77 mW               18.74 mW
line and branch coverage        100%, 100%             100%, 100%
mutants, all and control        28 of 30, 19 of 20     28 of 30, 19 of 20
DRC markers, judged rules       0                      0 (36 of 144 windows)
LVS                             0 of 27,775 nets open  0 of 27,822 nets open
synthesized cells               20,884                 21,306
placed cells                    27,067                 27,114
=============================== ====================== ======================

The slice's verdict line::

    SIGNOFF PASS mre_slice_prune: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check found no change in the ports, pins, pin order, outline and
clock tree against run 013's routed DEF, and its goals read::

    goals | cells_added | pass | 88 (at most 158)
    goals | cells_moved | pass | 0 (at most 300)

The command also counted 41 cells removed, none resized and 297 nets
rerouted. The limit of 158 on ``cells_added`` is the specification's 150
gates and 8 flops taken together, as the revision's own goal in
``signoff/mre_slice_prune.toml``, and no locked file holds it. The project's
own check holds the gates to 150 and the flops to 8::

    gates added: 88 (at most 150), flops added: 0 (at most 8)
    PASS: macros, pins and the power grid as in the base

The worst setup path is the base's, from ``credit_return[22]`` into the credit
clock gate's enable, and the ECO's rerouting left it 1.3 ps better. The read
register's worst setup slack at SS, by the flow's timer on the routed
database, went from 357.2 ps in the base to 269.2 ps, of the 200 ps that the
base kept for the mask. The bench ran the revision's own list of runs,
with the prune tests, on the RTL and on the netlist from three random starts
and from all ones, and all 24 gate runs passed.

The top's whole run followed, with the pruned slice's LEF, Liberty and GDS in
place of the base slice's, and its levels check read the slice's report
above::

    levels | mre_slice | pass | build/signoff/mre_slice_prune/report.json says PASS
    SIGNOFF PASS mre_top_prune: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ====================== ======================
Figure                          Top, base (run 013)    Top, pruning
=============================== ====================== ======================
setup WNS at SS (func), TNS     +86.0 ps, 0            +86.0 ps, 0
hold WNS at FF                  +7.5 ps                +7.5 ps
static drop, VDD and VSS        1.39%, 1.34%           1.39%, 1.34%
power (TT, workload)            91.57 mW               91.49 mW
line and branch coverage        99.7%, 98.7%           99.7%, 98.7%
mutants, all and control        29 of 30, 18 of 20     29 of 30, 18 of 20
DRC markers, judged rules       0 (170 of 850)         0 (170 of 850)
LVS                             0 of 39,609 nets open  0 of 39,609 nets open
=============================== ====================== ======================

The top's worst paths are the base's, since its layout is the same and the
slice's Liberty changed only inside the read stage: setup at SS inside barrier
bank 0 and hold at FF from ``scan_in[35]`` into bank 2::

    slack | setup/func/SS | 0.086034 ns, g_bank[0].u_bank.owed_up[36]$_SDFFE_PP0P_/QN to g_bank[0].u_bank.owed_release[13]$_SDFFE_PP0P_/D
    slack | hold/func/FF  | 0.007504 ns, scan_in[35] to g_bank[2].u_bank.written[0]$_DFFE_PP_/SI

The bench of the top ran the revision's runs with the four pruned slices
where they stand, and the gate simulation passed all 24 runs.

Own checks
----------

The revision's own checks ran on its final netlists and the parasitics of
the two runs above, with the revision's testbench and its workload for
power. All passed::

    gates added: 88 (at most 150), flops added: 0 (at most 8)
    scan shift passed on 8 chains                 (slice; 36 chains at the top)
    no control output unknown in cycles 1 to 408, reset low for 8   (RTL and netlists)
    PASS slack_func_SS setup WNS 85.0 ps, TNS 0.0 ps
    PASS slack_func_FF hold WNS 5.5 ps, TNS 0.0 ps
    PASS crossing_func_FF 13.7 ps from credit_return[165] to u_slice2/...
    PASS clock_arrival_func_SS -7.1 ps
    PASS ir_drop_VDD 1.83% (slice 3.1 mV, top 9.71 mV, sum 12.8 mV of 0.700 V)
    PASS idle_power_die 9.7% (idle 1.672 mW, busy 17.208 mW, standard cells at TT)
    PASS slvt_share_mre_slice 1.7%
    PASS gated_flops_mre_slice 100.0% (5351 of 5351 flops behind a clock gate)

The budget check found the same shares as in the base, the tightest being
the copy outputs at 921 of 950 ps. The flat hold margin is 1.1 ps larger than
the base's 4.4 ps, on the same path from ``scan_in[35]`` into bank 2. The
script times the ports from a register at the registers' mean clock arrival,
and the register that it found for the revision lies 1.1 ps later on the tree
(234.8 against 233.7 ps at FF). The outline, channel, pin, layer and clock tree checks gave the
base's figures.

Time and memory
---------------

The slice's first attempt ran with four cores and took 56 minutes, the
second with eight and took 68. Most of a slice run is the command's audit of
the constraints, one single-threaded session for each mode that took 45 to 55
minutes, so more cores do not shorten it. The top's run with eight cores
took 56 minutes, against 100 for run 013's base top with four, because its
mutants and DRC windows, which ran last in run 013, run side by side. The
largest resident process took 6.8 GB, and the machine's memory in use peaked
at 18 GB. ``make signoff`` now gives each run eight cores.

DRC windows
-----------

Sign-off's deck runs on 36 of the slice's 144 windows. Two more draws of the
revision's slice, with ``--seed 2`` and ``--seed 3`` (``--only drc``), found no
marker in a judged rule either. The three draws judged 74 of the 144 windows.
Counted by the windows' metal, the ECO's 88 cells lie in judged windows as
follows: 8 of them in the first draw, 83 in the second and 67 in the third,
83 of 88 in all.

Not run
-------

No DRC draw other than the command's own was made on the revision's top. A
frozen check of the top was
not made: the top's layout is the base's own DEF, and the command refuses a
start that is the final layout itself, also when the DEF is a copy under
another name::

    ERROR frozen       0 of 1 items passed, 10 s
        error run: frozen.start is the final layout itself

Build from an empty folder
--------------------------

To time the release run's first part, ``make all prune-slice prune-top-gds
handoff`` ran in a fresh clone of ``6171172`` with an empty build folder. It
took 10 min 41 s. Its netlists and DEFs of both levels and both revisions are
byte for byte those of this run, and its GDS files hold the same layouts by
KLayout's layout comparison (their headers carry the time of writing).
