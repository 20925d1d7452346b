Barrier engine models
=====================

The barrier protocol and the bank pipeline of the barrier engine are checked
with two Murphi models before the barrier RTL is written. The protocol model
follows tokens, releases, owed completions and configuration reads between
two switches. The pipeline model follows one bank cycle by cycle, from the
token switch to the register-file write. Both are run by ``make model`` with
the Rumur model checker (Debian package ``rumur``), which turns each model
into a C verifier that we build with ``cc -O2 -mcx16`` and run on two
threads. Every run must finish within five minutes, so both models are cut to
the smallest size at which requests collide.

Bank pipeline
-------------

``models/bank_pipeline.m`` holds one bank with two arrival records, the
receive FIFO heads of four slices, a configuration decoder that offers one
record access, the ``up_`` and ``rel_`` credits, the owed vectors and the
reset sweep. Each firing of the rule ``clock edge`` is one clock edge, at
which every pipeline register moves at once. The stages are those of the
*Haddock-MRE specification*, section *Barrier engine*.

========== ===============================================================
Edge       Work of an operation that the bank input picks at edge *S*
========== ===============================================================
*S*        the register file takes the read address
*S* + 1    the word lands in the read register
*S* + 2    update with bypass, next record and owed bits in the update
           register
*S* + 3    write from the update register, output register loaded
========== ===============================================================

The register file returns the old word when a read and a write of one word
meet at an edge, so an operation picked at *S* does not see the writes of the
three operations picked at *S* - 1, *S* - 2 and *S* - 3. The update compares
its record with the update register and two registers that keep the last two
written results, and takes the youngest match. We call this a bypass depth
of 3.

The bank input takes one operation per cycle, in this order of priority:

#. the reset sweep, while it runs (every channel is closed then),
#. a record access from the configuration decoder,
#. an owed drain, from the lowest owed record, when its output has credit,
#. tokens and releases from the FIFO heads.

A token head is picked among the heads and merged with every other token
head of the same record and epoch, up to four arrivals. Releases are never
merged. The model lets any head lead, which covers the round-robin of the
RTL. Record accesses come before tokens because tokens can arrive every
cycle for as long as the token-rate run lasts, and an access below them could
wait for ever. A drain comes before tokens because an owed completion holds
up the barrier of every host below it.

The owed vectors are two per bank (``OWED_UP`` and ``OWED_REL``), one bit per
record, so a drain knows which credit it needs before it reads the record.
Every update writes the two bits of its record from the next state. A drain
is an ordinary operation. Its pick clears the bits, and its update sends the
completion if the output takes it and otherwise leaves the record owed, which
sets the bit again. A drain that finds its record no longer owed does
nothing, so a late or repeated drain is harmless. A ``RECORD_WRITE`` with an
owed state is drained like any owed completion, and one that writes another
state cancels it.

The model checks these properties:

* the record that every update sees equals a reference record that takes
  each operation whole, in the order of the picks, and a ``RECORD_READ``
  returns that record (this also places every record write between two
  tokens),
* every arrival offered to the bank is merged and updated exactly once, or
  thrown away by a reset,
* the register file holds the reference record except for the one in the
  update register,
* an owed record has its bit set, has a drain in flight or waits for the
  sweep, and a bit is set only on an owed record,
* from every state the owed vectors can drain (liveness).

The word read from the register file is left undefined in the model
whenever a bypass must replace it, so any use of it is reported as an error.
History registers that no operation in flight can match are undefined in the
same way, which keeps the state count down.

Barrier protocol
----------------

``models/barrier_protocol.m`` holds a child switch (interior) with hosts A
and B, and a parent switch (root) with host D. Barrier 0 counts A and B at
the child, and the child and D at the parent. Barrier 1 counts A at the child
and the child at the parent. Each switch has an ingress queue of two
descriptors in arrival order, one replication entry kept for releases and
one for headers. ``credit_up`` and the credit of a release's copy on the link
are room in the other switch's ingress queue. Epochs count modulo 4. Each
bank takes one descriptor at a time, so the pipeline is left to the other
model.

The hosts of the two switches also send multicast headers to each other:
host D to host A, and hosts A and B to host D. The *Haddock-MRE
specification*, section *Flow control between switches*, requires the system
to return the credit of a copy without waiting for any engine's
``desc_ready``. Under that rule no copy of a header waits, so a header needs
no entry and only takes room in the queues, and the copies that one switch
sends arrive at the other whenever its queue has room. Tokens, releases and
responses still wait for room in the other switch's queue, which the rule
does not ask for, so the barrier traffic is checked without relying on it.

Two constants give the cases that the rule excludes. With
``LINK_CREDIT_WAITS`` a header for the link loads the header entry, and its
copy waits for room in the other switch's queue and then lands there. With
``HEADERS_BOTH_WAYS`` false only host D sends headers. Both together give the
model as it stood before the rule, in which headers cross the link only down
the tree.

Software on a child host reads the child's configuration. The reads enter
the child's ingress queue among the parent's headers and releases, and the
decoder takes the read at the head of the queue. Its result goes into one of
``RESPONSE_SLOTS`` response slots, one in the model, and leaves on ``up_``
when ``up_`` has credit, as a token does. A result that finds every slot
taken is dropped, as the *Interface specification*, section *Configuration*,
says, and a cover statement makes the run fail unless such a drop is seen.
The ``cfg_`` FIFO is folded into the head of the queue, so a decoder that
waits for a slot holds up the child's queue at once.

Hosts send a token, wait for the release of that epoch and then send the next
one. A token or release that the record does not expect is dropped and
counted as the *Interface specification* says, and an invariant requires
the count to stay 0. A release to a host that sent no token, or of another epoch, fails an
assertion. The model also checks that the count of each record equals the
arrivals taken in its epoch, that no state is without a move (deadlock), and
that from every state every barrier can complete and every response can
leave.

A reset resets both switches and flushes the links between them. Software
then rewrites the records of both barriers in both switches to epoch 0, and
the hosts start again at epoch 0.

Results
-------

``make model`` runs the two models, one edited copy of the protocol model
that must also pass, and five variants. Each variant turns one decision back
and must fail with its counterexample, so that the counterexamples stay
reproducible. The models run on two threads and the variants on one, which
gives the same shortest trace every time. The table comes from one run of
``make -j2 model`` on our shared 15-core machine while it was busy with other
jobs, at a load average of 9 to 12. The whole run took 3 min 35 s.

=============================== ================================= ========== ====== =============
Run                             Change                            States     Time   Result
=============================== ================================= ========== ====== =============
``bank_pipeline``               none                              2,479,179  152 s  no error
``bank_pipeline_depth2``        bypass depth 2                    58,008     3 s    stale record
``barrier_protocol``            none                              710,464    42 s   no error
``barrier_protocol_one_way``    headers only down the tree, link  1,420,928  69 s   no error
                                credit waits for room
``barrier_protocol_link_waits`` link credit waits for room        16,871     1 s    deadlock
``barrier_protocol_stall``      one way, banks stall instead of   4,201      < 1 s  deadlock
                                owing
``barrier_protocol_keep_epoch`` records keep their epoch          2,859      < 1 s  dropped token
``barrier_protocol_wait_up``    one way, decoder waits for        6,648      < 1 s  deadlock
                                ``up_``
=============================== ================================= ========== ====== =============

The protocol model spends 25 s on the search and 17 s on the liveness check.
It has half the states of the one-way run, because under the rule no header
waits in an entry. The one-way run is the model as it stood before the rule,
with the same state count. It has about twice the states of that model
without reads (730,816), because the reads and the response slot multiply
the states of the child's queue.

The stalling bank and the waiting decoder are variants of the one-way run,
because both loops pass through a header entry whose copy waits for the
child's queue. Under the rule neither loop closes. By hand, with banks that
stall the protocol model passes with 314,880 states, and with a waiting
decoder it finds no deadlock and fails only its cover of a dropped read. We
keep both decisions, so that the barrier traffic does not rely on the rule
where headers cross a link in one direction.

We also ran two mutants of the one-way run by hand. With two response slots
it passes with 2,131,392 states in 99 s, and with two slots and a waiting
decoder it deadlocks after 15,127 states, because the loop then needs one
more read.

We also ran two mutants of the pipeline by hand. With the drain's bit clear
applied after the update's bit write, the model still passes, so the order
of the two is free. Without the bit set again by a drain that cannot send,
the invariant on owed records fails within 100,000 states.

Counterexamples
---------------

Bypass depth 2. A ``RECORD_WRITE`` puts a root record into ``OWED_REL``.
Its update sets the owed bit, and the drain is picked at the next edge,
exactly three cycles after the write. The drain reads the old word at the
edge where the write lands and, without the third compare, sees ``COUNT``
and drops the owed release. Note that every drain picked as soon
as its bit is set is three cycles behind the update that set it, so the third
compare is in use all the time. With no record access allowed the checker
finds the same loss for a release picked three cycles after a token of the
same barrier.

Link credit waiting for room. The child's hosts send two headers, which fill
the child's ingress, and host D sends two, which fill the parent's. Each
switch loads its first header into its header entry, and a third header from
its hosts takes the place in its queue. Each entry's copy now waits for room
in the other switch's queue, which is full of headers waiting for that
switch's entry. No read or token takes part. Under the rule the copies leave,
and the headers arrive in the other queue as it drains.

Stalling bank (one way). Host A sends its tokens of barriers 1 and 0, and two
headers from host D fill the parent's ingress. The child completes barrier 1,
but the parent has no room, so the child's bank stalls with the up-tree token.
Host B's token fills the child's ingress behind A's token of barrier 0, which
cannot enter the stalled bank. The parent loads a header whose copy to the
child waits for room, and host D's token fills the parent's ingress again.
With owed completions the child marks barrier 1 ``OWED_UP``, keeps taking its
ingress, and every queue drains.

Decoder waiting for ``up_`` (one way). Two headers from host D fill the
parent's ingress, and a child host sends three reads. The response to the
first read takes the only slot and waits for ``up_`` credit, that is for room
in the parent. The parent loads a header whose copy to the child waits for
room, and D's next header fills the parent's ingress again. The read at the
head of the child's queue waits for the slot, so neither queue moves again.
With the drop, that read is dropped, the child's queue drains, and so does the
parent's.

Epochs kept across a reset. Host A sends barrier 1 epoch 0, the child sends
its token up, and the parent completes epoch 0 and moves to epoch 1. The
release is still in the kept entry when the tree is reset. After the sweep
the child counts epoch 0, because its ``WAIT`` became ``COUNT``, while the
parent counts epoch 1. Host A sends epoch 0 again, the child completes and
sends epoch 0 up, and the parent drops it. The barrier never completes,
whatever epoch the hosts choose.

Tests
-----

Each counterexample within one engine is a testbench test. The loop through
the link needs two switches, so the testbench checks the slice's side of the
rule instead (held output). Unless a test says otherwise, the barrier's record
is written with ``RECORD_WRITE`` (count 0, expected 2, state ``COUNT``), its
group entry is valid with the role given, and credits are returned promptly.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Test
     - Stimulus
     - Expected at the ports
   * - Token spacing
     - Interior barrier. One slice offers two tokens of the barrier, accepted
       *d* cycles apart, for *d* from 1 to 5, with a token of another barrier
       of the same bank between them where the gap allows.
     - For every *d*, one ``up_`` token ``{parent, {1, 0, group, epoch, 0}}``,
       ``ERROR_READ`` 0, and ``RECORD_READ`` returns ``WAIT`` with count 0.
   * - Drain behind a write
     - A root barrier with ``rel_`` credit gets a ``RECORD_WRITE`` of
       ``OWED_REL`` at epoch *e*. Separately, an interior barrier with
       ``up_`` credit gets a ``RECORD_WRITE`` of ``OWED_UP`` with count set
       to parent port *P*.
     - The root barrier's release of epoch *e* is replicated once to its
       child bitmap, and ``RECORD_READ`` returns ``COUNT`` at epoch *e* + 1.
       One ``up_`` token goes to port *P* with the interior record's group
       and epoch, and that record then reads ``WAIT`` with count 0.
   * - Owed release
     - Two root barriers of one bank. The child port's ``credit_return`` is
       held at 0 and headers to that port fill the slice. Both barriers
       complete.
     - Tokens and headers are still accepted. ``RECORD_READ`` of the second
       barrier shows ``OWED_REL``. Once credits return, both releases are
       replicated once each with their epochs, and both records read
       ``COUNT`` in the next epoch.
   * - Owed token
     - Interior barrier completes with no ``up_`` credit. Then one
       ``credit_up`` pulse.
     - No ``up_valid`` before the pulse and ``RECORD_READ`` shows
       ``OWED_UP`` with count *P*. Tokens of other barriers are still
       counted. After the pulse exactly one ``up_`` token, and the record
       reads ``WAIT``.
   * - Two owed at once
     - Interior barriers in two banks complete in the same cycle with one
       ``up_`` credit. Then one more ``credit_up`` pulse.
     - One token leaves at once and the other after the pulse, each exactly
       once.
   * - Reads without ``up_`` credit
     - The ``up_`` credit is used up and ``credit_up`` withheld. One slice
       offers 24 reads of every kind, then 140 headers and a group write.
       Then four ``credit_up`` pulses and an ``ERROR_READ`` (``+test=readback``).
     - The headers are replicated and the write takes effect before any
       credit returns. The four responses in the slots leave after the
       pulses, and the ``ERROR_READ`` response returns 20 in ``data[31:16]``.
   * - Reset after completion
     - Interior barrier completes and sends its token up. ``rst_n`` is
       pulled low before the release is offered. After ``desc_ready`` rises,
       the release of the old epoch is offered.
     - ``desc_ready`` rises 130 to 140 cycles after ``rst_n``. The record
       reads count 0, ``COUNT``, the same epoch and expected. The late
       release is dropped and ``ERROR_READ`` returns 1.
   * - Held output
     - One output of every slice gets no credit back. Headers to it, half of
       them also to a second port, fill all but four header entries, and
       then one more at a time until none is left. At each step a lone
       header and then back-to-back headers go to four other outputs, one
       copy each (``+test=held_output``).
     - Every copy to the second port leaves. A lone header gives its first
       copy within 6 cycles. With *f* spare entries each slice sends
       *f* x 100 copies in 400 cycles, and 400 from four on. With none, a
       header to another output waits until one credit of the held output
       returns, and then passes.

Decisions
---------

Neither specification states these points, and the models rest on them.

* The bank input priority above, with record accesses first.
* Two owed vectors per bank, written from the next state at every update,
  cleared at the drain's pick and set again by a drain that cannot send.
* A completion leaves at once only if the ``up_`` output grants the bank in
  its update cycle. A bank that loses the grant owes the completion.
* When the merged arrivals take ``count`` past ``expected``, the barrier
  completes and the surplus is dropped and counted as errors. This can only
  happen in a tree that is set up wrongly.
* The write that is in the update register when ``rst_n`` falls may land.
  The sweep clears count and state in any case.
* The sweep uses the bank input and the normal write path.
* A reset loses the agreement of epochs between the switches of a tree. After
  a reset of any switch of a tree, software rewrites the record of every
  barrier of the tree in every switch to a common epoch with count 0 and
  ``COUNT`` before the hosts start again at that epoch.

What the models leave out
-------------------------

The pipeline model has two records and at most four arrivals, one record
access and one reset per run, and epochs modulo 2. Record writes use three
values (armed, ``OWED_UP``, ``OWED_REL``) with epoch 0, releases go only to
the interior record, and the ``up_`` output is taken by another bank at most
once. It leaves out the child map and its accesses, the error counter, the
group field, the path of read-back responses and the other three banks. The
two records stand for two halves of one word as well as two words, because
the write mask keeps the halves apart and the compare includes the half.

The protocol model has one bank per switch and no pipeline, ingress queues of
two, one kept entry and one header entry, no ``rel_`` FIFO and epochs modulo
4. The switches are reset together, and a reset of one switch alone is not
modelled. Hosts take every copy at once, so only a header whose copy waits for
the link uses an entry, and under the rule none does. A header therefore never
waits in an entry for one output while others pass it. The slice's entries and
pick, which give that guarantee, are left to the testbench
(``+test=held_output``). Each header has one copy, and the group of a header
plays no part. Reads come only from a child host to the child's decoder, and
there is one response slot in place of four. The ``cfg_`` FIFO would only
lengthen the loop by one read for each of its words. A response needs ``up_``
credit but takes no room in the parent, because it goes to the host that sent
the read. Writes are left out, since they have no response.
