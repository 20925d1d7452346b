Run 011: where the banks' update loops are placed
=================================================

The one-cycle update of a barrier bank is the specification's named timing
risk, and the floorplan meant each bank's update logic to fill the strip
between its register file and its child map. The placed top of run 009 shows
those strips nearly empty in their southern halves. This run located the loop
in run 009's layout and tried fences that hold it in the strips.

The loop is taken as the cells on paths into the update register from the
read register, the update register itself, the bypass hit register and the
read-stage register, together with the read merge in front of the read
register (from the register file's read data, the write history, the update
register and the address stage). Cells and nets were found in the database,
and slack is the worst setup slack at SS on paths from those registers into
the update and read registers.

Run 009 as built
----------------

Routed, with its SPEF:

===== ===== ======== ============ ============ ============= ==========
Bank  Cells In strip Strip x (um) Strip y (um) Centroid (um) Slack (ps)
===== ===== ======== ============ ============ ============= ==========
0     598   37%      203.5-232.7  36.7-70.3    223.7, 78.8   +219.6
1     515   14%      203.5-232.7  2.2-35.8     221.7, 48.6   +284.8
2     520   11%      266.1-295.3  2.2-35.8     279.2, 50.0   +290.2
3     530   44%      266.1-295.3  36.7-70.3    279.1, 72.9   +204.8
===== ===== ======== ============ ============ ============= ==========

The strip is the room between a bank's two macros over the height of its
register file. The loops of all four banks stand between y = 29 and 105 um,
in the northern strips and up to 18 um beyond the child maps' north end
(87.4 um), toward the token switch that feeds the bank pipeline. The
centroids of the south banks' loops are 13 to 14 um north of their own
strips. The worst loop path is in bank 3, from the bypass hit register to
``update_stage[39]``, 16 cells deep with three of them buffers,
and it has 204.8 ps of slack on the 1,250 ps period.

Fences
------

The top was built to detailed placement from ``305555e`` three times: as
committed, with fence A and with fence B. Each fence is a region over a
bank's strip, inside the two pin keep-outs, and a group of the bank's loop
cells. Fence A holds the loop's logic with the read, update and hit
registers, and fence B adds the read-stage, address-stage and write-history
registers. The scan swap carried the group over to the new flops.

======================================== ============ ============ ============
Detailed placement, SS, ideal clocks     No fence     Fence A      Fence B
======================================== ============ ============ ============
loop cells in their strip                9 to 47%     95 to 99%    99 to 100%
loop wire length, four banks             36,774 um    37,902 um    29,884 um
worst loop slack                         +253.8 ps    +153.3 ps    +146.9 ps
top's setup WNS                          +85.3 ps     +111.6 ps    +6.3 ps
======================================== ============ ============ ============

The unfenced build and fence B were then taken through the clock tree stage:

======================================== ============ ============
Clock tree, SS                           No fence     Fence B
======================================== ============ ============
loop wire length, four banks             37,200 um    33,524 um
worst loop slack                         +246.4 ps    +211.6 ps
top's setup WNS                          +7.4 ps      +12.3 ps
======================================== ============ ============

Wire length is the half-perimeter sum of the nets on the loop's cells. Fence
B shortens the loop's wires by 10% at the clock tree, but both fences cost
the loop 35 to 107 ps of slack, in the worst bank. The loss was not traced
path by path. At the clock tree fence B also left the slices' registers
12.1 ps later at FF than the top's, against 3.0 ps without a fence.

Decision
--------

The layout keeps no fence. The specification's floorplan and the floorplan
script now describe where the update logic is placed.

Not checked
-----------

Neither fence was routed, and each build used one placement seed. The fences
were built on the RTL of ``305555e``, whose unfenced loop has up to 6% fewer
cells than run 009's at placement.
