Design review
=============

The plan was read against the requirements by readers who had no part in
it, each working concrete cases through it. Every finding below was checked
against the plan's numbers and the macro's LEF and Liberty before the plan
was changed. A second reading of the plan gave the cases in the second
table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first angle write and the rotator start fell in the same cycle
       (134), and the angle is fetched ahead, so words 0 to 3 of every lane
       took an angle of chirp ``n-2``.
     - High
     - Rotators start one cycle after the first write and the fetch lead
       (137). An interlock holds each angle read below the estimator's
       write count. The angle store asserts that port 1 never reads the
       address that port 0 writes in the same cycle.
     - Bench run ``profiles`` (words 0 to 3 of every lane against the
       model), the angle store assertion in every run
   * - 2
     - The stall margin belongs to a run of chirps. A 0.4 us tready pause
       in each chirp with a 4-entry FIFO stalls 28 cycles a chirp and
       overruns the margin at chirp 14.
     - High
     - The 375-cycle margin is stated per run of back-to-back chirps. FIFO
       of 8 entries, a stated tready pattern, overflow counted and flagged.
       A catch-up rotator was not taken, because its multiplier would come
       out of the filter taps.
     - Bench runs ``tready_ok`` (16 chirps at the stated pattern, no loss)
       and ``tready_over`` (overflow flagged, counted, later chirps intact)
   * - 3
     - Enable flops on an early branch beside the root gates clock about
       3 ns ahead of the other sinks, against the 0.6 ns skew limit, and
       make a hold miss in the shift chains.
     - High
     - Enable flops are balanced sinks with no logic after them. The gate
       enable path is timed at full insertion.
     - Clock report script (skew over every core_clk sink), gating checks
       in func and capture, shift hold at ss and ff
   * - 4
     - The filter window crossed chirps, so estimates 58 to 63 used the
       next chirp's samples, and the last chirp of a frame was never
       flushed because the flush waited for input.
     - High
     - Chirp-tagged delay line, counter-driven flush, lane clock held on
       until the estimates are out, two estimate banks.
     - Bench run ``separate`` (three chirps, then idle inputs)
   * - 5
     - core_clk insertion reached 4.4 to 4.7 ns at ss with separate OCC,
       mux and root gates over a 3.3 mm path.
     - High
     - One gate per branch after the OCC's mux serves as pulse gate and
       idle gate. Root near the die centre, designed trunk, 3.55 ns budget.
     - Clock tree trial on the first placement, and the clock report at
       every corner after routing
   * - 6
     - A reset of one stream side dropped tvalid without a handshake, left
       a packet without tlast, or paired lanes of two samples.
     - High
     - FIFO entries carry first and last marks. A core reset closes the
       packet and flushes. An out reset makes the core side drop to the
       next chirp. Packets start only on four first-of-chirp heads.
     - Bench run ``resets`` under the stream assertions
   * - 7
     - The macro's pins lie on all four edges, not on one, and an inverter
       150 um away misses the 0.04 ns slew limit.
     - High
     - Pin map from the LEF, mirrored columns, 80 um gaps with cell rows,
       a strong inverter near each address and mask pin.
     - Post-route slew report on every macro address and mask pin, the
       floorplan check of each driver's distance
   * - 8
     - With an even tap count the estimates lie half a sample off the
       grid, which applied every angle 18 ns late.
     - Medium
     - Estimate positions and the interpolation weights (2j+1)/8 are fixed
       in the specification.
     - Model check at 200 kHz and 500 kHz, bench run ``modulation``
       (cases ``pm200k`` and ``pm500k``)
   * - 9
     - A silent or late transceiver stopped all lanes.
     - Medium
     - Lane mask, alignment window, mean over the lanes present, zero
       flagged words for an absent lane.
     - Bench run ``lane3``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``SCE`` tied to ``scan_en``, the gates open while the mux still
       passes core_clk, so extra fast edges or a short pulse reach the
       chains at the end of capture.
     - High
     - The controller drives ``SCE`` from its own shift enable, which rises
       only after the mux has selected scan_clk with the gates closed.
     - At-speed simulations at several ``scan_en`` phases, on the RTL with
       cell delays and on the routed netlist with SDF at ss and ff, bench
       run ``shift``
   * - 2
     - A core reset while tready is low left the read pointer at 5, so a
       new chirp overwrote the first-of-chirp entry and the packer waited
       forever.
     - High
     - After a core reset, FIFO writes stay blocked until the out side
       acknowledges its flush through a synchronized handshake.
     - Bench run ``resets`` (core reset with tready low)
   * - 3
     - Lanes overflowed separately, leaving different chirps at the FIFO
       heads.
     - High
     - One stall and one overflow decision for all four lanes, a closing
       entry at the same sample index in every FIFO.
     - Bench run ``tready_over``
   * - 4
     - Settings had no defined crossing or chirp, so a mask change within a
       chirp averaged stale estimates, and a tuning word could be used in
       part.
     - Medium
     - Settings cross as one set by handshake, and the sequencer latches a
       copy at each chirp opening that travels with the chirp.
     - Bench run ``settings``
   * - 5
     - Chirps lost whole left no trace in the stream, so later chirps were
       filed four places early.
     - Medium
     - ``m_axis_tuser`` carries an 8-bit chirp number that advances at
       every opening.
     - Bench run ``tready_over`` (the gap in the chirp numbers)

Layout findings
---------------

A finding of the layout that changes the RTL gets the same kind of row.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core reset left one synchronizer for about 30,000 flops. In
       layout R4 its worst recovery path ran through 33 slew buffers laid
       by repair and arrived 8.0 ns after the launching clock edge, and the
       slack moved between +0.18 and +1.35 ns between builds that differed
       only in scan order. A hand-built clock tree on R2's placement left
       the same path 0.535 ns short.
     - Medium
     - The release is registered once more beside each of 15 unit groups
       by a flop on the free branch, so each group's reset net is local
       and every group leaves reset in the same cycle.
     - Bench runs ``resets``, whose mid-chirp rounds fail on a group that
       misses the reset, and ``out_resets``, an assertion in ``pnc`` that
       all groups leave reset together, flow recovery slack

Leaf clock gate review
----------------------

The leaf clock gates of release 1.2 change the clocking, so the plan's
sections on them (Leaf clock gates, Power) were read once more against the
requirements by a reader who had no part in them, before the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan gave an entry 142 flops where the Output section listed
       132 bits, and said that an entry takes four words at once without
       saying where they wait. Written word by word, a gate of 24 flops
       that straddles two words would clock the first word's top byte
       again when the second is written.
     - Low
     - The Output section lists the 142 bits (with the chirp number and
       ``txid``) and the rotator's gathering register, which writes the
       whole entry in one cycle, so the six gates of an entry share one
       enable and no gate straddles a write.
     - Bench runs ``workload``, ``profiles`` and ``tready_over`` (every
       entry compared with the model)
   * - 2
     - The same case shows that word 0 of an entry reaches the FIFO 10
       cycles after its ring read (7 pipeline cycles and 3 in the
       gathering register), where the requirements give at most 8. The
       plan's 7 cycles count the entry's last word.
     - Medium
     - Release 1.3 (Entry write review below): each word is stored in
       its entry in the cycle after the output register takes it, 7
       cycles after its ring read, and the entry is committed with word 3
       as before.
     - The entry write monitor (``make eco-entry-bench``) in every bench
       run of release 1.3, seen failing in every run on release 1.2's RTL
   * - 3
     - The clock budget had no row for a leaf gate. ``sdlclkp_2`` with 24
       flops takes about 0.55 ns at ss by its Liberty, against 0.2 ns for
       a level of the leaf tree, so gated words balanced against the rest
       could push insertion past 4.0 ns on the rotator branch.
     - Medium
     - The tree builder counts the gate's delay as its sink's insertion
       delay and drives it earlier. The tree stage is judged against the
       3.85 ns mark before routing.
     - Clock reports of the tree stage and of the routed layout at ss
   * - 4
     - The plan counted the stage between the gate's clock pin and the
       gated flops as hold margin at the gate. With the enable's source
       flops up to the skew limit ahead, that stage works against hold.
     - Low
     - The plan states that the enable's own delay meets hold, and the
       layout repairs hold at the gates at ff in func and capture.
     - Sign-off timing at ff in func and capture (clock-gating hold)
   * - 5
     - The Power section promised a table of duties and savings that was
       not there, and 256 mW was not shown to be reachable.
     - Medium
     - The table of savings per register group on R11 is in the Power
       section, from the layout's own power split and an RTL run of the
       same workload.
     - Idle power report of the new layout (load and idle windows)
   * - 6
     - The change was not placed against the RTL freeze.
     - Low
     - The RTL freeze section gives the reason (R11's power report) and
       the new freeze point.
     - Equivalence of the routed netlist, whole sign-off
   * - 7
     - A tester that raises ``scan_en`` 50 ns after its fall obeys the
       stated waits, and the leaf gates would then open before the
       capture edge.
     - Low
     - The plan states that ``scan_en`` stays low for at least 200 ns.
       The scan flops' own scan enables already depended on it.
     - At-speed simulations, whose ``scan_en`` stays low for 200 ns

Leaf gate split review
----------------------

The first leaf-gated layout missed the clock-pin slew limit and the idle
target, and its RTL made the bench and mutant runs several times longer.
The plan's changes for them (one gate a word in the RTL, split in the
layout, and gated ingest data stages) were read against the requirements
by a reader who had no part in them, before the layout that follows them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A group cut once at 100 um can still span about 160 um, with a
       gate slower than the budget's 0.5 ns on the longest path.
     - High
     - The tree stage cuts again until no gate's flops span 100 um.
     - Clock reports at ss and tt of the routed layout, sign-off clocks
   * - 2
     - A copy whose ``SCE`` or clock came from a wrong net would pass an
       equivalence check with ``scan_en`` low, and in shift its flops
       would move only when their write enable happened to be high.
     - High
     - The copies are made after scan insertion joins ``SCE`` to
       ``scan_en``. The fold for the own equivalence check refuses a copy
       whose ``CLK``, ``GATE`` or ``SCE`` reaches another source than its
       gate's.
     - Scan shift simulation of the routed netlist, the fold and its test
   * - 3
     - The gated ingest stages are unknown after reset and hold the last
       word between frames, and the plan did not say who reads them.
     - Medium
     - The plan states that ``out_data`` is read only under ``out_write``
       or the filter tap strobe, both one cycle behind ``mid_valid``.
     - Bench, four-state simulation (``make xprop``)
   * - 4
     - A mutant that holds an ingest gate open changes no output and
       would survive.
     - Medium
     - The plan says so. The mutant check replaces a mutant that it
       proves changes no output.
     - Mutant run on the new RTL
   * - 5
     - The bench time of the new RTL was not measured.
     - Medium
     - Measured: 29 s for the bench and 33 s for coverage, against 76 s
       and 259 s with eight flops a gate; mutants 268 s against 2,137 s.
     - Sign-off bench, coverage and mutant runs
   * - 6
     - The plan claimed hold at the gate enables by construction, and
       the ingest enables have no decode.
     - Low
     - The claim is dropped. The layout repairs hold at the gates at ff,
       and ``make gate-timing`` gives the worst.
     - Gate timing on the routed layout
   * - 7
     - The plan described the cut by place only.
     - Low
     - Both steps, the bit-order cut before placement and the cut by
       place at the tree stage, are described with their order.
     - Placement and tree stage logs
   * - 8
     - The idle saving was given as settled, and the rule that a group
       must save 2 mW was not applied.
     - Low
     - The figure is marked as an estimate, the rule is said to serve the
       load target, and the first stage's free clock is explained.
     - Idle power report of the new layout

Entry write review
------------------

The entry write of release 1.3 (Rotator, Entry write) was read against the
requirements, with the plan and the interface document, by a reader who
had no part in it. Two small cycle models of the FIFO's pointers, written
from the plan alone, served findings 1 and 5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With tready low for 16 out_clk cycles and high for 32, at one core
       to out phase in four, the FIFO is not read for 18 out_clk cycles,
       six entries are committed meanwhile, and the read reaches the write
       side only after its two synchronizer edges, so the write side counts
       6 and ``wr_ready`` falls. A pattern that varies the high gaps
       between 32 and 80 cycles stalls at about every second pause, and
       each stall spends a cycle of the back-to-back latency margin. The
       fault is in release 1.2 as well, and the bench's ``tready_ok`` run
       misses the phase.
     - High
     - None in this release, which changes no stall decision. A
       three-entry margin made the rotators stall in ``tready_ok`` (see
       Entry write). The plan no longer claims that a full FIFO needs
       tready beyond the tolerance. Listed open.
     - Entry monitor run ``tready_phase`` (``make eco-entry-misses``), a
       listed miss. It finds no stall in a running readout at any phase,
       and 24 stalls at readout starts after an idle stream
   * - 2
     - A word stored ahead is readable only after the commit, which is
       still 10, 9, 8 and 7 cycles after the ring reads of words 0 to 3,
       so a flush between the store and the commit loses the word as in
       release 1.2.
     - Medium
     - The plan gives both figures and reads the requirements' limit as
       the store into the FIFO storage.
     - Entry write monitor (store latency), and ``entry_write`` with core
       and out resets in each cycle between a word-0 store and its commit
   * - 3
     - On R12i the copies of an entry's one gate carry, after the ECO,
       the enables of different words, so the fold of copies onto their
       gate by name fails and no check proves the netlist equal to the new
       RTL. How the new logic and flops enter the routed database was not
       described, nor a crossing group that the tree stage had cut again.
     - High
     - The fold matches a copy with the RTL gate of its own instance that
       has the same sources, the ECO names each new gate as the RTL's gate
       of its word, and word 3 shares its gate with the marks, so no two
       RTL gates of an entry have the same enable. The plan describes the
       copy of the enable logic, the new flops' scan chains and the
       ``_b`` copies.
     - Fold tests (two gates, no match, two gates alike), equivalence of
       the ECO's netlist in sign-off and the own check
   * - 4
     - Counts in the gated-word and power tables and the bench time
       belong to release 1.2 (gates a word, flops a word, the FIFO
       entries' duty).
     - Low
     - The gated-word table is corrected. The power table stays as the
       estimate made on R11 for release 1.2, and the ECO's power report
       gives the figures of release 1.3.
     - Power report and bench time of the ECO's run
   * - 5
     - After an out reset, words are stored ahead and an entry can be
       committed for the 2 to 3 core cycles until the write side sees the
       reset.
     - Low
     - The plan says so. Those entries are flushed by the read side.
     - ``entry_write`` (out resets at four offsets on every lane)
   * - 6
     - An asynchronous core reset clears the write pointer bit by bit,
       and a decode passing through a committed, unread entry can pulse
       its gate if that meets a clock edge. The strobe that feeds the
       gates is now high in every cycle of an entry, not one in four.
     - Low
     - None. The read side flushes on the core reset once its
       synchronizer passes it, and no bench can place the edge inside a
       cell's delay. Listed open.
     - None (open)
   * - 7
     - The RTL freeze section had no entry for release 1.3.
     - Low
     - Added.
     - None needed (document)

The reader found no fault in the store guard (a store goes ahead only while
the write side counts fewer than 8 entries), a full FIFO at a store cycle,
a write while full, a reset or flush between a store and the commit, the
overflow closing entry, an absent lane, the clock-domain crossing of the
entries, the gating window at ss (7.5 ns for the new decode) and the ECO's
bit split.


Chirp control review
--------------------

The rules of release 1.4 (Opening and membership, Words and closing,
Readout, Overflow, Estimate buffers, Resets, and the interface's Registers
and Where requests meet) were read against the requirements, with the plan
and the interface document alone, by a reader who had no part in them.
Each finding was then checked against the RTL of release 1.4, by reading it
and, where the table says so, by a simulation of the case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan gave the ring base as ``(2n mod 3)*512`` of the 8-bit
       chirp number, so chirps 255 and 0 would share a base.
     - Low
     - The RTL steps the base by its own three-state counter at every
       opening. The plan now says so.
     - RTL reading
   * - 2
     - A lane that opens a chirp alone 1 to ``1024 - WINDOW`` cycles ahead
       of the others (after a mask change, an enable between their starts
       or their starts lost after a core reset) completes in the cycle in
       which the others start, so their starts are late, and it opens the
       next chirp alone. The other lanes stay absent in every chirp until
       its stream pauses. Simulated with leads of 1, 5, 16 and 17 cycles.
     - High
     - Rule 2 of Opening and membership in the specification makes a
       start from a lane that has not joined late only less than
       ``1024 - WINDOW`` cycles after the opening, so a later one opens the
       next chirp, which the other lanes join. The RTL follows the rule.
     - ``chirp_lanes_rejoin``
   * - 3
     - The plan did not say that an out reset alone ends with the flush
       that clears the delivered counts, so a second out reset seemed to
       count against stale counts.
     - Low
     - The plan says so. The RTL clears the counts while ``rd_ack`` is
       high after every reset.
     - Eight simulations with two out resets and random tready, exact
       lost-word balance
   * - 4
     - The chirp time-out of 1,200 cycles from the opening drops a lane
       that joins 177 or more cycles after the opening with no gaps,
       although ``ALIGN.WINDOW`` goes to 255. Simulated at 176, 177 and
       200 cycles.
     - Medium
     - Words and closing in the specification counts the time-out from
       the member's own start word, and bounds it from the opening as
       well. A member is dropped in the first cycle without a word in
       which its 1,024th word can no longer come within 1,200 cycles of
       its start word and within 1,279 cycles of the opening start word,
       so a lane that joins up to 255 cycles late without a gap completes.
       The RTL follows the rule.
     - ``chirp_late_join``
   * - 5
     - A chirp whose every member is dropped within its window could be
       joined after it had closed.
     - Medium
     - The chirp does not close before its window ends, so the join is to
       an open chirp. The plan now says so.
     - Simulation with ``set_enable`` forced low
   * - 6
     - The core reset's 12-cycle bound fails when tready pauses while the
       out side closes its packet.
     - Medium
     - The plan gives 16 cycles. A 16-cycle pause at one packet phase
       stopped writes for 16 cycles after the rise.
     - Simulation at one packet phase
   * - 7
     - A core reset clears the FIFO write pointer in several bits at once
       while the read side runs.
     - Medium
     - None needed. The pointer passes a third flop after its
       synchronizer, and the read side stops on the flush request, which
       the same reset raises, before it can use the pointer.
     - RTL reading (a simulation cannot show the metastable case)
   * - 8
     - A readout abandoned after its last read would write a closing entry
       after the last one and stop the packer.
     - Medium
     - None needed. The decision needs an active readout, which ends at
       the last read.
     - 18 runs of 30 back-to-back chirps under long tready pauses, 454
       abandoned packets, no deadlock
   * - 9
     - An overflowed chirp whose closing entry waits when an out reset
       comes counts in both OVERFLOWS and DROPPED.
     - Low
     - The interface says that one chirp can count in both. LOST_WORDS
       counts its words once.
     - RTL reading
   * - 10
     - A closing entry at sample 0 without a first mark would stop the
       packer.
     - Medium
     - None needed. The closing entry at sample 0 is marked first.
     - Stress runs of finding 8 (7 single beat pairs)
   * - 11
     - OVERFLOWS, DROPPED and LOST_WORDS count a dropped chirp when its
       readout would start, which can be microseconds after the event at
       the ports.
     - Medium
     - The interface says when each counts.
     - RTL reading
   * - 12
     - The row for both stream resets together promised a packet for a
       chirp that both reset rules drop.
     - Medium
     - The row gives the first chirp that opens at least 16 core_clk
       cycles after both rise.
     - Simulation at 5, 10 and 14 cycles
   * - 13
     - The order of estimation and readout was not stated when a later
       chirp closes first.
     - Medium
     - They follow the chirp numbers. The plan says so.
     - RTL reading
   * - 14
     - Nothing said which opening first takes the settings after a
       register reset.
     - Medium
     - The interface gives 400 ns.
     - RTL reading (about 150 ns)
   * - 15
     - Two thresholds decide between no packet and one beat pair for the
       same loss of a waiting chirp.
     - Low
     - The plan states both outcomes, whose counts are the same.
     - RTL reading
   * - 16
     - "No entry issued in the three cycles before" did not define
       issued.
     - Low
     - The plan defines it as the ring read of the entry's word 3.
     - RTL reading
   * - 17
     - A status read whose ack edge meets the fall of ``core_rst_n`` can
       capture old and cleared bits together, because the copy clears
       asynchronously on its own reset.
     - Low
     - The interface says such a read is undefined.
     - RTL reading
   * - 18
     - The latency margin of 439 cycles left out the lanes' skew.
     - Low
     - The plan gives 439 cycles less the skew.
     - RTL reading
   * - 19
     - "Member" also named dropped lanes.
     - Low
     - The plan uses it for lanes not dropped.
     - None needed (document)

The reader found no fault in the ring addresses away from the counter, the
three overflow cases, the angle store's interlock, the estimate banks of a
dropped chirp, the opening in one cycle, the sampling of the delivered
counts after an out reset, the 4-bit issued counts and the age of the
status copy.
