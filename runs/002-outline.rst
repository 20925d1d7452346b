Run 002: slice height for a die near 3:1
========================================

The first placement of both levels kept the plan's slice height of 147 um.
At 24 replication entries the slice came out 94.7 um wide at 52%
utilisation, and the top's own logic (about 23,000 cells, against the 13,000
of the estimate) made the column 112.9 um wide at 47%. The die was then
532.1 x 151.2 um, a ratio of 3.52:1 against the target of a rectangle near
3:1.

The areas are fixed by the synthesis, so only the height is free. With the
slice core area and the column area held, the die width is about
70,800 um2 / h + 40 um for a height h, which is three times h at about
160 um. We raised the slice to 160 um (576 rows). The top's column follows the
slice height and keeps 47% utilisation.

=========================== ================= =================
Figure                      147 um slice      160 um slice
=========================== ================= =================
slice die (um)              94.7 x 146.9      87.2 x 159.8
slice utilisation           51.9%             51.9%
top die (um)                532.1 x 151.2     492.7 x 164.2
die ratio                   3.52              3.00
column width (um)           112.9             103.3
channels (um)               10.0 to 10.3      10.0 to 10.4
slice placed WNS at SS      +69.2 ps          +91.7 ps
top placed WNS at SS        +59.2 ps          +31.6 ps
=========================== ================= =================

Both placements use ideal clocks and the placed slice's timing view. The
floorplan check passes 33 of 33 items on the new slice. The top's worst path
now runs inside the token switch's receive FIFOs, from a read pointer to the
fill count of the next FIFO.
