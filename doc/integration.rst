Integration notes
=================

Haddock-MRE is delivered as one hard block, ``mre_top``, which contains the
four slices ``u_slice0`` to ``u_slice3``, the barrier engine, the configuration
decoder and 20 SRAM macros. It is built in ASAP7 and runs at 800 MHz at the SS
corner. Its ports, formats and behaviour are given in the *Interface
specification*, and the way it is built in the *Haddock-MRE specification*.
These notes collect what the chip needs in order to place, clock, power, reset
and test it.

Clock
-----

``clk`` is the only clock. It carries the core clock of 1.25 ns in the
functional mode and the shift clock of 10 ns in the scan shift mode. The block
has no other clock input and sends no clock out. Its insertion delay from
``clk`` to its registers is given in its Liberty views for each corner, and
the chip's tree is balanced against it.

Reset
-----

``rst_n`` is the only reset. It is active low and synchronous, it comes from
the chip's reset controller and it is timed like any other input. It resets
the whole block, so there is no reset of one part alone. The clock must run
while ``rst_n`` is low. Inside, the reset passes two registers before it
reaches the units, so the units are in reset two edges after each edge with
``rst_n`` low. At the ports the handshakes fall on the edge after ``rst_n`` is
first sampled low, as with a plain synchronous reset, and the interface
specification's reset table gives every edge.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Chip
     - Block
   * - 1
     - Drives ``rst_n`` low with ``clk`` running. With the same reset it
       flushes the crossbar queues that hold the block's copies and the
       credits of the parent link (``credit_up``).
     - Holds ``desc_ready``, ``copy_valid`` and ``up_valid`` low from the
       next edge on and clears its state two edges after ``rst_n`` falls.
       Credit pulses from then on are dropped, since the counters restart
       full.
   * - 2
     - Drives ``rst_n`` high.
     - Leaves reset two edges later. Each barrier bank then clears the count
       and state of its records, which takes 128 cycles.
   * - 3
     - May offer descriptors once ``desc_ready`` is high.
     - Raises ``desc_ready`` 130 to 140 cycles after the first edge with
       ``rst_n`` high.

The flush is needed because the block's credit counters restart full. A
descriptor offered in the first cycle in which ``desc_ready`` is high is taken
like any other.

A reset loses every descriptor that was accepted and not yet fully
replicated, every token and release in flight, every owed completion and the
arrivals already counted. The group table, the child maps and the expected
count, group and epoch of every arrival record survive, so a barrier restarts
at the epoch it was counting and no table needs to be written again.

After power-up the SRAMs hold no known values. Before other traffic, software
must write every group entry that it uses, and the arrival record and child
map of every barrier that a valid group names. It should also write the other
group entries with their valid bit at 0, so that a stray header to an unused
group is dropped.

Flow control
------------

Every copy on ``copy_`` spends a credit of its output, which the crossbar
returns on ``credit_return``, and every word on ``up_`` spends a credit that
the parent link returns on ``credit_up``. The block assumes that these
credits are returned without waiting for ``desc_ready``, neither its own nor
that of the engine in another switch. The crossbar's output queues must
drain into their links, and the far end of a link must take what arrives
whether or not its engine accepts descriptors at that time. If two switches
send multicast headers to each other and the credit of the link between them
waits for the far engine, both engines can stop for good: each holds headers
whose copies wait for the link, and each queue is full of headers waiting
for an entry. Where headers cross a link in one direction only, the credit
may wait for room in the far switch's queue.

In return, a header that waits for an output without credit holds up no
header to other outputs while its slice has a header entry free. A slice has
23 such entries (``ACTIVE_ENTRIES`` less one kept for releases). When all of
them hold headers or releases that wait, the slice's queue stops until a
credit of a waiting output returns, and every descriptor behind the header
at its head waits too, tokens and configuration packets included.
``desc_ready`` falls once the 128 words of the queue are full. The
*Haddock-MRE specification*, section *Flow control between switches*, gives
the rates at which headers pass.

Port budgets
------------

The budgets give the part of the cycle that is spent outside the block. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF.

============================================== ========================= ==========
Ports                                          Functional (1.25 ns)      Shift (10 ns)
============================================== ========================= ==========
``desc_valid``, ``desc_data``                  500 ps in                 5 ns
``desc_ready``                                 625 ps out                5 ns
``credit_return``, ``credit_up``               690 ps in                 5 ns
``copy_valid``, ``copy_data``                  625 ps out                5 ns
``up_valid``, ``up_data``                      625 ps out                5 ns
``rst_n``                                      500 ps in                 5 ns
``scan_en``                                    held at 0                 5 ns
``scan_in``, ``scan_out``                      500 ps in, 625 ps out     5 ns
============================================== ========================= ==========

The functional budgets are the specification's. The descriptors' 500 ps and
the credits' 690 ps are taken by the crossbar's logic and its route across the
die, and every output leaves 625 ps to the crossbar's input queues and the
parent link. In the shift mode every port gets half of the 10 ns period. Both
revisions have the same budgets, because the ECO changes no port and no path
to one. The slices' own budgets inside the block, and how they follow from
the top's measured share, are in the *Haddock-MRE specification*, section
"Ports and partition budgets".

The minimum delays follow in the same way from the crossbar's side, at FF. The
block meets hold with a minimum delay of 0 on every port, counted from the
mean clock arrival at its registers (the reference pin of the hand-off SDC),
so that is what the chip must guarantee: an input must not change before
that arrival, and an output's receiver may ask for no hold time beyond it.
The chip meets this when the crossbar's launching registers are clocked no
sooner than the block's registers, less their clock to output at FF. The
block's own hold slack at each port group, which sign-off's timing of the
layouts at commit ``e4ec0d2`` gave (run 016), shows what is left in hand:

====================================== ============ ============ ============
Ports (mode ``func``)                  Hold at FF   Hold at TT   Hold at SS
====================================== ============ ============ ============
``desc_valid``, ``desc_data``          +12.4 ps     +26.8 ps     +47.5 ps
``credit_return``                      +9.2 ps      +24.1 ps     +42.8 ps
``credit_up``                          +21.5 ps     +40.4 ps     +65.4 ps
``rst_n``                              +20.8 ps     +37.2 ps     +60.8 ps
``scan_in``                            +8.9 ps      +20.6 ps     +34.0 ps
``desc_ready``                         +84.9 ps     +115.3 ps    +171.8 ps
``copy_valid``, ``copy_data``          +53.4 ps     +73.4 ps     +113.5 ps
``up_valid``, ``up_data``              +44.3 ps     +63.1 ps     +99.4 ps
``scan_out``                           +64.2 ps     +87.5 ps     +132.6 ps
====================================== ============ ============ ============

An input that changes up to its figure before the reference still meets hold,
and an output holds its data that long after the reference plus the 8 ps
hold uncertainty. The shift mode has the same figures, and ``scan_en`` has
+14.6 ps at FF there.

Placement
---------

The block is a rectangle of 498.7 x 164.2 um, from the floorplan of the top
built on the routed slice's views. Descriptor and credit ports, ``clk``, ``rst_n``,
``scan_en`` and the scan chains are on the south edge, and ``copy_`` and
``up_`` on the north edge. The bits of slice ``k`` lie over that slice, and
``credit_up`` and ``up_`` at the south and north ends of the central column.
The block uses every metal layer up to M9, signals up to M7 and power on M8
and M9, so the chip routes no wire across it.

==================== =========== ================= ===============
Partition            Orientation x range (um)      Size (um)
==================== =========== ================= ===============
``u_slice0``         R0          0 to 87.5         87.5 x 159.8
``u_slice1``         R0          97.6 to 185.1     87.5 x 159.8
top column                       195.2 to 303.6    108.5 x 164.2
``u_slice2``         MY          313.7 to 401.2    87.5 x 159.8
``u_slice3``         MY          411.2 to 498.7    87.5 x 159.8
==================== =========== ================= ===============

The four slices are instances of one hardened ``mre_slice``. The two on the
east are mirrored about the y axis, so that every slice's ports toward the top
face the central column.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Both enter
through an M8 and M9 mesh at bump sites 50 um apart for each rail, 10 x 3
per rail. The static IR drop inside the block is at most 3% per rail,
shared out as 1% in each slice and 2% in the top, because the drops of the two
levels add. The drop of the chip's supply ahead of the bumps is not part of
that budget.

======================= ================= =========== ===========
Macro                   Count             Power each  Total
======================= ================= =========== ===========
``fakeram_256x128``     8 (2 per slice)   3.0 mW      24.0 mW
``fakeregfile_128x64``  8 (1 per slice,   1.2 mW      9.6 mW
                        4 in the top)
``fakeram_256x64``      4 (top)           2.0 mW      8.0 mW
all macros              20                            41.6 mW
======================= ================= =========== ===========

These are the figures that the IR analysis uses. The standard-cell power is
reported by sign-off from the activity of the testbench's workload run.

Supply feed
-----------

The chip's grid must feed each rail at a bump every 50 um in x and y. The two
rails alternate every 25 um along a row, and the array is centred on the die,
which gives 10 x 3 bumps per rail. Each bump lands on the block's 1.6 um M9
strap of its own net, and the strap's stretch under the 16 um pad is that
net's pin in the LEF. The block's static drop is signed off with this feed, so
a sparser array needs the analysis to be run again.

The power grid stage writes the bump sites to
``build/mre_top/reports/bumps.txt``, one line per bump with the net and the
centre in um from the die's lower left corner (``VDD 12.000 32.080``). The
same stage writes the feed points for static analysis to
``build/mre_top/reports/power_sources.toml``. Each bump has five points along
its strap, 3.2 um apart and centred on the bump, written as ``["M9", x, y]``
in um, 150 per rail. ``make feed-points`` copies them into ``[power]
sources.VDD`` and ``sources.VSS`` of the top's sign-off configuration, and CI
fails when the copy there differs from what the stage writes.

A sparser feed raises the drop quickly. The slices draw their current at their
middle row, which has a row of bumps at a 50 um pitch, while at 100 um the
nearest bumps stand 50 um above and below it. We analysed the grid alone
(``make targets-grid-ir``) with sign-off's powers and feed points, at the bump
pitch and at twice that pitch. On the layout of run 009 the analysis reads
1.59% on VDD and 1.44% on VSS where sign-off read 1.60% and 1.45%, so the
method agrees with sign-off. The figures below are a sensitivity, not a
sign-off:

============================== ========== =================== =================
Layout                         Feed pitch VDD                 VSS
============================== ========== =================== =================
run 009, final                 50 um      1.59%, at u_slice3  1.44%, at u_slice3
run 009, final                 100 um     3.97%, at u_slice3  3.88%, at u_slice0
routed top at commit 0d9cebc   50 um      1.55%, at u_slice3  1.43%, at u_slice3
routed top at commit 0d9cebc   100 um     3.94%, at u_slice3  3.88%, at u_slice0
============================== ========== =================== =================

At a 100 um pitch the top alone would take nearly twice its 2% share of the
drop.

Scan
----

The block has 36 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
They shift in the scan shift mode, with ``scan_en`` high and ``clk`` at
100 MHz, and ``scan_en`` then opens every clock gate. Every flop is an
``SDFH`` cell, which has only a QN output, so a chain may invert its data. No
flop has an asynchronous reset, so no reset bypass is needed. In the
functional mode ``scan_en`` must be 0.

The table gives the chains of the layouts that ``make`` builds, which are the
same in both revisions, since the pruning ECO adds no flop. A chain's polarity relates the
bit at ``scan_out[i]`` to the one shifted in at ``scan_in[i]`` a chain's
length of cycles earlier, and is the same at the slice's pins and at the
top's ports. Chain ``8k + j`` is chain ``j`` of slice ``k``.

==================== =========== ====== =============
Chains               Partition   Length Polarity
==================== =========== ====== =============
``8k``               slice ``k`` 668    non-inverting
``8k+1`` to ``8k+7`` slice ``k`` 669    inverting
32                   top         1,727  inverting
33                   top         1,728  non-inverting
34                   top         1,727  inverting
35                   top         1,728  non-inverting
==================== =========== ====== =============

Spare cells
-----------

Both levels carry spare cells, so that a late logic fix can be made in the
metal layers alone. They are placed at the end of detailed placement, before
the clock tree, in groups beside the registers where fixes are most likely.
Each spare has a tie cell of its own on its left, which holds all of its
inputs, and its output is left unconnected. The spares, their ties and the
tie nets are marked dont_touch, so timing repair leaves them as they are,
and the router routes the tie nets like any other net. A spare flop has its
clock pin tied low with its other inputs, so it is on no clock tree and no
scan chain. The kit has no 2:1 mux cell, and an ``AO22x1`` with a spare
inverter on the select serves as one.

========= ======================== =========== ================ ==============
Kind      Cell                     Inputs      Slice, per group Top, per group
========= ======================== =========== ================ ==============
``nand2`` ``NAND2x1_ASAP7_75t_R``  tied low    8                4
``nor2``  ``NOR2x1_ASAP7_75t_R``   tied high   8                4
``inv``   ``INVx1_ASAP7_75t_R``    tied high   6                4
``ao22``  ``AO22x1_ASAP7_75t_R``   tied high   6                3
``flop``  ``SDFHx1_ASAP7_75t_L``   tied low    4                3
========= ======================== =========== ================ ==============

The flop is the design's own scan flop, LVT as synthesis maps every flop,
and the tie levels are those at which the kit's TT Liberty gives each gate
its least leakage. Each spare is named ``spare_KIND_N``, its tie
``spare_tie_KIND_N`` and the tie's net ``spare_KIND_N_in``. The numbers run
over the level, group by group in the order below, so the slice's read group
holds ``spare_nand2_0`` to ``spare_nand2_7`` and ``spare_flop_0`` to
``spare_flop_3``, and its pick group ``spare_nand2_8`` to ``spare_nand2_15``.

======= ========= ============================== ============= ===========
Level   Group     Beside the registers of        Centre (um)   Spares
======= ========= ============================== ============= ===========
slice   read      ``u_lookup.read_entry*``       70.1, 115.7   32
slice   pick      ``u_entries.age*``             39.7, 108.2   32
top     bank0     ``g_bank[0].u_bank``           202.6, 97.4   18
top     bank1     ``g_bank[1].u_bank``           216.2, 73.0   18
top     bank2     ``g_bank[2].u_bank``           285.8, 78.0   18
top     bank3     ``g_bank[3].u_bank``           288.9, 99.7   18
top     decoder   ``u_decoder``                  243.9, 132.3  18
======= ========= ============================== ============= ===========

The pick group stands beside the age matrix, because the copy pick's own
gates keep no names after synthesis and the age matrix feeds only the pick.
The centre is the mean place of the group's registers, and the detailed
placement stage writes it to ``reports/spare_cells.txt`` of each level. In
the layouts built at commit ``0aff8fb``, the slice holds 64 spares and 64 tie
cells, 0.47% of its 27,403 standard cells, and the top 90 spares and 90 tie
cells, 0.49% of its own 36,548. Every spare and tie lies within 7.0 um of its
group's centre in the slice and within 4.4 um at the top.

``get_cells spare_*`` finds every spare and tie, ``get_cells spare_*
-filter "ref_name !~ TIE*"`` the spares alone, and ``get_cells
spare_flop_*`` the spare flops.

The project's checks count the spares as follows:

- The layout stages allow a register to stand unclocked only if it is a
  spare flop whose clock comes from its tie and whose output is unconnected.
- The floorplan and scan check leaves spare flops out of its scan rules while
  their output is unconnected. A spare flop that a fix uses counts as any
  flop, so the fix must also clock it from the tree and put it on a chain.
- The cell checks count spares and ties as standard cells in the SLVT share,
  and leave spare flops with the clock tied low out of the gated share.
- The placed slice's equivalence proof against the RTL passes with the
  spares in its netlist.

We ran the sign-off command's timing, logic and layout groups on the slice
built at ``0aff8fb``, one group at a time, and all three passed with nothing
said about the spares. A clock pin held low is constant, so the timer finds no
register without a clock and no unconstrained endpoint. The structure check
lists no constant output, unread input or undriven net, the equivalence
checks compare the same 5,351 registers as the synthesised netlist, and
routing finds no open among the 28,045 signal nets. Setup is +48.1 ps at SS
and hold +9.2 ps at FF, against +50.1 and +9.0 ps in run 015, and the 128
spare and tie cells draw 24 nW of the slice's 18.79 mW. The top's spares
stood in the top's whole runs of runs 017 and 018, in which every check but
the top's size passed.

Hand-off views
--------------

``make handoff`` collects the views of both levels, for each revision, in one
folder each: ``build/handoff/base/mre_top/``, ``build/handoff/base/mre_slice/``,
``build/handoff/prune/mre_top/`` and ``build/handoff/prune/mre_slice/``. The
slice's views come with the top's, because the top's netlist instantiates
``mre_slice`` four times. Every folder holds the files below, named after its
level (``mre_top.lef``, ``mre_slice_SS.lib`` and so on), and a generated
``README.txt`` with the revision, the commit, and the size, SHA-256 and build
source of every file.

========================= =====================================================
File                      Contents
========================= =====================================================
``.gds``                  the merged layout, the top's with the slices of its
                          own revision; the SRAM macros are empty cells
``.lef``                  the outline, pins, obstructions and power pins
``_SS.lib``, ``_TT.lib``, the timing model at SS (0.63 V, 100 C), TT (0.70 V,
``_FF.lib``               25 C) and FF (0.77 V, 0 C), each written in a session
                          with that corner alone
``.v``                    the routed Verilog netlist, with scan
``_SS.spef``,             the parasitics extracted from the routed layout,
``_TT.spef``,             one file under each corner's name
``_FF.spef``
``_func.sdc``,            the constraints of the functional and the scan shift
``_shift.sdc``            mode, written from the routed layout so that they
                          read without any other file
========================= =====================================================

The three SPEF files of a folder are the same extraction. The kit has one set
of RC rules, whose extraction rules hold a single model, and the extraction
takes no corner, so the routed wires have one set of parasitics. The corners
differ only in the cells' and macros' Liberty views, and the checksums in the
README show that the three files are identical.

The macros have only a typical timing view, which we derate by 10% at every
corner, so the Liberty figures of paths through them are estimates.

Our committed constraints count every port delay from the mean clock arrival
at the level's registers, and they find the register nearest that mean on
the routed layout through a helper script of the sign-off command. The chip
has no such script, so each hand-off SDC is written again by
``scripts/handoff_sdc.tcl``. It reads the level's final database, its SPEF
and the mode's committed constraints with SS, TT and FF loaded, and writes
them out with ``write_sdc``. Every port delay then names one reference pin
(``-reference_pin``), the clock pin of the register that stays nearest the
mean arrival over the three corners. The clock is propagated, so the chip
must time the block with its SPEF. The header of each file gives the
reference pin and the arrivals below, with the worst setup and hold slacks
that the constraints give on the SPEF.

=================== ===================================================== ======================== ========================
Level, revision     Reference pin                                         Mean register arrival    Reference pin arrival
                                                                          SS, TT, FF (ps)          SS, TT, FF (ps)
=================== ===================================================== ======================== ========================
slice, base         ``u_lookup.u_table_fifo.words[0][128]$_DFFE_PP_/CLK`` 287.8, 210.8, 167.5      287.8, 210.8, 167.4
slice, pruning      ``u_lookup.u_table_fifo.words[0][135]$_DFFE_PP_/CLK`` 287.8, 210.8, 167.5      287.9, 210.9, 167.5
top, both           ``g_bank[2].u_bank.owed_up[204]$_SDFFE_PP0P_/CLK``    429.7, 316.7, 252.8      429.8, 316.7, 252.8
=================== ===================================================== ======================== ========================

The arrivals are counted from the edge at ``clk``, over the level's own
5,351 registers of a slice and 6,910 of the top, without clock gates, macros
and the slices' registers. They were measured by ``make handoff`` at commit
``58044f6``, on layouts built from the release's sources. The two modes
share the reference pin, since they share the tree. Sign-off reads the
committed constraints in one session per corner and so may choose a
different register at each corner, but every choice lies within 0.1 ps of
the mean here. The top's functional constraints add the SRAM derate of the
slices' group banks only when the top is timed flat, with the slices' own
netlists, and the top's hand-off SDC has no such lines. A flat analysis must
take that derate from the slice's file.

``make handoff`` reads every hand-off SDC back with
``scripts/check_handoff_sdc.tcl`` before it writes a folder's
``README.txt``. Each file is read at SS, TT and FF, each in a session that
has only the folder's netlist and SPEF, the kit's and the macros' Liberty,
and for the top the slice's Liberty from the same revision. The check fails
on a ``source`` command or a sign-off path, on a query that matches nothing,
and on a worst setup or hold slack more than 0.5 ps from the header's. At
commit ``58044f6`` all 24 sessions passed, with the header's slacks to the
0.1 ps that the header gives. ``make handoff-sdc-test`` shows the check
failing on a file that sources the helper, on one with the top's port names
and on a written file with a shorter period.

``make targets-top-views`` times the top through its own Liberty views. The
top is first timed flat, with its four slices, as the flat timing check
does, then as one cell of its SS and FF view in a wrapper with the same
ports. Both read the mode's constraints with port delays from the edge at
``clk``, and each port group's worst setup and hold slack must agree within
5 ps. The flat design is the routed netlists and SPEF that the views were
written from, which are also the hand-off folders'. At commit ``58044f6``
both revisions passed all 68 items of the two modes, within 1.7 ps
(``scan_out`` setup in the shift mode). A copy of the view with the ``copy_``
outputs 20 ps early failed those outputs' four items alone. The views'
setup and hold arcs carry the block's on-chip variation derates, and their
clock-to-output arcs do not. The chip must therefore derate the block's cell
delays by 5%, as our constraints do. Without that derate a trial of the
check read the output groups' setup slack 39 to 41 ps better at SS, and
their hold slack 29 to 31 ps better.

Sign-off extracts the layout again, with via resistances of its own setting,
and its parasitics differ from the flow's, which the views and the hand-off
SPEF carry. On sign-off's extraction of the same base layouts (its parasitics
check alone, ``--only parasitics``), the flat figures differed from the
views by up to 17.4 ps, at the reset input: 17.4 ps more setup slack at SS
and 12.9 ps less hold slack. The ``up_`` outputs differed by up to 8.6 ps,
``scan_en`` by 6.7 ps, the descriptor inputs by 5.9 ps, the ``copy_``
outputs by 5.6 ps and the other groups by at most 4.4 ps. The views, and the
SPEF that comes with them, are therefore up to 13 ps optimistic for hold at
``rst_n`` against sign-off's extraction.

The pruning revision changes only the slice. Its top is the base top's routed
layout, unchanged, so its netlist and SPEF are the base top's files. Its GDS
merges the pruned slice's GDS into the base top's DEF (``make
prune-top-gds``), and its LEF and Liberty views are written again from the
base top's database with the pruned slice's LEF and Liberty in place of the
base slice's (``make prune-top-views``).

The checks that have been run on these views are these:

- ``make handoff`` stops on a folder with a missing, empty or unlisted file,
  and it was seen to do so on such a folder.
- The slice's LEF, Liberty and GDS are what the top's sign-off
  configuration reads in each revision, and the base slice's are also what
  the top's layout stages read. The whole sign-off runs of run 018 read
  them, each top on the views of its own revision's slice. Both slices ended
  in SIGNOFF PASS and both tops in SIGNOFF OPEN, on the size of the top's
  own logic alone, with setup +131.0 ps at SS and hold +4.2 ps at FF in the
  functional mode at the top, in both revisions.
- Sign-off times the top with the slice's Liberty as given, and it does not
  compare that Liberty with the slice's layout.
- The top's own Liberty views of both revisions agree with the flat design
  within 1.7 ps at every port group (``make targets-top-views``, above). No
  run has judged the top's LEF, and the pruned top's views have not been
  signed off. Its LEF is the same file as the base top's, as the two
  READMEs' checksums show.
- Every hand-off SDC reads alone at each corner with no unmatched query and
  gives the slacks of the committed constraints (above).

Source-pruning revision
-----------------------

Two revisions are planned for delivery, because source pruning waits for the
system vendor's approval of its routing rule. In the pruning revision, a group
entry whose prune bit (bit 83) is set gives no copy to the header's own
arriving port. The base revision stores that bit and ignores it. Both
revisions have the same outline, pins, LEF, power grid and clock tree, and the
same latencies. They differ only inside the slice, where the ECO adds 90 gates
and no flop, removes 8 cells and moves none (run 018). The slice's
GDS, netlist, SPEF and Liberty views and the top's GDS and Liberty views
therefore come in two versions, and the chains are the same. A release
replicated by a slice is never pruned, even when its child bitmap holds the
port at which the release descriptor arrived. The system must accept that
copy, and the interface specification states it.

In run 018 the pruning revision's slice passed sign-off and its top ended in
SIGNOFF OPEN on the top's size alone, as the base's did, and the project's own
checks passed on it: flat timing
across the slice pins, the budgets of every slice port group, the summed IR
drop, idle power with the revision's workload, scan shift through every
chain and reset from an unknown start. Its slice's frozen check found the
ports, pins, pin order, outline and clock tree unchanged. The revision comes
from the RTL and test patch in ``eco/`` and the ECO stage on the routed base
slice (``make prune-slice``), whose netlist is proved equal to the patched
RTL.
