Testbench of releases 1.3 and 1.4
==================================

Release 1.3 stores each word of an output FIFO entry in the cycle after the
rotator's output register takes it, and commits the entry with word 3 as
before (Rotator and Entry write in the specification). Every word then
reaches the FIFO 7 core cycles after its ring read, where release 1.2 took
10 cycles for word 0. The testbench of release 1.2 stays as it is in
``tb/``. The changes below stand in ``eco/tb.patch``, which is applied with
``patch -p1`` to a copy of the repository tree, as ``eco/rtl.patch`` is.

The patch adds an entry write monitor, a last angle monitor, a monitor of
the packer's idle request, a stall monitor and two runs, ``entry_write``
and ``tready_phase``. Nothing changes in the stimulus of the existing
runs, and the stream that they see at the ports is the same on the RTL
of both releases.

Entry write monitor
-------------------

The monitor reaches inside the block, which the bench that sign-off runs
must not do, and a netlist has none of its names. It therefore has a top
of its own, ``pnc_entry_tb``, which contains ``pnc_tb`` unchanged in its
ports, one ``pnc_entry_monitor`` on each rotator lane, one
``pnc_latency_monitor``, one ``pnc_idle_monitor`` and one
``pnc_stall_monitor``. It runs on the RTL only. The monitors' errors count in the testbench's own, so a failed rule
gives ``BENCH FAIL``, and their counts are printed ahead of the last line.

.. list-table:: Files of the patch
   :header-rows: 1

   * - File
     - Contents
   * - ``pnc_entry_monitor.sv``
     - Rules below for one rotator lane and its FIFO's write side
   * - ``pnc_latency_monitor.sv``
     - Last angle of each lane's chirp after its last sample (Last angle
       monitor)
   * - ``pnc_idle_monitor.sv``
     - The packer's idle request during a flush (Packer idle request
       monitor)
   * - ``pnc_stall_monitor.sv``
     - Stall cycles of the readout for each lane, and the readout's least
       margin to the overflow decision
   * - ``pnc_entry_tb.sv``
     - Top with ``pnc_tb``, the four entry monitors, the other three
       monitors, the tready pattern tracker, the summary, the cases that
       ``entry_write`` must reach, and the run ``tready_phase``
   * - ``pnc_tb.sv``
     - The ``entry_write`` run, a held tready pattern, and the summary
       lines of a top around it

The monitor samples at every falling edge of the rotator clock, so a
gated branch and the capture pulses of ``shift`` count as the rotator sees
them. A ring read is taken at the rising edge that ends a cycle in which
``ring_rd_en`` is high. It is word ``c`` of its sample index, with ``c``
the two low bits of ``ring_rd_addr``, because every chirp's base is a
multiple of 512. Reads of words 0 to 3 in order make one entry. All four
rotators step together, so an absent lane, which reads nothing, takes the
steps of the lanes that read. A word is stored at the last edge at which
its 32 bits in the entry changed before the commit, and its latency counts
the cycles from the read edge to that edge, both included.

.. list-table:: Rules
   :header-rows: 1

   * - Rule
     - Judged
   * - Every word is in the FIFO storage at most 8 core cycles after its
       ring read
     - At the commit, for each word whose bits changed after its read
   * - The commit (write pointer up by one) comes 6 edges after the ring
       read of word 3, and matches the oldest entry read
     - Every commit. A commit with no matching reads must be a closing
       entry, with the overflow mark and four zero words
   * - A word that finds its FIFO full in its store cycle (6 edges after
       its read) is stored with the commit
     - Counted per run. It is an error unless tready was held beyond the
       tolerated pattern (low for more than 16 out_clk cycles, or low
       again within 32) or a core or stream reset began within the last
       2 us
   * - Storage changes only in the entry under the write pointer, with the
       write side open and not full
     - Every cycle, outside test mode
   * - An entry is never committed after one of its words found the write
       side closed
     - Every commit
   * - Every rotator that reads in a cycle reads the same ring address
     - Every cycle
   * - The readout never stalls on ``wr_ready`` while tready keeps to the
       tolerated pattern
     - Every stall in ``tready_phase``, excused as a full word is. Other
       runs count stalls only

A stall cycle of a lane is a cycle in which the readout has a word or a
closing entry to issue and that lane's ``wr_ready`` is low. The readout's
margin is the number of words that the newest chirp can still write before
the readout of the chirp behind it is abandoned (``word + 504`` less the
highest word written), so a negative least margin means an overflow.

A word whose bits did not change is not measured. This happens where zero
words follow zero words, mostly on absent lanes, and the summary counts
them. An entry that is read and never committed (cut by a reset, a closed
write side or an abandoned readout) is counted, and so are those of its
words that were stored ahead.

.. list-table:: Summary lines
   :header-rows: 1

   * - Line
     - Contents
   * - ``entry words``
     - Words checked, read and absent, and not measured
   * - ``entry latency``
     - Words by latency, for each word of an entry
   * - ``entry full words``
     - Words that found the FIFO full, those excused, and words due while
       the write side was closed
   * - ``entry fill``
     - Store cycles of word 0 by the entries in the FIFO, 0 to 8
   * - ``entry closing entries``
     - Closing entries, those of absent lanes and those that replace words
       stored ahead, and entries read and never committed
   * - ``entry cuts``
     - Core resets and closings of the write side in cycle 1, 2 or 3 after
       the store of an entry's word 0, that is before its commit, and
       other cuts during a readout
   * - ``last angle``
     - Lane chirps and chirps measured, the worst latency with its lane and
       chirp, the worst of each lane, and the chirps late, cut by a core
       reset, dropped before estimation and still open
   * - ``packer request in flushes``
     - Flushes with no packet open, the longest, the most cycles into one
       with the request high, and flushes beyond the hold
   * - ``entry stalls``
     - Stalls of the readout on ``wr_ready`` and those excused, stall
       cycles of each lane, and the least margin with its time
   * - ``tready pauses``
     - In ``tready_phase`` only, the pauses placed, those beyond the
       tolerated pattern, the fewest at any step of an entry for each kind
       of gap, and the pauses at readout starts

Last angle monitor
------------------

The ring holds 1.5 chirps, so the requirements give each chirp's last angle
at most 128 sample periods after its last sample, FIR group delay included.
A sample period is 4 core cycles, since core_clk runs at four times the
sample rate, so the limit is 512 core cycles. ``pnc_latency_monitor``
measures this time from the chirp's last sample, the last word that the
input register of any member lane takes for the chirp, whether that lane
then completes or is dropped later. One estimation writes the angles of
all lanes of a chirp, so every lane that completes the chirp is judged
against that one sample. Time counts in rising edges of the
always-enabled branch of core_clk, so the test clock and the capture
pulses count as the block sees them.

.. list-table:: Measurement points
   :header-rows: 1

   * - Point
     - Edge
     - Seen as
   * - Last sample
     - The rising edge at which a member lane's input register takes the
       chirp's last word over all its member lanes. This is a lane's
       1,024th word, or the last word of a member that is dropped later
       (Words and closing in the specification)
     - The word in the ingest's second stage with ``counted`` high, or a
       start word there with ``accept``, one edge after the input
       register took it, in the chirp of the lane's parity (the
       sequencer's ``lane_par``)
   * - Last angle
     - The rising edge of the estimator branch at which the angle store
       writes address ``{parity, 255}`` of that chirp
     - ``as_wr_en`` and ``as_wr_addr`` of ``u_angle_store`` at that edge,
       in an estimation that started after the last sample

The latency counts the edges after the last sample up to and including the
last angle, so the lanes of one chirp give one figure. A member that stops
early delays the closing until its time-out, which that figure includes.

.. list-table:: Rules
   :header-rows: 1

   * - Rule
     - Judged
   * - The last angle of a lane's chirp is written at most 512 core cycles
       (128 sample periods) after the chirp's last sample
     - At the first edge at which the write would be late. ``+last_angle_limit=N``
       sets the limit to ``N`` sample periods
   * - A run that delivers a whole packet has measured at least one chirp
     - At the last beat of every packet without ``tuser[3]``, because its
       chirp's last angle was written before its readout ended
   * - A lane completes no chirp while the last angle of the chirp before
       it of the same parity is still due
     - At every 1,024th word of a lane

A core reset ends the chirps in flight with their estimation, so a lane's
chirp that a core reset cuts before its last angle is counted and not
judged. The sequencer drops a chirp that it still holds when the chirp two
after it opens (Overflow in the specification). If its estimation has not
started by then, the chirp is counted as dropped and not judged. Once it
has started, the angles are written and judged. An out reset, a flush and
an abandoned readout stop the readout only. The angles of such a chirp are
still written, and its lanes are judged like any other. A lane that leaves
a chirp before its 1,024th word (short, or started again early) is not
measured, but the words that it gave the chirp count for the chirp's last
sample. A late lane gives the chirp no word.

The monitor of ``eco/tb.patch`` measured every member lane from its own
1,024th word, which ``eco/tb14b.patch`` changes to the chirp's last
sample. The figures below are of the monitor of ``eco/tb.patch``.

.. list-table:: Last angle after the last sample, ``make eco-entry-bench``
   :header-rows: 1

   * - Run
     - Lane chirps (chirps)
     - Worst, core cycles
     - Worst, sample periods
     - Cut by a core reset
   * - ``workload``
     - 64 (16)
     - 351
     - 87.75
     - 0
   * - ``profiles``
     - 16 (4)
     - 350
     - 87.50
     - 0
   * - ``separate``
     - 12 (3)
     - 350
     - 87.50
     - 0
   * - ``modulation``
     - 32 (8)
     - 351
     - 87.75
     - 0
   * - ``lane3``
     - 24 (8)
     - 472
     - 118.00
     - 0
   * - ``settings``
     - 26 (8)
     - 356
     - 89.00
     - 0
   * - ``tready_ok``
     - 64 (16)
     - 351
     - 87.75
     - 0
   * - ``tready_over``
     - 67 (19)
     - 351
     - 87.75
     - 0
   * - ``registers``
     - 60 (15)
     - 350
     - 87.50
     - 0
   * - ``resets``
     - 172 (43)
     - 361
     - 90.25
     - 8
   * - ``out_resets``
     - 128 (32)
     - 350
     - 87.50
     - 0
   * - ``shift``
     - 20 (5)
     - 351
     - 87.75
     - 0
   * - ``scan_clock``
     - 8 (2)
     - 351
     - 87.75
     - 0
   * - ``entry_write``
     - 128 (34)
     - 472
     - 118.00
     - 16

Where the lanes start within a few cycles of each other, the worst is 350
or 351 cycles, on the lane that completes first, and the chirp's last lane
gives up to 3 cycles less (348 in ``workload``). The figure of 346 cycles
in the README's targets table was counted from the ingest's count of the
last lane's word, two edges after its input register. ``resets`` plays one
lane 11 cycles late, and ``settings`` has gaps in ``valid``. In ``lane3``
and the last part of ``entry_write``, lane 3 stops after word 600. In the
RTL measured here the chirp closes at the time-out, 1,200 cycles after its
opening, and the other lanes wait 121 cycles more, which keeps them near
472 cycles whatever the other members do. With ``eco/rtl14b.patch`` a
member is dropped in its 177th cycle without a word (Words and closing in
the specification), so lane 3 leaves before the other lanes complete, and
with the monitor of ``eco/tb14b.patch`` both runs give 349 cycles (87.25
sample periods). No run drops a chirp before its estimation, so that case
was not reached.

The rule was seen to fail three ways. With ``+last_angle_limit=87`` (348
cycles), ``workload`` fails on lanes 0, 1 and 3 of every chirp (48 errors)
and passes lane 2 at 348 cycles. On a copy of the RTL whose sequencer
waits 162 cycles more before each estimation start, ``workload`` fails on
lane 1 of every chirp at 513 cycles, while every beat of the stream is
still exact and ``pnc_tb`` passes. With 161 cycles it gives 512 and passes.
With the last sample input of the monitor tied low in a copy of the top,
``workload`` fails with ``a whole packet ended, but no chirp's last angle
was measured``. The rule on a lane that completes while an angle is due
was not seen to fail, because the limit always fails first.

Packer idle request monitor
---------------------------

Between frames the branch gate of out_clk's data branch (the FIFO read
sides and the packer's data path) stops it while the packer's idle request
(``busy``) is low. The packer raises the request while it has work, a packet open
or a FIFO head valid, and holds it for 16 out_clk cycles after its last
work, so that the gap between back-to-back chirps costs no restart. A FIFO
asks for a flush from a reset of either side until the flush handshake
ends, and shows no head while it asks, because the entries that it holds
then are discarded. So while all four FIFOs ask for a flush and no packet
is open, the packer has no work, and its request can only be the end of
that hold.

.. list-table:: Rule
   :header-rows: 1

   * - Rule
     - Judged
   * - While all four FIFOs ask for a flush and no packet is open, the
       idle request is high only in the first 16 out_clk cycles
     - At every falling edge of the packer's free clock, outside test mode,
       once the stream reset has been seen

The rule has no margin. A packet that closes in the cycle before such a
flush keeps the request high for exactly 16 cycles, and ``resets`` and
``entry_write`` reach that case. It cannot fail without a fault, because
every FIFO's head valid is low while that FIFO asks for a flush.

The rule was seen to fail on the mutant that survives sign-off's mutant
check, FIFO 1's head valid without its ``rd_run & ~rd_seen_req`` term, in
a copy of the patched RTL. ``resets``, ``out_resets`` and ``entry_write``
fail with 2, 8 and 6 errors (``packer requests its data branch 22 out_clk
cycles into a flush with no packet open (at most 16)``), the request being
high up to 26 cycles into a flush, and the other 11 runs pass. The same
three runs fail in Verilator with the design's assertions off. The
unmutated RTL passes all 14 runs.

Run ``entry_write``
-------------------

The run plays the profiles case and then the lane3 case, in four parts.
With tready held high, the rotators read a chirp in step with the lanes'
words of the next one, so a reset timed on the lanes' words falls in a
known cycle of an entry. Four consecutive offsets then cover every cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Drives
     - Checks
   * - Nearly full
     - Profiles, 4 chirps with tready low 20 and high 28 out_clk cycles
     - Every beat exact, counters zero, word 0 due with 7 entries in the
       FIFO
   * - Stream resets
     - 4 rounds of 3 chirps, tready high, an out reset at word 300 to 303
       of the third chirp
     - As ``out_resets``. The write side closes in cycles 1, 2 and 3
       after a word-0 store
   * - Core resets
     - 4 core resets at word 300 to 303 of the third chirp, each followed
       by the chirps from the first
     - As ``resets``. A core reset falls in cycles 1, 2 and 3 after a
       word-0 store
   * - Overflow
     - Lane3 case (lane 3 silent, late or short, never a member) with
       tready low 80 and high 50 cycles, then high
     - Cut packets, ``CHIRPS``, ``LOST_WORDS`` and ``OVERFLOWS`` as in
       ``tready_over``. Word 0 finds the FIFO full, and on every lane a
       closing entry replaces words stored ahead of an abandoned entry

At the end, the top fails the run if any lane missed one of the cases
named in the Checks column. Through the port-level top alone, the run
checks the stream and the counters only.

Run ``tready_phase``
--------------------

The Keithro-PNC interface document (Output stream) tolerates tready low
for up to 16 consecutive out_clk cycles with at least 32 high between such
pauses, and the specification (Entry write) adds that the rotators do not
stall then. The design review (Entry write review, finding 1) gives a phase
of out_clk against core_clk at which this pattern stalls them all the
same. The run keeps tready to the tolerated pattern, with every pause
exactly 16 cycles low, and places each pause at a chosen phase. It plays
the workload case.

core_clk runs 11 cycles in 10 of out_clk, so a core_clk edge falls at one
of 11 offsets within the out_clk period, 1/11 cycle (0.909 ns) apart, and
the offsets drift by about 1 ns every 100 us. A pause is placed at an
out_clk edge chosen against the readout's commits.

.. list-table::
   :header-rows: 1

   * - Part
     - Drives
     - Phases
   * - Back-to-back chirps
     - The 16 chirps of the case back to back. Pauses in pairs: the first
       after the shortest wait of 32 or more high cycles that brings it to
       a target step, the second after exactly 32 high. The target moves
       on by one step at each pair
     - The pause's first low edge at each of 40 steps of 1/11 out_clk
       cycle across the 4 core cycles of an entry, counted from the last
       commit. Every step got at least two pauses of each kind
   * - Readout starts
     - 110 single chirps, at least 64 core cycles apart, so the stream
       is idle and the packer's clock branch stopped when each readout
       starts. One pause at each readout start
     - The chirp's first core edge in each eleventh of the out_clk period,
       and the pause's first low edge at out_clk edges 3 to 12 after the
       readout's first commit (``+offset_first=N``, ``+offset_last=N``)

The run judges the stall rule and every beat, with the counters read after
each part. It fails if tready left the tolerated pattern, if a step of an
entry got no pause of either kind, or if a readout start got no pause.
``+pause_low=N`` and ``+pause_high=N`` change the pattern, and the run then
skips the checks on the pattern and the steps. pnc_tb knows only its own
run names, so the top lends it the name ``tready_ok``, whose case is the
same, until the case is loaded.

Status: listed miss
~~~~~~~~~~~~~~~~~~~

``tready_phase`` fails on the RTL of both releases. It is not among the
runs of ``make eco-entry-bench``, and ``make eco-entry-misses`` runs it
alone and fails while the fault stands.

In the back-to-back part no pause stalls the readout, at any of the 40
steps. The stalls come at readout starts. The packer's clock branch
stopped while the stream was idle, and the first load of a packet waits
for it to restart, one out_clk cycle later than an entry is taken in a
running readout. A pause that begins just after that first beat pair is
loaded then finds one more committed entry in the FIFO, the write side
counts 7 and ``wr_ready`` falls.

.. list-table:: Team's simulator, seed 1
   :header-rows: 1

   * - RTL, options
     - Stalls (excused)
     - Stall cycles of each lane
     - Least margin (words)
     - Result
   * - Release 1.3
     - 24 (0)
     - 32
     - 412
     - Fail, 24 stall errors
   * - Release 1.2
     - 24 (0)
     - 32
     - 412
     - Fail, 24 stall errors and the latency rule on every entry
   * - Release 1.3, ``+pause_low=17``
     - 103 (103)
     - 140
     - 376
     - Pass
   * - Release 1.3, ``+offset_first=10 +offset_last=16``
     - 0
     - 0
     - 412
     - Pass
   * - Release 1.3 with the packer's idle request held high
     - 0
     - 0
     - 412
     - Pass
   * - Release 1.3 with ``wr_ready`` low from 6 entries
     - 521 (0)
     - 1,379
     - 11
     - Fail, stalls in the back-to-back part from its first pause

In both releases the stalls come at the same times, from 593.0 us to
822.7 us, at edges 6 (eleventh 9 and 10), 7 and 8 (every eleventh) after
the first commit, so 24 of the 110 readout starts. Each stall lasts one or
two cycles, all four lanes at once. Every packet was exact and
``LOST_WORDS`` and ``OVERFLOWS`` stayed zero, so the ports lost nothing.
The least margin, 412 words, is that of a running readout without a stall
(``workload`` has the same), because a stall at a readout start spends
less than the idle gap before it restored. The first error reads::

    ERROR 593007.516 ns tready_phase: readout stalled with tready within the tolerated pattern, wr_ready 0000, last pause at 592798.3 ns, out_clk edge 6 after the first commit of a readout, chirp started in eleventh 9

The run takes 12 s in the team's simulator with two threads, and 38 s in
Verilator after a build of 67 s, which gives the same stalls. With pauses
of 17 cycles every pause is beyond the pattern, the readout stalls in the
back-to-back part too, and every stall is excused. With the first offset
at 10 the rule passes, and so it does when the packer's idle request is
held high, which keeps its clock branch running. A copy of the RTL whose
``wr_ready`` falls at 6 entries, the count that the review's failing case
takes, stalls at each of the 40 steps in the back-to-back part. A copy of
the top whose pauses are 17 cycles while it reckons 16, and whose target
moves by two steps, fails on ``tready left the tolerated pattern`` and on
steps without a pause.

Running
-------

The monitor top runs with the make include's bench targets, with the top,
sources and build folder given on the command line::

    make -f tools/sim.mk bench BENCH_TOP=pnc_entry_tb BENCH_DIR=build/entry \
      BENCH_SOURCES="tb/pnc_axis_monitor.sv tb/pnc_reg_monitor.sv tb/pnc_tb.sv tb/pnc_entry_monitor.sv tb/pnc_latency_monitor.sv tb/pnc_idle_monitor.sv tb/pnc_stall_monitor.sv tb/pnc_entry_tb.sv" \
      BENCH_RUNS="workload profiles separate modulation lane3 settings tready_ok tready_over registers resets out_resets shift scan_clock entry_write"

``bench-verilator`` takes the same variables. Without them the targets
run ``pnc_tb`` as before, and ``BENCH_RUNS`` can add ``entry_write``.
``BENCH_RUNS=tready_phase`` runs the listed miss, which is what ``make
eco-entry-misses`` does on the patched copy.

Results
-------

Seed 1, team's simulator and Verilator 5.046, on a machine with a load of
about 4 to 6 on 15 cores. Times include the team's simulator's compile.
Verilator's builds took 33 s for ``pnc_tb`` and 42 s for ``pnc_entry_tb``.
The times below were taken before the last angle and idle request monitors
were added. With them, ``make eco-entry-bench`` passes all 14 runs in 39 s
in the team's simulator at two threads a run, with a load of about 18.

.. list-table:: Release 1.3 RTL
   :header-rows: 1

   * - Run
     - ``pnc_tb``
     - ``pnc_entry_tb``
     - Team's simulator (s), ``pnc_tb`` / ``pnc_entry_tb``
     - Verilator (s), ``pnc_tb`` / ``pnc_entry_tb``
   * - ``workload``
     - Pass, ``samples_per_cycle`` 4.000
     - Pass
     - 2.2 / 2.9
     - 5.6 / 6.7
   * - ``profiles``
     - Pass
     - Pass
     - 1.1 / 1.3
     - 1.9 / 1.9
   * - ``separate``
     - Pass
     - Pass
     - 0.7 / 0.9
     - 1.7 / 1.7
   * - ``modulation``
     - Pass
     - Pass
     - 1.5 / 1.7
     - 4.0 / 3.7
   * - ``lane3``
     - Pass
     - Pass
     - 1.3 / 1.5
     - 3.0 / 3.4
   * - ``settings``
     - Pass
     - Pass
     - 1.4 / 1.5
     - 3.6 / 3.7
   * - ``tready_ok``
     - Pass
     - Pass
     - 2.2 / 2.1
     - 6.3 / 6.7
   * - ``tready_over``
     - Pass
     - Pass
     - 2.3 / 2.5
     - 7.4 / 7.7
   * - ``registers``
     - Pass
     - Pass
     - 2.2 / 2.7
     - 11.9 / 10.6
   * - ``resets``
     - Pass
     - Pass
     - 4.2 / 5.4
     - 28.2 / 25.3
   * - ``out_resets``
     - Pass
     - Pass
     - 2.7 / 3.7
     - 11.1 / 12.7
   * - ``shift``
     - Pass
     - Pass
     - 1.5 / 1.7
     - 5.0 / 6.8
   * - ``scan_clock``
     - Pass
     - Pass
     - 0.8 / 0.8
     - 2.1 / 2.6
   * - ``entry_write``
     - Pass
     - Pass
     - 3.9 / 5.3
     - 14.4 / 14.0

On the release 1.3 RTL every word of every run took 7 cycles, apart from
words that found the FIFO full and were stored with the commit. These are
24 words in ``tready_over``, 12 in ``resets`` (in its round with tready
held low) and 552 in ``entry_write``, all excused, and none in any other
run. The existing runs already reach some of the cases of the review.

.. list-table:: Cases reached, counted over the four lanes
   :header-rows: 1

   * - Run
     - Word 0 due with 7 / 8 entries
     - Core reset in cycle 1 / 2 / 3
     - Write side closed in cycle 1 / 2 / 3
     - Closing entries (absent, over words stored ahead)
   * - ``tready_ok``
     - 0 / 0
     - none
     - none
     - none
   * - ``tready_over``
     - 8 / 8
     - none
     - none
     - 12 (6, 4)
   * - ``resets``
     - 4 / 4
     - 8 / 4 / 8
     - none
     - none
   * - ``out_resets``
     - 0 / 0
     - 0 / 0 / 4
     - 12 / 4 / 4
     - none
   * - ``entry_write``
     - 696 / 184
     - 4 / 4 / 4
     - 4 / 4 / 4
     - 28 (7, 4)

The reset cases of ``resets`` and ``out_resets`` follow from beat times
under random tready, so they move with any change of timing, which is why
``entry_write`` times its resets on the lanes' words.

The stream was traced beat by beat (``+trace``) in every run through
``pnc_tb``, ``entry_write`` included. The logs of the two releases' RTL
are identical, times of every beat included, and the twelve existing runs
give the same logs with the release 1.2 testbench and with the patched one.

On the release 1.2 RTL every run through ``pnc_tb`` passes, because the
latency of a word is not visible at the ports. Through ``pnc_entry_tb``
every run fails in the team's simulator, and ``profiles`` and
``entry_write``, the two that were run there, fail in Verilator too, for
example::

    ERROR 13128.848 ns profiles: entry monitor lane 0: word 0 of entry 0 stored 10 core cycles after its ring read (limit 8)
    ERROR 13128.848 ns profiles: entry monitor lane 0: word 1 of entry 0 stored 9 core cycles after its ring read (limit 8)
    entry latency in core cycles (cycles:words): word 0 10:4096 word 1 9:4096 word 2 8:4096 word 3 7:4096
    BENCH FAIL profiles: 8192 errors (0 stream protocol, 0 register port protocol), first: entry monitor lane 0: word 0 of entry 0 stored 10 core cycles after its ring read (limit 8)

The other rules were seen to fail on copies of the release 1.3 RTL with
one fault each. Words stored ahead while the FIFO is full gave
``entry 1 changed with write pointer 1, write side open 1, full 1`` in
``tready_over``, and with the excuse window set to zero the same run gave
``4 words found their FIFO full with tready within the tolerated
pattern``. Words stored ahead while the write side is closed gave
``entry 5 changed with write pointer 5, write side open 0, full 0`` in
``out_resets``. ``entry_write`` with tready low 10 and high 50 cycles in
its last part misses the full FIFO and the closing entries, and fails on
them. The rule on an entry committed after its write side closed was not
seen to fail.

Limits
------

- The monitors run on the RTL only. Sign-off's bench (``pnc_tb``) does not
  reach inside the block, so sign-off, its netlist runs and its mutants do
  not see these rules.
- The last angle limit counts edges of the core branch. In ``scan_clock``
  and the capture steps of ``shift`` these are scan_clk edges and capture
  pulses, so the figure there is in the block's cycles and not in time.
- design.json lists twelve runs, the most that sign-off takes. Adding
  ``entry_write`` there needs another run to go or to be merged.
- The excuse window of a full word or a stall is 2 us after tready leaves
  the tolerated pattern or a reset begins. A run in which tready stays
  within the pattern must have no full word at all.
- The stall rule is judged in ``tready_phase`` only. Of the other runs,
  ``tready_over``, ``resets`` and ``entry_write`` stall (4, 1 and 188
  stalls), every stall excused, and the rest do not stall.
- ``tready_phase`` places no pause at out_clk edges 1 and 2 after a
  readout's first commit, because a pause is asked for two edges ahead. A
  pause that begins there ends sooner after the packet's first load than
  one at edges 6 to 8, so it leaves fewer entries in the FIFO. The
  back-to-back part gives each step two pauses of each kind, and the
  clocks drift by less than two steps over that part.
- With tready low 36 and high 28 cycles (or 100 and 60) in the overflow
  part, both releases' RTL fail the design's own assertion in the ring
  wrapper of lane 2 (``address 0 read and written in one cycle``) at
  611.5 us, where a readout begins in the cycle in which the lanes write
  word 0 of a chirp three ahead. That readout is abandoned before its
  first entry and the stream is right, so only the assertion fails. The
  run uses 80 and 50, which still reaches every case.
- Two mutants of the release 1.2 bench still survive sign-off's mutant
  check, which runs ``pnc_tb`` alone in Verilator without the design's
  assertions. A FIFO's read valid shown during a flush only holds the
  packer's idle request high for some out_clk cycles, which changes clock
  gating and no port. The packer idle request monitor catches it in
  ``resets``, ``out_resets`` and ``entry_write``, and in the team's
  simulator the packer's own assertion (``FIFO head outside a packet is
  not first of a chirp``) fires in the same runs, which then exit with 1.
  Sign-off sees neither. A readout selection flop without reset
  (``u_sequencer.rd_sel``) is read only where a readout start is armed,
  and the request that arms it loads the flop in the same edge, so its
  value after a reset is never used. No test of the ports or of the
  block's behaviour can observe it. Only a four-state run that checks the
  flop itself would see it unknown after a core reset.

Tests of release 1.4
--------------------

``eco/tb14.patch`` applies on top of ``eco/tb.patch`` and adds eight runs
to the bench (``chirp_close_room``, ``chirp_owed``, ``chirp_restart``,
``chirp_closing``, ``overflow_members``, ``ring_collision``,
``status_reset``, ``out_reset_lost``), a recorder that judges each run's own
packets (chirp number, txid, absent marks, tlast, bit 3, zero words of
absent lanes, member words against the case or as a rotation of their
input), and two checks in the entry top: no ring bank is read and written
at one address in one cycle, and no entry is committed to a full FIFO.
``tb/README.rst`` of the patched copy gives each run's input and checks.
The existing runs' logs are the same with the patch as without it.
``eco/tb14_readout.patch`` then hooks the stall monitor to the readout's
per-lane word indices, which replace its highest written word in release
1.4's RTL, and is applied to the repaired copy only.

The sign-off bench holds at most 12 runs, so the new runs stand in the
entry bench (``make eco14-entry-bench``) and in CI. ``make eco14-detect``
runs each of them under the entry top on release 1.3's RTL with the tests
applied and passes only if each fails; it did, and it failed when pointed
at the repaired copy. ``ring_collision`` fails on release 1.3 through the
ring's assertion under the bench top and through the entry top's own check
under the entry top.
