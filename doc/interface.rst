Interface specification
=======================

Haddock-MRE takes 64-bit descriptors from the crossbar of a 64-port switch,
one stream per slice of 16 ports, and gives back 70-bit copies, each a 6-bit
output port and the 64-bit descriptor. This document gives everything that is
seen at the ports of ``mre_top`` and at the partition ports of ``mre_slice``,
and the software view of the tables. The testbench and its reference model are
written from it.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready port happens at an edge where both are high. Every other output
port is a plain valid, whose receiver must take it, and which is flow
controlled by credits.

Top-level ports
---------------

Slice ``k`` (``u_slice0`` to ``u_slice3``) owns bits ``64k`` to ``64k+63`` of
``desc_data`` and ``credit_return``, bit ``k`` of ``desc_valid``,
``desc_ready`` and ``copy_valid``, and bits ``70k`` to ``70k+69`` of
``copy_data``.

============================ ===== ====== =====================================
Port                         Width Dir    Use
============================ ===== ====== =====================================
``clk``                      1     in     core clock, 1.25 ns (``func``), 10 ns (``shift``)
``rst_n``                    1     in     synchronous reset, active low
``scan_en``                  1     in     scan enable, 0 in functional mode
``scan_in``, ``scan_out``    36    in/out scan chains (32 in the slices, 4 in the top)
``desc_valid``               4     in     a descriptor is offered to slice ``k``
``desc_data``                256   in     the descriptors
``desc_ready``               4     out    slice ``k`` takes a descriptor (registered)
``credit_return``            256   in     one pulse returns one credit of output port ``p`` to slice ``k``
``copy_valid``               4     out    slice ``k`` issues a copy
``copy_data``                280   out    the copies, ``{port[5:0], descriptor[63:0]}``
``up_valid``                 1     out    the top issues an up-tree token or a read-back response
``up_data``                  70    out    ``{port[5:0], descriptor[63:0]}``
``credit_up``                1     in     one pulse returns one credit of the ``up_`` output
============================ ===== ====== =====================================

Descriptor format
-----------------

Every descriptor has its kind and the arriving port in the same place.

========= ======== ==============================================================
Bits      Field    Meaning
========= ======== ==============================================================
[63:62]   kind     0 header, 1 barrier token, 2 release, 3 configuration
[61:56]   port     the arriving port, written by the ingress of the switch
[55:47]   group    multicast group (header, token, release)
[46:41]   epoch    barrier epoch (token, release); part of the payload for a header
[40:0]    payload  carried unchanged in every copy of a header
========= ======== ==============================================================

A configuration packet uses bits [55:0] differently, see `Configuration`_.
Descriptors that the engine makes itself (up-tree tokens and the copies of a
release) carry port 0, group, epoch and a zero payload. The ingress of the
receiving switch writes its own arriving port.

Group table
-----------

Each slice holds a copy of the whole table of 512 groups. An entry is 128
bits.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
[63:0]    bitmap       output ports of the group
[69:64]   parent       port toward the parent switch
[71:70]   role         0 disabled, 1 root, 2 interior, 3 disabled
[81:72]   barrier      barrier index, 0 to 1023
[82]      valid        the entry is in use
[83]      prune        reserved for source pruning, ignored by the base revision
[127:84]  reserved     written as 0, read back as written
========= ============ ==========================================================

Normal operation
----------------

Headers
~~~~~~~

A header whose group entry is valid is replicated to every port of the
group's bitmap: one copy per set bit, with the copy's port field naming the
output and the descriptor unchanged. A slice issues at most one copy per
cycle. A header whose entry is not valid, or whose bitmap is empty, gives no
copy and is dropped. The role and barrier index play no part for headers.

A copy to output ``p`` takes one credit of ``p`` in that slice. Each slice
keeps its own 64 credit counters, which start at ``CREDIT_DEPTH`` (8) after
reset. A pulse on ``credit_return[64k+p]`` returns one credit. The crossbar
must never hold more than ``CREDIT_DEPTH`` credits' worth of copies from one
slice to one output; returning more credits than copies taken is a system
error, and the counter then saturates at 15. A credit pulse sampled at edge
``n`` can be spent by a copy sampled at edge ``n+2`` at the earliest. A credit
returned and a copy issued to the same output in one cycle are both counted.

Up to ``ACTIVE_ENTRIES`` (24) headers and releases are replicated at the same
time in each slice. Among the entries that have a port with credit, the slice
serves the oldest one, so copies from one slice to one output leave in the
order in which their headers were accepted. Copies to different outputs, and
copies from different slices, may leave in any order. The order of the ports
within one header is free.

Latency and rate
~~~~~~~~~~~~~~~~

With the queue empty, an entry free and credit at the first output, the first
copy of a header is sampled at edge ``a+5``, where ``a`` is the edge that
accepted the header. The limit is 6. Each slice accepts one descriptor per
cycle while ``desc_ready`` is high and, with credit available, issues one copy
per cycle.

``desc_ready`` is registered. It is high only while the slice can take one
more descriptor beyond those already accepted, so a descriptor offered while
it is high is always taken. Descriptors that cannot go on at once wait in a
queue of 128 in arrival order. A descriptor is never dropped once taken,
except as stated for headers, tokens and releases that find no valid entry.

Barrier tokens
~~~~~~~~~~~~~~

A token is looked up like a header. If the entry is not valid or its role is
disabled, the token is dropped in the slice. Otherwise it goes to the barrier
engine with the entry's barrier index, role and parent port. A barrier index
selects the bank (``index[1:0]``), the word (``index[8:2]``) and the half
(``index[9]``) of the arrival records.

Each barrier has one 32-bit arrival record.

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
[6:0]     count        arrivals counted in this epoch; the parent port while ``OWED_UP``
[13:7]    expected     arrivals that complete the barrier; 0 disarms it
[22:14]   group        group of the last counted token or accepted release
[23]      reserved     written as 0
[29:24]   epoch        the epoch being counted
[31:30]   state        0 ``COUNT``, 1 ``WAIT``, 2 ``OWED_UP``, 3 ``OWED_REL``
========= ============ ==========================================================

A token is counted when the record is in ``COUNT``, ``expected`` is not 0 and
the token's epoch equals the record's. Every other token is dropped and adds
one to the bank's error counter. When ``count`` plus the arrivals of one
update reaches or passes ``expected``, the barrier completes and ``count``
returns to 0. Arrivals beyond ``expected`` can only come from a misconfigured
tree, and ``count`` plus the arrivals less ``expected`` is added to the error
counter. For example, a record written with ``count`` 5 and ``expected`` 3
completes on its next token and adds 3 to the counter:

* At the root (role 1) the engine reads the barrier's child bitmap and hands a
  release to slice ``b`` for bank ``b``. The release carries the completed
  epoch. The record moves to the next epoch (modulo 64) and stays in
  ``COUNT``.
* At an interior node (role 2) the engine sends an up-tree token on ``up_``:
  ``up_data = {parent, {1, 0, group, epoch, 0}}``. The record moves to
  ``WAIT`` with the same epoch.

A release descriptor from the parent switch is looked up like a token. If the
record is in ``WAIT`` and the epochs agree, the engine reads the child bitmap
and hands a release to the slice of the bank, and the record moves to the next
epoch in ``COUNT``. Any other release is dropped and counted as an error. The
group's role plays no part here beyond the slice's drop of a disabled role, so
a release through a root group is handled in the same way.

The slice replicates a release like a header to every port of the child
bitmap, with the descriptor ``{2, 0, group, epoch, 0}``. Releases from the
engine are loaded into a replication entry ahead of the queue, and one entry
of each slice is kept for them, so a release never waits behind headers for an
entry.

An uncontended token is sampled on ``up_valid`` at edge ``a+9`` after the edge
``a`` that accepted it. The limit is 10.

Tokens of one barrier and epoch from several slices in one cycle are merged by
the token switch into one update of up to four arrivals, and are all counted.
When they name different groups, the record keeps the group of one of them,
and which one is free. Tokens of one barrier with different epochs are not
merged and take an update each. Back to back tokens to one barrier each see
the update of the one before, in every cycle, so no arrival is lost. Four
slices sending tokens of one barrier and epoch every cycle are all counted at
one update per cycle.

Owed completions
~~~~~~~~~~~~~~~~

The barrier banks never stall. A completion that cannot leave at once,
because ``up_`` has no credit, or is taken that cycle by another bank, or
``rel_`` has no credit, is written into its record as ``OWED_UP`` (with the
parent port in ``count``) or ``OWED_REL``, and marked in the bank's owed
vector. Owed completions leave as credit returns, in any order, and the record
then moves as above (``OWED_UP`` to ``WAIT``, ``OWED_REL`` to ``COUNT`` in the
next epoch). Tokens and releases that reach an owed record are errors.

The ``up_`` output issues at most one token or response per cycle and spends
one credit for each. Its counter starts at ``UP_CREDIT_DEPTH`` (8) and each
``credit_up`` pulse returns one. The counter does not saturate, so the parent
link must never return more ``credit_up`` pulses than ``up_`` words. The order
among tokens of different banks and read-back responses is free.

Source pruning (pruning revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection describes the source-pruning revision only. The base revision
stores the prune bit and reads it back, but ignores it for replication.

When a header finds its group entry valid with the prune bit (bit 83) set, its
arriving port (descriptor bits [61:56]) is left out of the group's bitmap. The
header is replicated to every other port of the group, and the port that sent
it gets no copy. An arriving port that is not in the bitmap changes nothing.
For example, a header from port 16 to a pruned group of ports 3, 16 and 40
gives two copies, to ports 3 and 40.

=================================================== ===========================================
Case                                                Outcome
=================================================== ===========================================
The arriving port is the only port of the group     no copy, the header is dropped and holds no entry
A pruned group of all 64 ports                      63 copies, every port but the arriving one
A prune bit in an entry that is not valid           no copy, as for any entry that is not valid
A barrier token to a group with the prune bit       handled as in the base, the bit plays no part
A release descriptor to a group with the prune bit  handled as in the base, the bit plays no part
A release replicated by a slice                     every port of the child bitmap, never pruned
``GROUP_WRITE`` and ``GROUP_READ`` of bit 83        stored and read back as written
=================================================== ===========================================

A header left without ports is dropped exactly like a header to a group with
an empty bitmap, and takes no replication entry. A release replicated by a
slice is never pruned, even when its child bitmap holds the port at which the
release descriptor arrived. This is a deliberate exception to the rule for
headers: the ``rel_`` channel carries no port, and the revision changes only
the slice, so the system must accept the copy back to the parent port. A
``GROUP_WRITE`` changes the prune bit together with the
rest of the entry, so a lookup uses the old bitmap and bit or the new ones,
never a mix. The latency and rate figures are the same as in the base.

Measured figures
----------------

The testbench measures four figures at the ports.

========================== ==================================================== ======
Figure                     Definition                                           Limit
========================== ==================================================== ======
``copy_rate_pct``          every slice offered headers back to back, each to     >= 98
                           several ports, credits returned promptly: 100 x
                           copies issued / (4 x cycles of the window)
``token_rate_pct``         a barrier of all 64 ports, every slice offered a      >= 98
                           token every cycle: 100 x tokens accepted / (4 x
                           cycles of the window)
``header_latency_cycles``  queue empty: from the accepting edge to the first     <= 6
                           edge at which ``copy_valid`` is sampled high
``token_latency_cycles``   uncontended: from the accepting edge to the edge at   <= 10
                           which ``up_valid`` is sampled high
========================== ==================================================== ======

Configuration
-------------

A configuration packet is a descriptor of kind 3. Its port field is the port
that sent it, and the response goes back to that port.

========= ======== ==============================================================
Bits      Field    Meaning
========= ======== ==============================================================
[63:62]   kind     3
[61:56]   port     the requesting port
[55:52]   op       operation, below
[51:42]   address  group (bits [50:42], bit 51 ignored) or barrier index
[41:40]   word     32-bit word of an entry or map
[39:38]   slice    slice for a group read
[37:32]   reserved written as 0, returned as written
[31:0]    data     write data; read data in a response
========= ======== ==============================================================

==== ================ =============================================================
Op   Name             Action
==== ================ =============================================================
0    ``STAGE``        word ``word`` of the staging entry of the packet's slice takes ``data``
1    ``GROUP_WRITE``  the staging entry is written to group ``address`` in all four slices in one cycle
2    ``GROUP_READ``   word ``word`` of group ``address`` as held by slice ``slice``
3    ``RECORD_WRITE`` the arrival record of barrier ``address`` takes ``data``
4    ``RECORD_READ``  the arrival record of barrier ``address``
5    ``CHILD_WRITE``  the child bitmap of barrier ``address`` takes staging words 1 and 0
6    ``CHILD_READ``   word ``word[0]`` of the child bitmap of barrier ``address``
7    ``ERROR_READ``   the error counter of bank ``address[1:0]`` in ``data[15:0]`` and the dropped-read counter in ``data[31:16]``
8-15 reserved         dropped without a response
==== ================ =============================================================

Each slice has its own staging entry of four words, so packets from different
slices cannot mix their entries. A read is answered on ``up_`` with
``up_data = {port, packet}``, where the packet is the request with its data
field replaced by the value read. Writes have no response.

Responses wait at the top in ``RESPONSE_SLOTS`` (4) response slots, which
``up_`` empties as its credit allows. A read whose result finds every slot
taken is dropped without a response, and the dropped-read counter counts it.
A result that meets the edge at which ``up_`` empties a slot is dropped too.
Responses leave in the order in which their reads were carried out.
Both counters are 16 bits wide, saturate, and are cleared by reset. Packets are
therefore carried out whether or not ``up_`` has credit, and the ``cfg_``
channels never wait for ``credit_up``. Software that keeps at most four reads
outstanding from one switch never loses a response.

Packets that arrive through one slice are carried out in their order of
arrival, and a read returns the value after every earlier write from that
slice. Packets from different slices are carried out in any order relative to
each other.

The decoder carries out one packet at a time for all four slices, and a
packet waits in its slice's queue, ahead of the descriptors behind it, until
the ``cfg_`` channel has room. Each packet holds the decoder for the cycles
below, counted from the edge at which the decoder takes it to the edge at
which it can take the next. These are the figures with no contention, from a
simulation of the RTL with packets of one operation back to back through one
slice (run 018). A ``GROUP_WRITE`` also waits until every slice has a
``tbl_`` credit, and a ``GROUP_READ`` until the chosen slice has one.

=================================================== ======
Operation                                           Cycles
=================================================== ======
``STAGE``, ``GROUP_WRITE``, reserved                2
``ERROR_READ``                                      3
``RECORD_WRITE``, ``CHILD_WRITE``                   6
``RECORD_READ``                                     7
``CHILD_READ``                                      8
``GROUP_READ``                                      9
=================================================== ======

A ``GROUP_WRITE`` writes the whole 128-bit entry in every slice at one edge.
A header or token looked up in any slice sees the old entry or the new one in
full, never a mix. A descriptor accepted after the response to a
``GROUP_READ`` that followed the write from the same slice has been issued on
``up_`` sees the new entry.

Reads and writes of arrival records and child maps travel down the bank's
pipeline in order with tokens, so a ``RECORD_WRITE`` falls between two tokens
and each token is applied to the record before or after it, never lost in the
middle of an update. In the same way a root completion reads the old child map
or the new one, in order with the tokens around the ``CHILD_WRITE``. A token
accepted after the response to a ``RECORD_READ`` that followed a
``RECORD_WRITE`` from the same slice sees the write. The order between a
record access and a token that reach the engine through different slices in
the same cycle is free. A ``RECORD_WRITE`` with an ``OWED`` state is drained
like any owed completion. A write that replaces an owed record with another
state cancels the owed completion.

Requests that meet
------------------

============================================================= ==================================================
Case                                                          Outcome
============================================================= ==================================================
Back-to-back tokens to one barrier                            both counted, the second sees the first
Tokens of one barrier and epoch from four slices in one cycle merged, all counted, at most one completion
A ``GROUP_WRITE`` and a lookup of the same group              old or new entry in full
A record access with tokens in flight                         ordered in the bank pipeline, none lost
A token and a record access from one slice                    order free
Two headers in one slice to one output                        copies leave in acceptance order
Headers in different slices to one output                     order free
A release and a header for the last free entry                the release takes the kept entry, the header waits
A credit returned and taken on one output in a cycle          both counted
A completion with no ``up_`` or ``rel_`` credit               owed, sent when credit returns
============================================================= ==================================================

Partition ports of ``mre_slice``
--------------------------------

Each slice has ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]``, and one slice's width of the crossbar ports:
``desc_valid``, ``desc_data[63:0]``, ``desc_ready``, ``credit_return[63:0]``,
``copy_valid`` and ``copy_data[69:0]``. Toward the top it has four channels.
Each is a valid with a credit return, driven and received by a register on
both sides. The receiver holds a FIFO of ``CHANNEL_DEPTH`` (4) words, and the
sender a credit counter that starts at ``CHANNEL_DEPTH`` after reset. A
credit pulse means that one word left the receiver's FIFO. The ``tok_``
channel is the exception. Its credit loop is seven cycles long (the credit is
taken when the token leaves the queue, two cycles before it leaves the slice,
and the returned credit is registered on both sides), so its FIFO holds
``TOKEN_CHANNEL_DEPTH`` (8) words to carry one token per cycle, and the
slice's counter starts at 0 (see below).

=============================== ======= ==== ============================================
Port                            Width   Dir  Use
=============================== ======= ==== ============================================
``tok_valid``, ``tok_data``     1, 34   out  token or release from the parent, looked up
``tok_credit``                  1       in   credit of ``tok_``
``cfg_valid``, ``cfg_data``     1, 64   out  configuration packet, as received
``cfg_credit``                  1       in   credit of ``cfg_``
``tbl_valid``                   1       in   group table access
``tbl_write``                   1       in   1 write, 0 read
``tbl_addr``                    9       in   group
``tbl_wdata``                   128     in   whole entry to write
``tbl_credit``                  1       out  credit of ``tbl_``
``tbl_rvalid``, ``tbl_rdata``   1, 128  out  entry read, one per read access
``rel_valid``, ``rel_data``     1, 79   in   release to replicate
``rel_credit``                  1       out  credit of ``rel_``
=============================== ======= ==== ============================================

``tok_data`` is ``{release, index[9:0], group[8:0], epoch[5:0], role[1:0],
parent[5:0]}``, where ``release`` is 1 for a release descriptor from the
parent and 0 for a token. ``rel_data`` is ``{group[8:0], epoch[5:0],
bitmap[63:0]}``.

The top starts the ``tok_`` credits of a slice at 0 and returns its eight
credits only once the barrier banks have finished their reset sweep. The
slice keeps ``desc_ready`` low until it has seen its first ``tok_credit``
pulse after reset. The top sends a table write to all four slices in the same
cycle, so it waits until each of them has a ``tbl_`` credit. It has at most
one table read outstanding, and always takes ``tbl_rvalid``.

Reset
-----

``rst_n`` is the only reset, and it resets the whole engine, so there is no
reset of one part alone. It is synchronous and reaches every unit through two
registers, so the reset latency is two cycles: the units are in reset at every
edge *n* for which ``rst_n`` was sampled low at edge *n* - 2. All units enter
and leave reset on the same edge.

At the ports the engine behaves as if ``rst_n`` acted at once.
``desc_ready``, ``copy_valid`` and ``up_valid`` are low at every edge after
the first edge at which ``rst_n`` is sampled low, through the two cycles of
latency and the reset itself, and until the engine is ready again. A
descriptor accepted at that first edge is lost with the rest of the traffic in
flight. No port accepts a transfer while the logic behind it is in reset.

============================ ==================================================
Edge                         Event
============================ ==================================================
*r*                          ``rst_n`` sampled low, a descriptor offered here can still be taken
*r* + 1                      ``desc_ready``, ``copy_valid`` and ``up_valid`` low from here
*r* + 2                      every unit in reset
*f*                          ``rst_n`` sampled high again
*f* + 2                      every unit out of reset, the barrier banks start their sweep
*f* + 130 to *f* + 140       ``desc_ready`` rises
============================ ==================================================

A reset clears every valid bit,
pointer, state machine, error counter and owed vector, and sets every credit
counter of copies to ``CREDIT_DEPTH`` and the ``up_`` counter to
``UP_CREDIT_DEPTH``. The group table, arrival records and child maps keep
their contents, with one exception: after ``rst_n`` rises, each barrier bank
writes ``count`` to 0 and ``state`` to ``COUNT`` in all its records, one word
per cycle, so 128 cycles. ``expected``, ``group`` and ``epoch`` keep their
values, so a barrier starts again at the epoch it was counting.

A reset can leave the switches of one tree on different epochs of a barrier,
for example when it falls between the root's completion and the child's
receipt of the release. Such a barrier never completes. After a reset,
software must therefore write every arrival record of the tree (``RECORD_WRITE``)
to a common epoch before tokens of that barrier are sent again.

What a reset loses: every descriptor accepted and not yet fully replicated,
every token and release in flight, every owed completion, and the arrivals
already counted. The system must flush, with the same reset, the crossbar
queues that hold this engine's copies and the credits of the parent link
(``credit_up``), so that every credit is back at its reset value. Credit
pulses sampled during reset are ignored.

``desc_ready`` rises between 130 and 140 cycles after the first edge at which
``rst_n`` is high, and a descriptor offered in that first cycle is taken and
handled like any other.

Scan
----

In mode ``shift`` (``scan_en`` high, 100 MHz) every flop of the engine is in
one of 36 chains from ``scan_in[i]`` to ``scan_out[i]``: eight per slice
(chains ``8k`` to ``8k+7`` for slice ``k``) and four in the top (chains 32 to
35). A chain may invert its data. The integration notes give the length and
polarity of each chain. In mode ``func`` ``scan_en`` must be 0.
