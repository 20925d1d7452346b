Run 013: the base revision from a clean checkout
================================================

One ``make signoff`` ran in a fresh clone of commit ``151a2b2``, with an empty
build folder. It built both levels to GDS and views, ran the sign-off command
on the slice and then on the top, each a whole run with ``--record``, and then
the project's own checks. Its layouts are byte for byte those of the working
build at the same commit, which the pruning ECO and the second DRC draw below
used.

What changed since runs 006 and 009
-----------------------------------

The reset reaches every unit through two registers, one by the ``rst_n`` port
and one beside each unit, each slice's under its ``rst_n`` pin. Run 009's flat
check had its worst setup path on the raw reset into ``u_slice3`` (+45.8 ps),
and the M6 and M7 rule and the clock trims that had held it are gone. The
port handshakes are held low by a register of their own through the reset's
two cycles of latency. A review of the change found four faults, mended before
this run (the design review's rows R21 to R24).

The SRAMs' setup and hold checks are derated by 10% in every mode at both
levels, not only their delays. The timer applies the early factor to hold
checks, so both factors are 1.10. The top's functional and shift constraints
also derate the slices' group banks when the top is timed flat.

The top's grid stage now draws the final grid. The supply shapes by the M5
signal pins are taken out there, not in the routing stage, and M5 pieces that
the cuts leave without a via are removed. The column grew by 0.1 um with the
new registers, which left five such pieces. The feed points in
``signoff/mre_top.toml`` are generated from the grid stage, and CI fails when
they are stale.

The slice's port budgets follow the top's measured share at SS. Hold cells in
front of the die's ready and copy ports, which the chip's zero hold delay
outside calls for, take up to 270 ps there at SS, so those budgets went from
675 to 950 ps. The specification's budget table gives every group.

The hold ECO of the top takes its margins from the measured correlation with
sign-off (run 010), and the idle-power check judges the die, as the
specification's limit does.

First attempt
-------------

The first attempt, in a clone of ``151a2b2``, passed every check of the slice
but the gate simulation, which failed all 24 runs from an all-ones start::

    FAIL  gatesim      0 of 24 items passed, 2758 s
        fail synth/test=workload: fails from ones: %Error: mre_up_output.sv:182:
          Assertion failed in mre_tb.dut.u_up: two banks send on up_ in one cycle

With the reset two registers deep, the units run from their power-up state
for two edges before the first reset reaches them, and the assertions inside
the units, disabled only by their own reset, saw that state. The assertions
moved to the top and now hold from the first reset on, disabled while either
``rst_n`` or the unit's reset is low (``34b6038``). The slice's gate
simulation then passed 24 of 24 in a partial run, and the attempt was
stopped and started again from a new clone. Its clone also stood outside the
project's folder, so the lock check had nothing to compare.

Result
------

The second attempt ran in a clone of ``34b6038`` and took 3 hours 18 minutes. Both
levels ended in SIGNOFF PASS::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================ ====================== ==================
Figure                       Slice                  Top
============================ ====================== ==================
setup WNS at SS (func)       +50.1 ps               +86.0 ps
TNS at SS                    0                      0
setup WNS at SS (shift)      +4,168 ps              +4,355 ps
hold WNS at FF               +9.0 ps                +7.5 ps
static drop, VDD and VSS     0.44%, 0.42%           1.39%, 1.34%
power (TT, workload)         18.77 mW               91.57 mW
line and branch coverage     100%, 100%             99.7%, 98.7%
mutants, all and control     28 of 30, 19 of 20     29 of 30, 18 of 20
DRC markers, judged rules    0 (36 of 144 windows)  0 (170 of 850)
LVS                          0 of 27,775 nets open  0 of 39,609 open
die                          87.2 x 159.8 um        497.4 x 164.2 um
============================ ====================== ==================

Worst paths
-----------

The slice's worst setup path at SS runs from ``credit_return[22]`` into the
enable of the credit registers' clock gate, which the higher credit budget
(840 ps) now leaves +50.1 ps. Its worst hold path at FF is a scan input,
``u_entries.copy_data[18]`` into ``u_entries.desc[399]``, at +9.0 ps::

    slack | setup/func/SS | 0.050128 ns, credit_return[22] to u_credits.u_return_gate.u_icg/ENA
    slack | hold/func/FF  | 0.008996 ns, u_entries.copy_data[18]$_DFFE_PP_/QN to u_entries.desc[399]$_DFFE_PP_/SI

The top's worst setup path at SS runs inside barrier bank 0, from an owed
bit to the owed-release register, at +86.0 ps, and its worst hold path at FF
from the scan input ``scan_in[35]`` into bank 2, at +7.5 ps. The reset is no
longer among the worst paths::

    slack | setup/func/SS | 0.086034 ns, g_bank[0].u_bank.owed_up[36]$_SDFFE_PP0P_/QN to g_bank[0].u_bank.owed_release[13]$_SDFFE_PP0P_/D
    slack | hold/func/FF  | 0.007504 ns, scan_in[35] to g_bank[2].u_bank.written[0]$_DFFE_PP_/SI
    slack | output_setup/func/SS | 0.17527 ns, reset_port_n$_DFF_P_/QN to copy_valid[1]

Own checks
----------

``make signoff`` then ran the project's own checks on the final netlists and
sign-off's parasitics, and all seven steps passed::

    scan shift passed on 8 chains                 (slice; 36 chains at the top)
    PASS slack_func_SS setup WNS 85.0 ps, TNS 0.0 ps
    PASS slack_func_FF hold WNS 4.4 ps, TNS 0.0 ps
    PASS crossing_func_FF 12.6 ps from credit_return[165] to u_slice2/...
    PASS clock_arrival_func_SS -7.2 ps
    PASS ir_drop_VDD 1.83% (slice 3.11 mV, top 9.73 mV, sum 12.8 mV of 0.700 V)
    PASS idle_power_die 9.7% (idle 1.672 mW, busy 17.222 mW, standard cells at TT)
    NOTE idle_power_mre_top 32.8% (idle 0.449 mW, busy 1.369 mW, standard cells at TT)
    PASS utilization 51.9% of the core, floorplan setting 52.0%
    signoff: 7 passed, 0 failed

Every slice port group stays within its budget, the tightest being the copy
outputs at 921 of 950 ps. The top's own cells idle at 32.8% of their busy
power, against 20.7% in run 009, with the top's 6,684 hold cells and the
ungated trunk to the slices. The check judges the die, as the specification's
limit does, and the die's 9.7% passes.

DRC windows
-----------

Sign-off's deck runs on a sample of windows. A second draw with ``--seed 2``
on the same layouts judged 36 windows of the slice and 170 of the top, with
no marker in a judged rule. Counted by the centres of the windows' metal,
the two draws together judged 58 of the slice's 144 windows and 234 of the
top's 850.

Pruning ECO on this base
------------------------

``make prune-slice`` on the working build of the same layouts added 88 gates
and no flop, removed 41 cells (inverter pairs between the bank-select mux and
the read register) and moved none, with 0 router markers. The read register's
worst setup slack at SS went from 357.2 ps to 269.2 ps by the flow's timer.
``make prune-equivalence`` proved the routed netlist equal to the patched
RTL. A partial run of the revision's configuration (``--only
frozen,goals``) passed its frozen check, 5 of 5 (ports, pins, pin order,
outline and clock tree unchanged), and read ``cells_added`` 88 (at most
158), ``cells_moved`` 0 (at most 300) and 297 nets rerouted. Its other goals
need a whole run's figures. No whole run of the revision was made.

