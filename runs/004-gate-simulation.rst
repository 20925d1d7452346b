Run 004: the routed slice in the zero-delay gate simulation
===========================================================

The whole sign-off run of the slice (run 003) failed its gate simulation on
the routed netlist: the workload stopped after about 3% of its copies, every
slice holding descriptors, while the synthesised netlist passed and the
equivalence checks proved the routed netlist equal to the RTL.

We dumped every flop and latch of ``u_slice0`` in each cycle of both runs and
matched them by name. The first flop to differ is
``u_credits.returned[11]`` at the edge after ``credit_return[11]`` pulses:
its clock gate opens as it should, but its D input, the gate
``rst_n & credit_return[11]``, stays 0. In the routed run ``returned`` never
follows ``credit_return`` (0 of 182 pulses), against 954 of 954 in the
synthesised run, so no credit comes back and the slices stall once their
starting credits are spent.

In the simulator's generated code these 64 gates are assigned only in the
settle code at time 0 and are never computed again. In the synthesised
netlist a plain flop absorbs the same gate into its own expression. The scan
flop uses D twice in its function, so the gate stays a net of its own, and
that net is never updated. This is why an earlier build failed right after
the chains were stitched, with ``scan_en`` at 0.

======================================== =====================
Routed slice netlist                     Workload, seed 1
======================================== =====================
as routed                                stops, 2.9% of copies
64 gates substituted into their flops    BENCH PASS, 100%
======================================== =====================

The change of the second row alters no function, so the fault lies in how
the simulator schedules these nets, and the items stand in the pending list
with a reason that starts with ``tool:``. Seeds 2 and 3 and the all-ones start
were not run on the substituted copy. Driving the slice's ``rst_n`` and
``credit_return`` from a module process in the bench, instead of from the
bench's class alone, may avoid the fault and was not tried.
