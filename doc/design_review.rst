Design review
=============

Before any design work, the plan of Haddock-MRE was reviewed by engineers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step (area and pin counts against
the floorplan, timing budgets across the partition boundaries and the corners,
the clock and power plans, and the design's own hazards), recomputed its
budgets, and reported only faults that they could show with a failing case.
The plan was then changed as the table says. R16 came up later, while the
interface specification was written, and R17 while the partition budgets were
derived. R18 to R20 come from a second reading of the plan by other
engineers, which also found the case of R16 again. All are kept in the same
form. Work that changes the architecture is reviewed in the same way.

The last column names the testbench run (by its plusarg), the Murphi model
(``make model``) or the flow run that covers each finding, and its result.
The testbench results are from the sign-off command's bench check, in which
all runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - A barrier of all 64 ports, with every slice sending a token each
       cycle. All its tokens go to one bank, which takes one a cycle, so the
       token rate is 25%.
     - The token switch merges the FIFO heads that name the same barrier and
       epoch into one update of 1 to 4 arrivals.
     - ``+test=workload`` (``token_rate_pct`` 100), ``+test=barrier``, bank
       pipeline model; all pass
   * - R2
     - serious
     - With a registered ready on ``tok_``, a slice sends one token every
       6 cycles, 0.67 tokens a cycle for the four slices, and a token that
       loses arbitration at the top has nowhere to wait.
     - Every partition channel is a valid with a credit return, and the
       receiver holds a FIFO as deep as the credit round trip. The switch
       picks from the FIFO heads straight into the read address, which keeps
       the token latency at 9.
     - ``+test=workload``, ``+test=token_latency`` (9 cycles); both pass
   * - R3
     - serious
     - ``fakeram_256x128`` has no write mask, so a 64-bit write clears the
       other half of the entry. Packets written to one slice at a time leave
       the four copies of a group different for several cycles.
     - The decoder assembles the whole entry and writes all 128 bits to all
       four slices at one edge. A lookup sees the old or the new entry in
       full, and a read-back is answered after every earlier write.
     - ``+test=config`` (groups rewritten under traffic and read back from
       every slice); passes
   * - R4
     - serious
     - After reset the idle scheduler is clock-gated while the crossbar
       returns credits. The last credits of a burst arrive after the entry is
       freed, and they are lost.
     - The credit registers and counters are enabled by any returned credit,
       and that term is part of the coarse enable.
     - ``+test=reset`` (20 idle cycles after reset, then one header),
       ``+test=credit`` (repeated bursts to one output); both pass
   * - R5
     - serious
     - Two headers from one source both wait for a starved port 9. When a
       credit returns, a lowest-index or round-robin pick can send the
       younger one first.
     - The pick serves the oldest entry that has a port with credit (an age
       matrix). The interface specification states the order.
     - ``+test=order`` (starved output), and the scoreboard's order check in
       every run, ``+test=random`` included; all pass
   * - R6
     - minor
     - A configuration write that arms a barrier is overwritten by an update
       of the same record that was already in flight.
     - Reads and writes of arrival records travel down the bank pipeline as
       operations, ordered with tokens and covered by the bypass.
     - ``+test=config`` during barrier traffic, bank pipeline model; both
       pass
   * - R7
     - serious
     - The column cannot hold its eight macros. With pins on one edge, the
       four on one side must stack, and 2 x (33.6 + 42.0) = 151 um does not
       fit in 147 um.
     - The register files stand on the column's long edges and the child maps
       in back-to-back pairs in the middle. The column is about 85 um wide and
       the die about 453 x 147 um.
     - top floorplan (run 002: register files on the long edges, child
       maps back to back, die 164 um high)
   * - R8
     - serious
     - Slice registers sit 250 to 400 ps behind the slice's clock pin. With
       that pin treated as an ordinary sink, ``copy_`` misses setup by 200 to
       350 ps and the partition ports miss hold at FF.
     - The top's tree reaches each slice's clock pin earlier by the slice's
       mean insertion at each corner, so slice and top registers agree within
       30 ps. The slice's port registers share one gating depth.
     - flat timing of run 013: slice registers 7.2 ps before the top's at
       SS and 2.2 ps before at FF, setup +85.0 ps at SS and hold +4.4 ps at
       FF across the hierarchy; passes
   * - R9
     - serious
     - With ``scan_en`` held by case analysis in both modes it is never
       timed, and sign-off rejects an inserted enable that keeps one value in
       every mode.
     - Case analysis holds ``scan_en`` only in ``func``. In ``shift`` it is a
       timed input. The flow's constraints leave it free for hold repair, and
       each slice gets a buffer tree for it.
     - slice placement (``scan_en`` tree); sign-off timing in ``shift`` at
       both levels and flat timing in ``shift`` of run 013; pass
   * - R10
     - serious
     - The prune mask needs a predecode and two gate levels, 60 to 180 ps at
       SS, and the plan kept only 50 ps. Masks beside each bank would need
       about 158 gates, over the limit of 150.
     - One bank-select mux feeds one 128-bit read register in the middle of
       the slice, and the mask goes after the mux. The base keeps 200 ps of
       setup slack at SS on those endpoints, and whitespace beside them.
     - routed slice of run 013: 357.2 ps of setup slack at SS on the read
       register, and 269.2 ps after the pruning ECO on that slice
   * - R11
     - minor
     - The SRAMs' hold of 55 ps (derated) is more than a flop's clock to
       output at FF, so about 360 macro inputs in a slice and 870 at the top
       need hold buffers.
     - The cell estimates count them.
     - sign-off hold at FF at both levels and flat timing at FF of run
       013; pass
   * - R12
     - serious
     - A reset in mid-traffic zeroes credit counters that the crossbar will
       never refill, and leaves arrival counts in the SRAM for tokens that the
       reset threw away, so barriers hang.
     - Credit counters reset to ``CREDIT_DEPTH``, and the system flushes the
       crossbar queues and the parent link with the same reset. After reset
       each bank clears count and state of all records in 128 cycles, with
       the ports closed.
     - ``+test=reset`` (reset in mid-traffic, an access in the first cycle
       after it, then traffic to every output); passes
   * - R13
     - serious
     - With one entry free, a header in the read stage and a release arriving
       in the same cycle both claim it, and the header is lost.
     - A header leaves the queue only while free entries outnumber the
       headers in flight. One entry is kept for releases, and ``rel_`` has
       credit.
     - ``+test=entries`` (every entry busy while releases arrive, at the
       chosen ``ACTIVE_ENTRIES`` of 24); passes
   * - R14
     - serious
     - A bank that stalls on ``credit_up`` or on ``rel_`` closes a deadlock
       loop between two switches through entries that wait for credit to the
       child. A bank that does not stall would need a 20-entry up-tree queue
       instead.
     - The banks never stall. A completion that cannot leave is marked owed in
       its record and in an owed vector that drains as credit returns.
     - barrier protocol model with two switches (passes; the variant with
       stalling banks deadlocks), ``+test=owed`` (``credit_up`` and ``rel_``
       credit withheld; passes)
   * - R15
     - minor
     - A ready computed from the current free count lets four descriptors in
       for three slots.
     - The ready counts the descriptor in the input register and the one
       accepted at the same edge.
     - ``+test=queue`` (full queue, back-to-back descriptors); passes
   * - R16
     - serious
     - An owed completion must later send an up-tree token with the group,
       epoch and parent port, or a release with the group and epoch. The
       record (12-bit count, 12-bit expected, epoch, state) holds neither the
       group nor the parent port, so the owed vector alone cannot rebuild the
       message.
     - ``count`` and ``expected`` are 7 bits, since a 64-port switch counts
       at most 64 arrivals, and the record stores the group. An ``OWED_UP``
       record keeps the parent port in its count field while owed. The two
       owed states are states of the record.
     - ``+test=owed``, ``+test=simultaneous`` (four interior completions on
       one edge with one ``up_`` credit or none), barrier protocol model; all
       pass
   * - R17
     - serious
     - Every slice offers a token every cycle. A token spends its ``tok_``
       credit when it leaves the queue, two cycles before it leaves the
       slice, and the returned credit passes a register on each side, so a
       credit comes back seven cycles after it was spent. Four credits carry
       four tokens in seven cycles, a token rate of 57%.
     - The ``tok_`` channel has eight credits and an eight-word receive FIFO
       at the top (``TOKEN_CHANNEL_DEPTH``). The other channels carry
       configuration and releases, which need no full rate, and keep four.
     - ``+test=workload`` (``token_rate_pct`` 69.5 before the change, 100
       after); passes
   * - R18
     - serious
     - Two entries are free and a header leaves the queue. Two releases wait
       in the ``rel_`` FIFO and load on consecutive cycles while the header
       is in the address and read stages, so the header reaches the load
       stage with no free entry.
     - A header that loads has priority over a release, and a release loads
       only while the free entries outnumber the headers in the address
       stage. The design already did this.
     - ``+test=release_race`` (the header's send time swept over 17 cycles
       around two back-to-back releases, with two entries free); passes, and
       fails on a copy whose lookup ignores headers in flight
   * - R19
     - serious
     - Switch A is the parent of B and its entries wait for credit towards
       B. B's ``credit_up`` runs out, and a configuration read in B then
       waits for ``up_``. The decoder stops, the ``cfg_`` FIFO fills, and
       the next configuration packet blocks the slice queue that also takes
       A's traffic, so neither switch can go on.
     - Read responses wait in four response slots. A read that finds them
       full is dropped and counted, and ``ERROR_READ`` returns the count, so
       the decoder never waits for ``credit_up``.
     - ``+test=readback`` (reads flood every slice with ``credit_up``
       withheld), passes and fails on the previous decoder; barrier
       protocol model with read-back, passes, and its variant whose decoder
       waits for ``up_`` deadlocks
   * - R20
     - serious
     - ``credit_return`` arrives 740 ps into the cycle and must also open the
       clock gate of its own register through a 64-input OR. With the gate
       near the clock root the enable has 180 to 255 ps, which only a
       propagated clock shows.
     - None needed. The tree stage reports the slack at these gates' enables
       with the clock propagated, and sign-off times them as setup checks.
     - tree stages: +52.4 ps at SS for the slice's two credit gates (run
       006) and +100.5 ps for the top's ``credit_up`` gate (run 007);
       sign-off timing passes at SS at both levels

Reset distribution
------------------

The reset was changed after RTL freeze to reach every unit through two
registers (``rst_n`` sampled by the port, then one register beside each unit
and each slice's ``rst_n`` pin), because the raw reset crossing up to 240 um of
the die was the worst path in run 005 and in the flat check of run 009. The
changed design was read against the requirements by a reviewer with no part
in it, looking for faults at reset edges, mode changes and scan shift, with
simulations of its own. It confirmed the interface specification's reset
table edge by edge (one-cycle resets and a low-high-low pattern included),
every channel's state at a reset in mid-traffic, and the clock-gate enables.
It found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R21
     - serious
     - Each reset register has only QN, so an inverter drives the slice's
       ``rst_n`` pin, and timing-driven placement adds buffers behind it. The
       step that places the register under the pin stopped at the inverter,
       so the top's layout could not pass global placement.
     - The register and its inverter are placed under the pin before global
       placement and held there through it; any other cell between register
       and pin stops the stage.
     - top global placement in the flow
   * - R22
     - serious
     - The net to each slice's ``rst_n`` pin also fed the ``copy_valid`` and
       ``desc_ready`` gates at the die's edges, about 160 um away. Placement
       buffered it, and the estimated arrival at ``u_slice0/rst_n`` was
       180 ps against a budget of 150 ps.
     - The port handshakes take their reset term from a register of their
       own (``handshake_reset_n``), so each slice pin's net is one register,
       one inverter and a few microns of wire.
     - flat timing at SS across the slice pins
   * - R23
     - serious
     - The four-state reset check expected the partition handshakes known
       from the first reset edge, but the units see the unknown reset
       registers for two more edges, so the check failed on the RTL and its
       bad-input case no longer showed anything.
     - The check expects the top's port handshakes known from the first edge
       and the partition handshakes once the units are in reset, two edges
       later. Its bad-input case (``tok_valid`` without reset) is caught
       again.
     - ``make xcheck`` and ``make xcheck-test``
   * - R24
     - minor
     - The integration notes still said that every edge with ``rst_n`` low
       resets the engine and that credit pulses are ignored while it is low.
     - The notes give the two cycles of latency and point to the interface
       specification's table.
     - none (documents)
   * - R25
     - minor
     - The top's scan-shift test holds ``rst_n`` high so that a clock gate
       whose test input misses ``scan_en`` cannot hide behind a gate opened by
       reset. The units' resets now come from scan flops that carry the
       shifted data, which weakens that guard. No netlist case was built to
       show a fault that escapes.
     - None yet. Listed as a weakness of the scan-shift test.
     - not covered

Source pruning
--------------

The pruning revision (the patch in ``eco/`` and the ECO script on the routed
slice) was read against the requirements by a reviewer with no part in it,
looking for faults in the read stage's timing, at empty bitmaps and between
releases and headers. It re-synthesized the revision, ran the ECO on the base
slice again, and tried five wrong masks on the testbench, each of which at
least two runs caught. It confirmed that tokens, releases and table reads are
never masked, that a header left with no ports takes no entry and holds a
release back for at most one cycle, as a header to an empty group does in
the base, and that the kept wires survive synthesis. It found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R26
     - minor
     - The prune bit passes a NAND2 with eight loads and an OA21 after the
       bank-select mux, 207 to 219 ps at SS, more than the plan's 60 to
       180 ps and more than the 200 ps that the base keeps on the read
       register. Timing is met only because the prune bit's own path has
       about 380 ps of slack in the base. The record's 149.5 ps compared the
       worst slacks of two different endpoints.
     - The specification gives the measured delay and the prune bit's own
       slack. The reserve stays 200 ps on the bitmap bits, which pass one
       OA21 (about 90 ps).
     - the ECO stage's report of the read register before and after
   * - R27
     - minor
     - No test made a table write that flips the prune bit meet a header to
       that group in the address or read stage. A design that mixed the old
       bitmap with the new prune bit would pass.
     - A directed run steps headers around such writes and checks that each
       header gives the old entry's copies or the new entry's.
     - ``+test=prune_write_race`` in the revision's runs
   * - R28
     - minor
     - The interface specification's rule for releases read as if a release
       had no arriving port, while every descriptor carries one. A release
       that arrives at the parent port of a pruned group is replicated to
       that port.
     - The specification states it as a deliberate exception: ``rel_``
       carries no port and the ECO may change only the slice, so a release
       is never pruned. The system's side must accept this.
     - ``+test=prune_barrier`` (a release at the parent port)

Hold repair and port budgets
----------------------------

Release 1.1 changed no clock structure and no port register, but it moved
every slice port budget, gave the slice's side inputs a minimum delay, and
changed how the layout flow's constraints count port delays and output hold.
A reviewer with no part in that work read the requirements and the changes,
looking for faults at the ports across corners and modes. It timed run 016's
layouts with sign-off's engine, the committed constraints and sign-off's
parasitics, and with the project's flat-timing script. It found the register
that the flow now takes as the port reference within 0.4 ps of sign-off's,
the flow within 3.8 ps of sign-off on input setup and stricter on output
setup, the hold ECO's margins covering the gaps it measured again (3.9 ps in
the slice, 7.3 ps on port paths and 5.1 ps on others at the top), and the
shift mode's constraints in step with the functional ones. It found the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R29
     - serious
     - The copy and ready output budgets of 700 and 725 ps were below what
       the top takes at SS: 764 ps on ``copy_valid`` and 783 ps on
       ``desc_ready``, which pass an AND gate with the top's port reset and a
       buffer. A slice that used its whole budget would pass its own sign-off
       and leave the top 52 ps short. ``credit_return``, ``scan_in`` and
       ``scan_out`` had 4 to 13 ps of margin.
     - The budgets are set from the flat-timing script's shares with 20 to
       45 ps of margin: ready 825 ps, copy 800, credit 800, scan 625 in and
       725 out (700 at first, which the next layout's 703 ps exceeded).
     - the flat-timing script's budget items (run 017)
   * - R30
     - serious
     - The flat-timing script still judged the old budgets, and on the
       layout with spare cells it stopped in the clock-mean step on the
       spare flops' tied clocks. The lost items were not counted, and a
       session list that met the error passed.
     - The script judges the new budgets and the scan groups, leaves spare
       flops with a tied clock out of the register means, and a session that
       stops on an error fails as a whole.
     - the flat-timing items of run 017, and ``flat_fast`` and
       ``flat_side_min`` in ``tests/targets/run.sh``
   * - R31
     - minor
     - No check held the top to the slices' minimum input budgets. At FF the
       side inputs kept 5 ps over the 25 ps budget, and the die-edge inputs
       reached slice 3 up to 11.2 ps before its own mean clock arrival,
       against a budget of 0, because slice 3's registers were clocked
       12.5 ps after the top's mean.
     - The die-edge inputs' minimum is -15 ps. The side inputs' minimum went
       to 20 ps first, and then to 0, when the next layout's side data
       reached a slice only 7 ps after its mean. The flat-timing script
       checks both at FF.
     - ``budget_side_in_min`` and ``budget_crossbar_in_min`` (run 017),
       ``flat_side_min`` in ``tests/targets/run.sh``
   * - R32
     - minor
     - The top's 30 ps output hold offset made the flow up to 21.6 ps laxer
       than sign-off at ``scan_out`` and 11.7 ps at ``up_data``, because the
       router's timer also takes back clock pessimism shared with the
       reference pin. Sign-off's worst output hold at the top was +44.3 ps,
       so nothing failed.
     - The offset is 10 ps, under the smallest gap seen (11.9 ps).
     - sign-off's output hold at the top (run 017)
   * - R33
     - minor
     - The specification's budget table still gave run 013's budgets and
       shares, which exceed the new budgets, and no document gave the shares
       behind them.
     - The table gives the new budgets with run 017's shares.
     - the specification's "Ports and partition budgets"
