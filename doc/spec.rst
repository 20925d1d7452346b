Haddock-MRE specification
=========================

Haddock-MRE is the multicast and barrier replication engine of a 64-port
switch, built in ASAP7 for 800 MHz. It consists of four instances of one
hardened slice, ``mre_slice``, each serving 16 switch ports, and a top,
``mre_top``, that holds the barrier engine and the configuration decoder.
What is seen at the ports, the formats of descriptors, table entries and
arrival records, and the behaviour that the testbench checks are given in the
*Interface specification*. This document explains how the engine is built and
where its sizes and budgets come from. Figures marked as estimates will be
replaced by measured ones as the flow produces them.

Data flow
---------

A descriptor enters the slice that owns its crossbar port, and the slice
sorts it by kind. A multicast header looks up its group in the slice's copy of
the group table and loads the 64-bit port bitmap of the group into a free
replication entry. The scheduler then sends one 70-bit copy per cycle (the
output port and the unchanged descriptor) to each port of the bitmap that has
credit. For example, a header to a group with ports 3, 17 and 40 leaves as
three copies on three cycles, and each copy spends one credit of its output.

A barrier token is looked up in the same way and passed to the top with the
barrier index, role and parent port of its entry. The top counts arrivals in
four barrier banks. When a barrier completes at an interior switch, the top
sends a token up the tree on its output ``up_``. At the root, or when the
release from the parent comes back, it reads the child bitmap of the barrier
and hands a release to a slice, which replicates it like a header.
Configuration packets travel through a slice to the top, which decodes them,
writes the tables and answers reads on ``up_``.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 14 18

   * - Level
     - Instances
     - Units
     - Cells (estimate)
     - Macros
   * - ``mre_slice``
     - ``u_slice0`` to ``u_slice3``
     - ingress and descriptor queue, group table, replication entries and
       pick, 64 credit counters, channels to the top
     - 22,000 (22,017 measured)
     - 2 ``fakeram_256x128``, 1 ``fakeregfile_128x64``
   * - ``mre_top``
     - one
     - token switch, four barrier banks, up-tree output, configuration
       decoder
     - 13,000 of its own (25,039 measured)
     - 4 ``fakeregfile_128x64``, 4 ``fakeram_256x64``

The slice is hardened once and placed four times, which gives
4 x 22,000 + 13,000 = 101,000 placed cells and 20 macros. Its size is set by
the number of replication entries, ``ACTIVE_ENTRIES`` in ``mre_pkg``. It was
planned at 16 and may lie between 8 and 24. After the first synthesis we set
it to 24, whose cell count lies nearest 22,000, and the top instantiates the
slice with no parameter override.

SRAMs are used only through their wrappers (``mre_sram_256x128``,
``mre_sram_256x64``, ``mre_rf_128x64``) and clock gates through
``mre_clock_gate``. We wrote a simulation model of each macro with the
pin names of its LEF, because the register-file model that comes with the
platform has other ports.

Slice pipeline
--------------

Edges are numbered from the edge that accepts a header (``desc_valid`` and
``desc_ready`` high), which is edge 1. With the queue empty and an entry free,
a header passes these stages.

===== ======== ===============================================================
Edge  Stage    Work in the cycle that ends at this edge
===== ======== ===============================================================
1     input    ``desc_data`` lands in the input register, with no logic before it
2     address  classify the kind, bypass the empty queue, and drive the address
               of the bank that ``group[0]`` selects, which the macro takes at
               this edge
3     read     both banks' 128 read bits meet at the bank-select mux in the
               middle of the slice and land in one 128-bit read register
4     load     the entry is loaded into a free replication entry
5     pick     one entry and one port with credit are chosen, its bit is
               cleared, its credit is taken and the copy lands in the output
               register
===== ======== ===============================================================

The first copy is sampled on ``copy_valid`` at edge 6. The header latency is
therefore 5 cycles against the limit of 6.

Descriptors that cannot go on at once wait in a queue of 128 words (a
two-port register file with one push and one pop per cycle) in arrival order.
``desc_ready`` is registered. It counts both the descriptor in the input
register and the one accepted at the same edge against the free slots, which
keeps a full queue from being overrun.

A header leaves the queue only while the free entries outnumber the headers
already in the address, read and load stages, and one entry is always kept
for releases. Releases from the top load an entry directly, ahead of the
queue. An entry therefore cannot be claimed twice, and a release does not wait
behind headers. A barrier token leaves the queue when ``tok_`` has credit, and
a configuration packet when ``cfg_`` has credit (see `Partition channels`_).

The pick is the hardest unit of the slice, and we write it first. Among the
entries that have a port with credit it serves the oldest, found with an age
matrix over the entries. Copies to one output therefore leave in the order in
which their headers were accepted. The pick, the credit counter update and the
zero test that the next pick reads must all close in one cycle across 16
entries and 64 ports. The 64 credit counters are 4 bits wide and start at
``CREDIT_DEPTH`` (8). ``credit_return`` goes straight into a register, because
690 ps of the cycle are spent outside the engine.

Each slice holds a copy of the whole table of 512 groups, because any port
can send to any group. ``group[0]`` selects the bank and ``group[8:1]`` the
word. The 256x128 macro has no write mask. The top therefore writes whole
entries, and it writes each to all four slices at the same edge. A lookup then
sees the old entry or the new one in full.

The read stage is the path that the source-pruning revision will lengthen,
and it must keep 200 ps of setup slack at SS (see `Source pruning`_). This
budget rests on the typical-only timing view of the macro and is an estimate.

================================================================ ==========
Read stage at SS                                                 ps
================================================================ ==========
clock period                                                     1,250
setup uncertainty                                                -30
reserve for source pruning                                       -200
macro clock to output (218 ps, derated by 10%)                   -240
read register setup                                              -30
left for the pin escape, the bank-select mux and the wire        750
================================================================ ==========

The 750 ps look generous, but the 256 read bits leave two crowded pin edges
through channels that route only up to M5, and the whole path carries 5% OCV.
On the final slice of run 013 the read register has 357.2 ps of setup slack
at SS, by the flow's timer on the extracted wires, and the pruning ECO leaves
it 269.2 ps. Earlier runs gave other figures for earlier layouts, and their
records keep them.

Barrier engine
--------------

A barrier index selects the bank (``index[1:0]``), the word (``index[8:2]``)
and the half (``index[9]``) of the arrival records. Each half of a 64-bit
word is one 32-bit record, laid out as in the *Interface specification*,
section *Barrier tokens*. ``count`` and ``expected`` are 7 bits, because a
64-port switch counts at most 64 arrivals in one epoch. The record also keeps
the group, and while a completion is owed up the tree its ``count`` field
holds the parent port. An owed completion can then be rebuilt from its record
alone. The child map of a bank holds a 64-bit child bitmap for each of its
256 barriers, addressed by ``index[9:2]``.

An uncontended token passes these stages, numbered as for the slice.

======== ================ ====================================================
Edge     Stage            Work in the cycle that ends at this edge
======== ================ ====================================================
1 to 3   slice            input, address and read as for a header
4        slice output     the token, with its barrier index, role and parent
                          port, leaves the slice from the ``tok_`` register
5        receive          the token lands in the receive FIFO of its slice
6        switch and read  for each bank, the switch picks among the FIFO heads
                          (round-robin among slices), merges the heads that
                          name the same barrier and epoch into one update of
                          1 to 4 arrivals, and the arrival register file takes
                          the read address
7        read data        the record lands in the read register
8        update           address compare, bypass mux, add of the merged
                          arrivals, expected-count compare, next record and
                          completion flag, all in one cycle
9        output           a completed non-root barrier puts its token in the
                          ``up_`` output register
======== ================ ====================================================

The token is sampled on ``up_valid`` at edge 10. The token latency is
therefore 9 cycles against the limit of 10.

All tokens of one barrier go to one bank. In the worst case, a barrier of
all 64 ports with each slice sending a token each cycle, all four tokens of a
cycle meet at one bank. The switch merges them into one update of four
arrivals, and the bank keeps up. Without the merge the bank would take one
token a cycle and the token rate would be 25%.

The update cannot be split, because back-to-back tokens to one barrier must
see each other. The next record goes to a register first and is written into
the register file at the edge after the update, because the 55 ps setup of the
macro would otherwise land on this path. Our register-file model returns the
old word when a read and a write of one word meet at one edge. An update that
ends at edge *u* read its record at edge *u* - 2, and an earlier update that
ended at edge *u* - *k* is written at edge *u* - *k* + 1. The read sees that
write only when *k* is 4 or more. The update therefore compares its record
with the three updates before it and takes the youngest match. Both halves of
a word share one address, and the compare includes the half.

At the root a completion resets the count, advances the epoch, reads the child
map and hands a release to slice *b* for bank *b* on ``rel_``. At an interior
node it sends the token up and waits in ``WAIT`` until the release from the
parent arrives as a descriptor, which takes the path of a token and then reads
the child map. A token or release that the record does not expect is dropped
and counted in the error counter of the bank.

The banks never stall. A completion that cannot leave at once (no
``credit_up``, ``up_`` taken by another bank, or no ``rel_`` credit) is
written into its record as ``OWED_UP`` or ``OWED_REL`` and marked in the
owed vector of the bank, which drains as credit returns. A stalling bank could
deadlock two switches. Our release would wait for a slice entry, the entries
would wait for credit to a child switch, and the token of the child would wait
for our ``credit_up``. The ``up_`` output takes one completion or
configuration response per cycle from the four banks and the decoder.

Configuration reads and writes of arrival records travel down the bank
pipeline as separate operations. They are ordered with tokens and covered
by the same bypass, and a write cannot land in the middle of an update.

Before the barrier RTL is written, the protocol and the bank pipeline are
checked with two Murphi models (``make model``), at the smallest size at
which tokens collide. The protocol model holds two switches with their
arrivals, completions, owed tokens, releases, epochs, configuration reads,
multicast headers in both directions and reset, treats any message that a
state does not expect as an error, and checks for deadlock.
The pipeline model runs the merge, read, bypass and write cycle by cycle with
all its tables and only the stalls and bypasses given here.

Partition channels
------------------

The slice and the top talk through four channels (``tok_``, ``cfg_``,
``tbl_``, ``rel_``), whose ports are listed in the *Interface specification*,
section *Partition ports of mre_slice*. Each is a valid with a credit return,
driven and received by a register on both sides, so a word has the whole cycle
for the wire. A credit spent as a word enters the output register comes back
four cycles later.

======= =====================================================================
Edge    Event
======= =====================================================================
*n*     the sender loads its output register and spends a credit
*n* + 1 the word is written into the receiving FIFO
*n* + 2 the earliest pop, at which the receiver's credit register rises
*n* + 3 the sender's credit counter takes the pulse
*n* + 4 the sender can send again on that credit
======= =====================================================================

Four credits, ``CHANNEL_DEPTH``, thus carry one word a cycle on such a
channel. The credit counter must itself be the register that receives the
credit pulse. A separate input register in front of it would add a fifth cycle
to the loop, and four credits would then carry four words in five cycles.

The ``tok_`` channel has a longer loop. A token takes its credit when it
leaves the queue, at edge 2 of the token pipeline, because the lookup behind
it cannot stall. The credit then comes back at edge 7 and, through the slice's
credit input register, can be spent again at edge 9, seven cycles later. With
four credits a slice would send at most four tokens in seven cycles (57%),
against a token rate of at least 98%. The ``tok_`` channel therefore has
``TOKEN_CHANNEL_DEPTH`` (8) credits and a receive FIFO of eight words at the
top, one more than the loop needs.

The credit counters of all senders start full after reset, except the ``tok_``
counter in the slice, which starts at 0. The top returns the ``tok_`` credits
of each slice when the barrier banks have finished their reset sweep.

Flow control between switches
-----------------------------

Every copy waits for a credit of its output, and every ``up_`` word for a
credit on ``credit_up``. A link to another switch ends in that switch's
crossbar, which feeds its own engine, so two engines can wait on each other.
Take switches A and B, with hosts on A sending headers to a group on B and
hosts on B sending to a group on A. A's entries fill with headers whose
copies wait for credit of the link to B. If that credit came back only as
B's crossbar queue drained into B's engine, it would wait for B's
``desc_ready``. B's queue is full of headers that wait for B's entries, and
those hold headers whose copies wait for credit of the link to A. Neither
engine moves again, and the tokens, releases and configuration packets
queued behind the headers stop with them. The queue is in order and the
entries are finite, so the engine cannot break this loop by itself.

We therefore require of the system that the credit of a copy
(``credit_return``) and of an ``up_`` word (``credit_up``) is returned
without waiting for ``desc_ready`` of this engine or of any other. The
crossbar's output queues drain into their links, and the far end of a link
takes what arrives whether or not its engine is accepting descriptors.
Where headers cross a link in one direction only, the engine needs less.
The credit may then wait for room in the far switch's queue, because owed
completions and dropped read responses keep the barrier traffic moving. The
protocol model checks this with headers down the tree, and with headers in
both directions and such a credit it finds the loop above.

In return, a header that waits for an output without credit does not hold up
headers to other outputs while a header entry is free. The limits are these.

* The pick serves the oldest entry that has a remaining port with credit.
  An entry is passed over while none of its remaining ports has credit, and
  each of its ports is served once it has credit, so a header waits in its
  entry only for the outputs that lack credit.
* A header leaves the queue while the free entries, less the one kept for
  releases, outnumber the headers in the address and read stages. Headers
  can therefore hold at most ``ACTIVE_ENTRIES`` - 1 (23) entries, and other
  headers pass while fewer than 23 entries hold headers or releases that
  wait.
* A header of one copy takes up a header entry for four cycles: the cycle in
  which it leaves the queue, the address and read stages, and the cycle of
  its pick.
  With *f* header entries not held by waiting headers or releases, headers
  that make one copy each pass at *f* every four cycles, and at one per cycle
  from *f* = 4 on. A header that finds the queue empty and *f* at least 1
  still gives its first copy 5 cycles after it is accepted.
* The queue of 128 is in order. When every header entry holds a waiting
  header, the header at the head of the queue waits for a credit of a held
  output, and every descriptor behind it waits as well, tokens and
  configuration packets included. ``desc_ready`` falls once the queue is
  full. Releases from the top still load the kept entry.
* Each slice has its own entries and credit counters, so an output held in
  one slice does not slow the others.

Memories
--------

============================ ======================== ========= ================ =============== ============ =====
Use                          Macro                    Words x   Ports            Size (um)       Count        Power
                                                      bits                                                    (mW)
============================ ======================== ========= ================ =============== ============ =====
group table banks            ``fakeram_256x128``      256 x 128 1RW              16.72 x 84.00   2 per slice  3.0
descriptor queue             ``fakeregfile_128x64``   128 x 64  1R1W             8.36 x 33.60    1 per slice  1.2
arrival records              ``fakeregfile_128x64``   128 x 64  1R1W, bit mask   8.36 x 33.60    4 at the top 1.2
child maps                   ``fakeram_256x64``       256 x 64  1RW              16.72 x 42.00   4 at the top 2.0
============================ ======================== ========= ================ =============== ============ =====

That is 12 macros in the slices and 8 at the top. Each has all its signal
pins on one edge on M4, the west edge in orientation R0, at a 0.288 um pitch
on the RAMs and 0.144 um on the register file. The power figures are the ones
that static IR analysis uses.

The macros come with a typical timing view only (218 ps clock to output,
50 ps setup and hold). We derate it by 10% at all corners, to 240 ps and
55 ps, and all figures that depend on it are estimates.

The 55 ps hold applies at FF too, where the clock to output of a scan flop is
only about 35 ps (``SDFHx1``, light load). With the 8 ps hold uncertainty,
each macro input needs about 30 ps of extra delay, which is one or two hold
buffers, and more where the macro is clocked after the launching register. A
slice has 356 such inputs (138 on each group bank, and 80 on the queue, whose
write mask is tied), and the top has 872 (144 on each arrival register file
and 74 on each child map). The estimate of 360 to 720 hold buffers in a slice
and 870 to 1,740 at the top is part of the cell estimates.

Clocks, reset and modes
-----------------------

The engine has one clock domain. The port ``clk`` carries ``core_clk``
(1.25 ns) in mode ``func`` and ``shift_clk`` (10 ns) in mode ``shift``. There
are no asynchronous clocks.

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C) and TT
(0.70 V, 25 C), in both modes, with 5% OCV derates and an uncertainty of
30 ps for setup and 8 ps for hold.

``scan_en`` is held at 0 by case analysis in ``func`` only. In ``shift`` it is
a timed input, because sign-off requires the scan enable to take both values
across the modes, and its tree and the test pins of the clock gates must be
timed. The constraints of our flow leave ``scan_en`` free in both modes so
that shift paths get hold repair, and each slice gets a buffer tree for it.

Clock tree
~~~~~~~~~~

The registers of a slice sit 250 to 400 ps behind its clock pin (an estimate
until its tree is built). If the top treated that pin as an ordinary sink, the
port registers of the slice would be clocked some 325 ps after those of the
top. A ``copy_`` output has 545 ps inside the slice (see `Ports and partition
budgets`_), and 325 ps of late launch would leave only 220 ps for the clock to
output and the wire to the north edge. The clock tree of the top therefore
reaches each slice clock pin earlier by the measured mean insertion of the
slice at each corner. Slice and top registers then share one mean arrival,
within 30 ps, as our flat-timing script measures. All port registers of the
slice have the same gating depth, which keeps them near that mean.

The macros' clock pins hang on the register tree, not on a tree of their own,
because each picosecond by which a macro is clocked after its launching
registers must be made up by hold buffers at its inputs.

Hold repair
~~~~~~~~~~~

Hold is repaired three times at each level, and each repair only touches the
ends that miss its margin. The clock tree stage repairs to 0 ps on placement
estimates, the routing stage to its margin on global routes, and a hold ECO
on the routed database to its margin on the extraction. Sign-off judges hold
at SS, TT and FF, so the ECO looks at all three. The margins follow from the
gap between the flow's timer and sign-off's at the same endpoints, measured on
run 013's layouts (run 016):

========== ============== ============================ ================ =================
Level      Stage          Wires                        Worst gap        Margin
========== ============== ============================ ================ =================
slice      clock tree     placement estimate           (not measured)   0 ps
slice      routing        global routes                12.7 ps          8 ps
slice      hold ECO       extraction                   3.6 ps           5 ps
top        clock tree     placement estimate           (not measured)   0 ps
top        routing        global routes                17.0 ps,         12 ps
                                                       47.6 ps at one
                                                       port path
top        hold ECO       extraction                   10.6 ps (ports), 11 ps from ports,
                                                       5.3 ps (others)  6 ps from others
========== ============== ============================ ================ =================

The gap is sign-off's slack less the flow's, at every endpoint that sign-off
reads under 30 ps. On global routes it is 0.3 ps on average and its worst
value is a tail of a few endpoints, so the routing stage takes a margin below
the worst gap, and the ECO, which adds one delay cell sized to the miss in
front of each short endpoint, mends the few that come out short. The ECO's
margins cover the worst gap on the extraction.

Three causes made most of the hold cells of release 1.0 (run 013), and each is
met where it arises:

- The port delays count from the register clock pin nearest the registers'
  mean arrival. The router's timer does not flag the SRAMs as macros, so the
  sign-off helper took an SRAM clock pin there, 8 to 12 ps after the
  registers' mean at the top. The layout scripts now name the register
  themselves by the same rule (``register_reference`` in the kit script).
- The router's timer counts that reference pin's late arrival into the hold
  check of an output, and sign-off's timer its early arrival. At FF the two
  were 34 ps apart at the top. It also takes back the clock pessimism that
  the launching register shares with the reference pin, up to 22 ps at a scan
  output. The flow's constraints therefore give the outputs a minimum delay
  10 ps above sign-off's zero at the top and 15 ps in the slice, which keeps
  the flow at least as strict as sign-off at every port and corner. On run 013's top the copy outputs had 82 to 108 ps of hold slack in
  sign-off, and no copy bit is launched ahead of the mean clock arrival. Their
  hold cells (1,150 on the copy ports alone) answered a gap between the two
  timers, not a need of the design.
- The scan chains were stitched by location before the tree existed, so about
  two thirds of the hops went from one clock leaf to another, where skew and
  the 5% derate of the unshared clock path needed a hold cell at most hops.
  The chains are now restitched by leaf after the tree (see `Test`_).

Repair uses the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in the regular
threshold, which give 20 to 40 ps at FF in one cell. They are allowed only
while hold is repaired, because setup repair takes them for small buffers and
then spends 100 ps at SS in one of them. Hold repair keeps 100 ps of setup
slack at the top, where it once slowed a buffer that ``credit_up`` shares with
the clock gate of the up-tree output.

The side inputs of the slice come from registers of the top, but the top's
data reached a slice only 7 ps after that slice's mean clock arrival at FF in
one layout, so the slice counts on nothing there (a minimum input delay of 0).
Its inputs from the die edge (descriptors, credits and scan inputs) take a
minimum of -15 ps instead of 0, because the chip's zero counts from the top's
mean clock arrival and a slice's registers were clocked up to 12.5 ps after
it at FF. The flat-timing script holds the top to both minimums.

Reset
~~~~~

``rst_n`` is active low and synchronous. It comes from the chip's reset
controller and is timed like any other input. A reset clears all valid bits,
pointers, state machines, error counters and owed vectors, sets the copy credit
counters to ``CREDIT_DEPTH`` and the ``up_`` counter to ``UP_CREDIT_DEPTH``,
and leaves the SRAM contents as they are.

The reset reaches every unit through two registers. The first stands by the
``rst_n`` port at the south end of the column. The second is one register for
each unit: one for each barrier bank, the token switch, the configuration
decoder and the ``up_`` output, and one for each slice, placed right under
that slice's ``rst_n`` pin. Every unit therefore enters and leaves reset on
the same edge, two cycles after ``rst_n``, and a channel transfer can never
reach a unit that is still in reset. The wire across the die, up to 240 um
to the outer slices, is a whole cycle of its own between the two registers,
and the slice's reset tree gets nearly the whole cycle behind its pin.

The port handshakes ``desc_ready``, ``copy_valid`` and ``up_valid`` are
held low by both registers, from the edge after ``rst_n`` is first sampled
low until the units leave reset. At the ports the engine thus behaves as a
plain synchronous reset would, apart from the two cycles of latency, and no
port accepts a transfer while the logic behind it is in reset. The *Interface
specification*, section *Reset*, gives the edges.

After ``rst_n`` rises, each barrier bank writes ``count`` to 0 and ``state``
to ``COUNT`` in all its records through the write mask, one word per cycle,
which takes 128 cycles. The top then returns the ``tok_`` credits, and each
slice raises ``desc_ready`` once it has seen its first ``tok_credit``. The
sweep matters because a reset in mid-traffic throws away tokens whose
arrivals are already counted, and those barriers would otherwise not
complete. Barriers in flight at a reset are lost. The system flushes the
crossbar queues that hold our copies, and the credits of the parent link, with
the same reset, since counters reset to full would otherwise overrun them. The
*Interface specification*, section *Reset*, gives what is lost and when
``desc_ready`` rises.

Clock gating
------------

At least 90% of the flops sit behind clock gates, so that standard-cell power
at idle stays at 15% of full load or below. Each unit has a coarse gate that
stops it when it holds no work, with fine gates below it, one for each
replication entry, pipeline stage and counter group. An idle engine thus
stops its clock near the root.

The idle limit applies to the standard cells of the whole block, the four
slices and the top together. The racks' power budget sees the die, and the
clock trunk that the top carries across the die exists only to feed the
slices, so a level's own share says little alone. Our idle-power check judges
the die and reports the share of each level beside it.

Credits arrive unasked, even when the scheduler is idle. The
``credit_return`` and ``credit_up`` registers and the credit counters are
therefore enabled by any returned credit, and that term is part of the coarse
enable, so that no credit is lost while a unit is gated. The reset is also
part of each enable, because a gated register would not see a synchronous
reset. The test enable of each gate is ``scan_en``, so shift reaches all
flops.

Ports and partition budgets
---------------------------

The budgets below give the part of the 1,250 ps cycle that is spent outside a
level in mode ``func``. At the top they are the figures of the chip. The
slice's budgets began as the top's plus 50 ps for the route from the die edge
to the slice pins, and 60% of the period on the side channels. In release 1.0
the top's hold cells in front of the slice inputs and of the die's ready and
copy ports took up to 270 ps at SS, and the slice's budgets grew to cover
them, to 950 ps on the ready and copy outputs. Those cells answered a gap
between two timers, not a need of the design (see `Hold repair`_), and with
them gone the budgets are set again from the top's share at SS as the
flat-timing script measures it, with a margin of about 20 to 45 ps. The last
column of the table gives run 017's shares. The inputs from the die edge also
have a minimum delay of -15 ps (see `Hold repair`_). The time left inside
is the period less the outside part and the 30 ps setup uncertainty.

The last column is the top's largest share in each group at SS, measured on
the final netlists and sign-off parasitics of run 017 by our flat-timing
script, which checks every group against the slice's budget. For an input it
runs from the mean clock arrival at that slice's registers to the first cell
behind the pin, and for an output from the last cell before the pin to the
capture, less the setup uncertainty.

====================================== ========= ============ ============= ============= =============
Ports                                  Direction Top outside  Slice outside Slice inside  Top's share
====================================== ========= ============ ============= ============= =============
``desc_valid``, ``desc_data``          in        500 ps       600 ps        620 ps        588 ps
``desc_ready``                         out       625 ps       825 ps        395 ps        725 ps
``credit_return``                      in        690 ps       800 ps        420 ps        786 ps
``copy_valid``, ``copy_data``          out       625 ps       800 ps        420 ps        732 ps
``rst_n``                              in        500 ps       200 ps        1,020 ps      128 ps
``scan_in``                            in        500 ps       625 ps        595 ps        588 ps
``scan_out``                           out       625 ps       725 ps        495 ps        700 ps
``credit_up``                          in        690 ps       (top only)
``up_valid``, ``up_data``              out       625 ps       (top only)
side inputs                            in                     750 ps        470 ps        567 ps
side outputs                           out                    775 ps        445 ps        751 ps
====================================== ========= ============ ============= ============= =============

The slice's ``rst_n`` comes from the top's reset register right under the
pin, so its outside part is that register's clock to output at SS (about
70 ps with the derate), the inverter behind its QN and a few microns of wire
(about 30 ps), and the spread of the top's register clocks about their mean,
which the measured 128 ps shows to be up to 50 ps.

The side ports are those of the ``tok_``, ``cfg_``, ``tbl_`` and ``rel_``
channels. Inputs go straight into a register and outputs come straight from
one, so the inside time is spent on wire, buffers and the clock. The one
exception is the credit of a side channel, which enters the credit counter of
the sender through its incrementer. In mode ``shift`` all ports have 5 ns
outside, half the period. The ports of the top are driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

Floorplan
---------

The die is a row of five partitions: ``u_slice0``, ``u_slice1``, the top
column, ``u_slice2`` and ``u_slice3``, from west to east, with 10 um channels.
``u_slice2`` and ``u_slice3`` are mirrored about the y axis (MY), so that the
side ports of all slices face the column.

Slice
~~~~~

The starting utilization of a slice is 52%, counting cells, taps and macros
over the core. The cell area is an estimate until the first synthesis. We
take a mean of 0.14 um² per cell, because a scan flop (``SDFHx1``) covers
0.36 um², most logic cells 0.04 to 0.13 um², and the slice is rich in
registers.

============================================ ===========
Slice area                                   um²
============================================ ===========
22,000 cells at 0.14 um²                     3,080
2 group banks, 16.72 x 84.00                 2,809
queue, 8.36 x 33.60                          281
taps (about 5 in each of 545 rows)           80
total                                        6,250
core at 52%                                  12,020
============================================ ===========

With the die height of 147 um (545 rows of 0.27 um), the slice is 82 um
wide.

Bank 0 stands at the west edge (MY) and bank 1 at the east edge (R0), so both
pin edges face the central column of read registers, replication entries and
pick logic. The queue stands at the south-west corner (MY), next to the
ingress, with bank 0 above it. Bank 1 stands at the south end of the east
edge, which leaves a band 63 um high above it for the side ports. Each macro
has a standard-cell keep-out in front of its pins, so the 256 read bits can
escape on M2 to M5 toward the bank-select mux. Whitespace is kept beside that
mux and the read register for the gates of the pruning revision.

============================================= ======= ===== ============================
Pins                                          Count   Layer Edge
============================================= ======= ===== ============================
descriptor, ready and credit ports            130     M5    south
``clk``, ``rst_n``, ``scan_en``, scan chains  19      M5    south
``copy_valid``, ``copy_data``                 71      M5    north
side ports                                    452     M4    east, in the band above bank 1
============================================= ======= ===== ============================

The 452 side pins at 0.096 um (every other M4 track) take 43 um of the 63 um
band. The south pins take about one M5 track in eleven.

Top column
~~~~~~~~~~

Each macro has its pins on one M4 edge, and nothing can stand in front of that
edge. The column therefore cannot stack the register file and child map of a
bank on one side. Two banks stacked that way would need 2 x (33.6 + 42.0) =
151.2 um, and the die is 147 um high. The four register files stand on the
long edges of the column, two on each side (MY on the west, R0 on the east),
at the south end. The four child maps stand in two back-to-back pairs in the
middle, 84 um high and 33.44 um wide, with their pins facing outward.

The placer does not keep a bank's update logic in the strip between its
register file and its child map. The loop of the one-cycle update, with the
read merge in front of it, has 515 to 598 cells in each bank, and 11 to 44%
of them stand in the bank's own strip. The rest lie north of it, up to 18 um
beyond the child maps, toward the token switch that feeds the bank pipeline,
so the southern halves of the strips stay nearly empty. The loop still has
204.8 ps of setup slack at SS (run 009, bank 3). Fences that held it in the
strips saved at most 19% of its wire but cost it 35 to 107 ps of slack
(run 011), so the layout has none.

=========================================== ===========
Column area                                 um²
=========================================== ===========
13,000 cells at 0.14 um²                    1,820
4 register files, 8.36 x 33.60              1,124
4 child maps, 16.72 x 42.00                 2,809
taps                                        80
total                                       5,833
=========================================== ===========

At 52% the column would be 76 um wide. We make it 85 um (47%), which leaves
each strip 17.4 um between the macros (85 less 2 x 8.36 and 33.44, halved),
and room for the 1,808 side-port wires of the four slices. The floorplan
script sizes the column in the same way from the synthesized cells, so with
the top's 24,800 cells of the first full synthesis (see `Die`_) the column is
108.5 um wide and each strip about 29 um. The token switch,
configuration decoder and up-tree output sit at the north end, at the height
of the slices' side ports, and ``credit_up`` enters at the south end. The top
routes the outer slices' side ports over the inner slices on M6 and M7, about
100 um, with repeaters in the channels where needed.

Die
~~~

The first estimate was the following.

==================== =========== ============== =============
Partition            Orientation x range (um)   Size (um)
==================== =========== ============== =============
``u_slice0``         R0          0 to 82        82 x 147
``u_slice1``         R0          92 to 174      82 x 147
top column                       184 to 269     85 x 147
``u_slice2``         MY          279 to 361     82 x 147
``u_slice3``         MY          371 to 453     82 x 147
==================== =========== ============== =============

The die is 4 x 82 + 85 + 4 x 10 = 453 um by 147 um, a ratio of 3.1 to 1.

The first synthesis replaced these estimates. At 24 replication entries the
slice has 22,017 cells. The top has 25,039 of its own, buffers and ties aside,
nearly twice the plan, because the plan left out the two 256-bit owed vectors
of each bank and the channel FIFOs. The owed vectors take about 12,300 cells
with their set, clear and search logic (the top synthesized without them has
12,764), and the decoder and the token switch hold 3,334 of the top's 6,910
flops, most of them in the receive FIFOs and the staging entries. The
sign-off size check allows 1.5 times the plan, 19,500 cells, so the top misses
it in both revisions. At the plan's height of 147 um the slice was 94.7 um wide and the die 3.52 to 1, so
the slices now stand 160 um high (576 rows), which brings the die to 3 to 1.
The measured layout is the following.

==================== =========== ================= ===============
Partition            Orientation x range (um)      Size (um)
==================== =========== ================= ===============
``u_slice0``         R0          0 to 87.5         87.5 x 159.8
``u_slice1``         R0          97.6 to 185.1     87.5 x 159.8
top column                       195.2 to 303.6    108.5 x 164.2
``u_slice2``         MY          313.7 to 401.2    87.5 x 159.8
``u_slice3``         MY          411.2 to 498.7    87.5 x 159.8
==================== =========== ================= ===============

The die is 498.7 x 164.2 um, a ratio of 3.04 to 1, with channels of 10.0 to
10.2 um, and the column is 108.5 um wide (run 009). Descriptor and
credit pins are on the south edge and ``copy_`` and ``up_`` on the north.
The bits of each slice lie over that slice.

Power grid
----------

The slice builds its grid on M1 to M5, with rails on M1 and M2 and straps on
M5, joined by a via stack at every crossing. M3 and M4 carry no straps,
because a strap on M3 under one on M5 would need a via stack along its whole
length, and the kit's rules limit an M4 shape to 480 nm across. The M5 straps
cross the macros' M4 power pins and serve as the power pins of the slice. The
top routes signals on M1 to M7, adds M6 and M7
straps that land on the slices' M5 pins, and builds an M8 and M9 mesh fed from
bumps at a 50 um pitch for each rail, 10 x 3 bumps per rail over the die.

The top's M6 straps run in VDD and VSS pairs 0.1 um apart every 10.8 um, and
its M8 straps in pairs 1.2 um apart every 10 um. One M6 pair and one M8 pair
are centred on the slices' middle row, with a second M6 pair in the other
order around the first. Sign-off draws a slice's whole current from its M5
pins at that row, and a 0.12 um pin adds about 3.9 ohm for every micron
between that row and the nearest via, so both nets need vias within a few
tenths of a micron of it. Run 008's record shows the drop with plain
alternating straps.

The current of a slice flows through the grid of the top first, so the drops
of the two levels add, and the 3% static limit is shared out. The slice gets
1% and the top 2%, because the top grid carries the current of all four
slices besides its own. At the nominal 0.7 V that is 7 mV and 14 mV.

================= ========================================== ===========
Level             Macros                                     Macro power
================= ========================================== ===========
slice             2 x 3.0 mW + 1.2 mW                        7.2 mW
top               4 x 2.0 mW + 4 x 1.2 mW                    12.8 mW
die               4 x 7.2 mW + 12.8 mW                       41.6 mW
================= ========================================== ===========

The macro figures are the specification's, for the static drop. The
standard-cell power comes from the activity of the workload run of the
testbench. Sign-off adds these figures to the macros' own Liberty power at
that activity, 9.0 mW in a slice, so its power figure counts 16.2 mW of
macros in each slice (18.8 mW in all, run 013), and the top's static drop
counts each slice at its whole figure. Power and drop are therefore
estimates on the high side.

Test
----

All flops are scan flops. ``SDFH`` cells have only a QN output, so a chain may
invert its data. There are eight chains in each slice and four in the top, 36
at the ports of the top. The flops are swapped after the floorplan and the
chains are stitched by location after the first global placement. Once the
clock tree is built, each level's own chains are restitched by clock leaf: the
flops of one leaf follow each other, leaves under one parent buffer are
neighbours, and every chain keeps its length and its ports. A hop then leaves
its leaf only where the chain moves on to the next one, which saves the hold
cells that skew between leaves would need. The reset is
synchronous, so no scan flop needs an asynchronous reset and no reset bypass
is needed. In mode ``shift`` (``scan_en`` high, 100 MHz) all clock gates are
open. The chain lengths follow from the stitching.

Sign-off levels
---------------

==================================== ========== ================
Configuration                        Level      Revision
==================================== ========== ================
``signoff/mre_slice.toml``           slice      base
``signoff/mre_top.toml``             top        base
``signoff/mre_slice_prune.toml``     slice      source pruning
``signoff/mre_top_prune.toml``       top        source pruning
==================================== ========== ================

Both revisions include the same locked limits of each level. The slice is
tested where it stands, by the top-level testbench, which prints
``FIGURE copy_rate_pct``, ``FIGURE token_rate_pct``,
``FIGURE header_latency_cycles`` and ``FIGURE token_latency_cycles`` as the
*Interface specification*, section *Measured figures*, defines them. Our own
scripts add a scan shift simulation through each chain, a short four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, and the floorplan check of utilization, keep-outs, pin
sides, macro orientation, chains and routing layers. No more than 35% of the
cells may be SLVT.

Source pruning
--------------

The later revision adds source pruning. When the prune bit of a group entry is
set, the bit of the arriving port is cleared from the bitmap loaded into the
replication entry, and the sender gets no copy of its header. It is an ECO
script on the routed slice, within 150 gates, 8 flops and 300 moved cells,
with macros, pins, power grid and clock tree frozen. The top is signed off
again with the changed slice.

The prune bit comes out of the macro with the bitmap and passes the bank-select
mux with it, so the mask sits between that mux and the 128-bit read register,
in the read stage beside the macros. The arriving port is already held in the
descriptor register of the address stage, so the mask needs no new flop. The
6-bit port is predecoded into two groups of eight lines, the upper group gated
by "this read is a header lookup", and each upper line is combined with the
prune bit. One gate for each of the 64 bitmap bits (an ``OA21``) then clears
the bit whose two lines are both active, about 90 cells in all. The predecode
settles long before the macro data, so the mask adds two gate levels after the
mux on the prune bit's path and one on each bitmap bit's. The plan gave this
60 to 180 ps at SS. As built, a bitmap bit's ``OA21`` adds about 90 ps, and
the prune bit, whose ``NAND2`` drives eight gates, about 210 to 220 ps (run
012). The base keeps at least 200 ps of setup slack at SS on the read
register's endpoints and leaves whitespace beside the mux for these gates. The
prune bit's own path has about 380 ps of slack in the base, so it meets
timing with its longer mask.
A mask beside each bank would need about 158 gates, over the limit.

Because the read register holds the pruned bitmap, the load stage sees a
header left without ports exactly as a header to a group with an empty bitmap:
it is dropped and loads no entry. Table reads, tokens and releases pass the
mask unchanged, since only a header lookup enables it, so ``GROUP_READ``
returns bit 83 and the bitmap as stored. The header latency does not change.

The revision is kept as a patch against the base sources, ``eco/prune.patch``,
which changes the lookup unit, turns on pruning in the reference model and
adds the revision's tests and list of runs. ``make prune-src`` applies it to a
copy under ``build/prune/src/`` and ``make prune-bench`` runs that list. The
patched design files name that copy, and the revision's sign-off
configurations use them.

In the patched RTL the mux output and the predecode are kept wires. Without
them, synthesis merges the mask into the mux and needs two gates a bit, or
folds the late prune bit into the predecode, four gates deep. Run 012 gives
the figures. With the kept wires, the revision's netlist holds the base's mux
unchanged and one ``OA21`` a bit behind it.

The ECO (``make prune-slice``) starts from the base's routed slice and the
revision's synthesized netlist. For each bit of the read register it compares
the logic in front of the D pin, traced back to registers, macro pins and
ports through buffers and inverters. Where the two differ, it copies in the
revision's gates, except those whose function and inputs a routed gate
already has, and moves the D pin over. The new cells go into free sites next
to their pins with every other cell locked, and only the nets whose pins
changed are routed again. Fill, the final files, GDS and views follow as for
the base slice, under ``build/mre_slice_prune/``. ``make prune-equivalence``
proves the ECO's routed netlist equal to the patched RTL, and ``make
prune-check`` holds the ECO to its gate and flop limits and to the base's
macros, pins and power grid. The top's layout is not changed, and ``make
prune-top-gds`` merges it again with the revision's slice GDS.
