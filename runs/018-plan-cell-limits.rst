Run 018: sign-off with the plan's cell counts
=============================================

The specification's locked limits now give the planned cell counts, 22,000
for the slice and 13,000 for the top's own logic. The sign-off command's size
check lets a synthesized netlist hold 1.5 times the setting, buffers and ties
aside, so the bars are 33,000 and 19,500. The limits files had carried twice
the estimates (44,000 and 26,000), which put the bars at 66,000 and 39,000,
three times the plan, and the top's SIGNOFF PASS in runs 015 and 017 rested
on that.

We copied the new limits, listed the top's miss in ``signoff/pending`` for
both top configurations, and ran ``make signoff`` with ``--record`` at commit
``902d9a7``, whose layouts are those of run 017 (the RTL and the flow have
not changed since ``3e67864``). Every figure that the command records came
out equal to run 017's, and ``signoff.csv`` did not change. The whole
``make signoff`` took 1 hour 43 minutes with 12 cores for each sign-off run.

Results
-------

::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mre_top (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mre_slice_prune: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mre_top_prune (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The size check's items::

    mre_slice        pass cells: 22097 cells (at most 33000), buffers and ties aside; 22000 planned
    mre_slice_prune  pass cells: 22223 cells (at most 33000), buffers and ties aside; 22000 planned
    mre_top          fail cells: 25039 cells (at most 19500), buffers and ties aside; 13000 planned
    mre_top_prune    fail cells: 25039 cells (at most 19500), buffers and ties aside; 13000 planned

The own checks passed on both revisions: the scan shift through all 36
chains, the reset from an unknown start, the floorplan and ECO checks, and
every item of ``make targets`` (157 in each revision). Their figures are run
017's, for example a summed drop of 1.77% and 1.65%, 14.8% SLVT cells in the
slice, flat setup of +130.7 ps at SS and flat hold of +4.2 ps at FF. ``make
hold-cells`` on the same build gave run 017's cell counts by kind.

Release 1.0's netlists, synthesized again from commit ``5655258``, give
20,874 logic cells for the slice and the same top netlist as today's, byte
for byte, so release 1.0's top misses the bar by the same count.

Where the top's cells are
-------------------------

The top's synthesis has 25,056 cells and 6,910 flops. Counting the flops by
unit in the netlist gives 3,472 in the four barrier banks (868 each), 2,190 in
the configuration decoder, 1,144 in the token switch and 91 in the up-tree
output. In a bank, 512 of the 868 are the two 256-bit owed vectors. The
decoder's flops are mostly its four receive FIFOs (1,024), the staging
entries (512) and the response slots (256), and the switch's are its four
token FIFOs (1,088).

Three syntheses of changed copies of the RTL, outside the project, measured
the owed vectors' share. None of them is a design change.

========================================================= ======
Copy of the RTL                                           Cells
========================================================= ======
as it stands                                              25,056
owed vectors never drained, so synthesis removes them     12,764
each search replaced by an XOR of 16 of its vector's bits 21,964
set and clear by 16-record words, one enable a word       24,435
========================================================= ======

The owed vectors with their set, clear and search logic take about 12,300
cells, of which 2,048 are flops and about 3,100 the eight searches (two a
bank). Written word by word with the same behaviour they saved 621 cells, far
short of the 5,539 that the bar needs. Meeting it needs an owed structure that
holds fewer bits or finds owed records without a search of every bit, which
changes the bank's pipeline and what the Murphi models check, and then a new
layout and sign-off of every level. The miss is listed for now, and the top's
verdict is SIGNOFF OPEN in both revisions.

The decoder's pace
------------------

The interface specification now gives the cycles that each configuration
packet holds the decoder. A simulation of the RTL outside the project sent 50
packets of one operation back to back through slice 0, with ``up_`` credit
returned three cycles after each word, and timed the decoder's pops between
the 10th and the 50th packet. The slice's queue took every stream at one
packet a cycle, so the port alone does not show the decoder's pace.

================================= ====== ==============================================
Operation                         Cycles Decoder states per packet
================================= ====== ==============================================
``STAGE``, ``GROUP_WRITE``        2.00   idle, execute
reserved (8 to 15)                2.00   idle, execute
``ERROR_READ``                    3.00   idle, execute, respond
``RECORD_WRITE``, ``CHILD_WRITE`` 6.00   idle, execute, 4 x wait for the bank
``RECORD_READ``                   7.00   idle, execute, 4 x wait for the bank, respond
``CHILD_READ``                    8.00   idle, execute, 5 x wait for the bank, respond
``GROUP_READ``                    9.00   idle, execute, 6 x wait for the table, respond
================================= ====== ==============================================

With ``credit_up`` withheld the decoder kept the same pace, and reads that
found the four response slots full were dropped and counted. Several slices
at once, mixed operations and banks busy with tokens were not measured.

Not checked
-----------

DRC judged the sign-off command's sample of windows (36 of the slice's 144,
170 of the top's 850). No release run with ``--release`` was made, since the
release bars allow nothing open.
