Keithro-PNC specification
=========================

Keithro-PNC removes the private LO phase noise of four cascaded 77 GHz
transceivers from their received samples. Each transceiver has one
designated channel that sees a strong near-range reflection. The block
measures the phase of that reflection over a chirp, splits the measured
phase noise into a part common to the four chips and a private part of each
chip, and rotates every sample of the same chirp by the negated correction
angle. Samples wait in a ring memory while the correction for their chirp is
computed.

The block is one flat level, ``pnc``, in sky130hd at 110 MHz. It holds 14
SRAM macros of type ``sky130_sram_2kbyte_1rw1r_32x512_8``. Ports and
registers are specified in the Keithro-PNC interface document.

Data flow
---------

Each transceiver (lane 0 to 3) sends one 32-bit word per core cycle during a
chirp. A chirp is 1,024 words: 256 sample indices of four channels, channel
0 first, so word ``w`` holds channel ``w mod 4`` of sample ``s = w / 4``. I
is in bits 31:16 and Q in bits 15:0, both two's complement. The word with
``smpN_start`` high is word 0. The output stream carries, for each chirp,
512 beats: beat ``2s`` holds sample ``s`` of lanes 0 and 1, beat ``2s+1``
sample ``s`` of lanes 2 and 3.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Work
   * - Ingest lane
     - ``pnc_ingest``
     - ``u_ingest0`` to ``u_ingest3``
     - Input registers, chirp word count, ring writes, designated-channel tap
   * - Chirp ring
     - ``pnc_ring``
     - ``u_ring0`` to ``u_ring3``
     - Three macros (``u_bank0`` to ``u_bank2``), 1,536 words. Port 0 writes,
       port 1 reads
   * - Reference extractor
     - ``pnc_extractor``
     - ``u_extractor0`` to ``u_extractor3``
     - NCO mix, FIR, CORDIC, unwrap, line-fit sums, estimate buffers
   * - Cross-chip estimator
     - ``pnc_estimator``
     - ``u_estimator``
     - Detrend, common and private components, smoothing, interpolation
   * - Angle store
     - ``pnc_angle_store``
     - ``u_angle_store``
     - Two macros (``u_store0``, ``u_store1``)
   * - Rotator lane
     - ``pnc_rotator``
     - ``u_rotator0`` to ``u_rotator3``
     - Ring read, complex rotation, FIFO write
   * - Sine table
     - ``pnc_sincos``
     - ``u_sincos`` in each extractor and rotator
     - Quarter-wave table
   * - Output FIFO
     - ``pnc_out_fifo``
     - ``u_out_fifo0`` to ``u_out_fifo3``
     - Asynchronous, 8 entries of one sample index of one lane
   * - Output packer
     - ``pnc_packer``
     - ``u_packer``
     - AXI4-Stream master on out_clk
   * - Register file
     - ``pnc_regs``
     - ``u_regs``
     - reg_clk registers, settings and status transfers
   * - Chirp sequencer
     - ``pnc_sequencer``
     - ``u_sequencer``
     - Chirp opening and closing, lane membership, ring bases, start of the
       estimator and rotators, overflow decision, branch enables
   * - Clock control
     - ``pnc_occ``
     - ``u_occ_core``, ``u_occ_out``
     - On-chip clock controllers with the branch gates and enable flops

Wrappers: ``pnc_sram`` (macro instance ``u_macro``), ``pnc_clock_gate``
(cell instance ``u_cell``, ``sky130_fd_sc_hd__sdlclkp_4``),
``pnc_clock_mux`` (cell instance ``u_cell``, ``sky130_fd_sc_hd__mux2_2``),
``pnc_sync`` (two-flop synchronizer), ``pnc_reset_sync`` (asynchronous
assertion, two-flop release, bypassed when ``test_mode`` is high) and
``pnc_reset_stage`` (one more release flop, bypassed the same way). The
reg_clk test mux is ``u_reg_clk_mux``, the reset synchronizers are
``u_core_rst_sync``, ``u_out_rst_sync``, ``u_reg_rst_sync`` and
``u_status_rst_sync`` (``core_rst_n`` on reg_clk), and the core release
stages are ``u_lane0_release`` to ``u_lane3_release``,
``u_ring0_release`` to ``u_ring3_release``, ``u_output0_release`` to
``u_output3_release``, ``u_estimator_release``, ``u_readout_release`` and
``u_control_release``.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounding toward minus infinity). ``sat_n(x)`` clamps ``x`` to the range of
an ``n``-bit signed number. An angle is a fraction of a turn in 16 bits
(65,536 units a turn), and wraps modulo 2^16.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
   * - Input and output I, Q
     - 16-bit signed
   * - NCO phase accumulator and tuning word
     - 32-bit unsigned, one step per channel sample (27.5 MS/s)
   * - Table phase
     - 10-bit unsigned ``p``, standing for the angle ``(p + 0.5) / 1024`` turn
   * - Table output
     - 15-bit signed, amplitude 16,383
   * - Mixed sample ``y``
     - 17-bit signed
   * - FIR coefficient
     - 16-bit signed, sum exactly 32,768
   * - FIR output ``v``
     - 18-bit signed
   * - CORDIC phase, stored angle
     - 16-bit, fraction of a turn
   * - Unwrapped phase ``u``
     - 24-bit signed, units of 2^-16 turn
   * - Residual ``r``
     - 18-bit signed, units of 2^-16 turn
   * - Components, smoothed values, ``a`` and ``A`` before the wrap
     - 22-bit signed, units of 2^-16 turn, never saturated

Sine table
~~~~~~~~~~

The quarter-wave table holds ``T[i] = round(16383 * sin(2*pi*(i + 0.5) /
1024))`` for ``i = 0 .. 255``. With ``q = p[9:8]`` and ``i = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``sin(p)``
     - ``cos(p)``
   * - 0
     - ``T[i]``
     - ``T[255 - i]``
   * - 1
     - ``T[255 - i]``
     - ``-T[i]``
   * - 2
     - ``-T[i]``
     - ``-T[255 - i]``
   * - 3
     - ``-T[255 - i]``
     - ``T[i]``

The half-step offset makes every quadrant a mirror of the first, so the
table needs no 257th entry. The table's phase is truncated to 10 bits, which
puts NCO and rotator spurs near -60 dBc (about 6 dB per phase bit kept, as
in the DDS lesson's section on phase truncation). A 14-bit amplitude keeps
the amplitude error below those spurs.

Reference extractor
-------------------

Each lane's extractor takes the samples of its designated channel ``d``
(``DESIG`` register), ``x[m]`` for ``m = 0 .. 255``, one every fourth word.

NCO mix
~~~~~~~

The accumulator is cleared at each chirp's word 0, and the sample ``m`` uses
``acc[m] = m * TW mod 2^32``, with ``TW`` the lane's tuning word. With ``p =
acc[m][31:22]``, ``C = cos(p)`` and ``S = sin(p)``::

    yI[m] = (xI*C + xQ*S + 2^13) >>> 14
    yQ[m] = (xQ*C - xI*S + 2^13) >>> 14

This is ``x * exp(-j*2*pi*(p + 0.5)/1024)``. Both results fit 17 bits.

Reference filter
~~~~~~~~~~~~~~~~

The filter has ``N = REF_TAPS`` taps (even, 16 to 56). Its coefficients are
a Hamming-windowed sinc with a cutoff of 0.1 of the channel sample rate,
normalized to a sum of 1, scaled by 2^15, rounded, mirrored and corrected
on the middle pair so that they sum to exactly 32,768.
``model/fir_coeffs.py`` makes them and writes ``rtl/pnc_fir_coeffs.vh``.
Samples outside ``0 .. 255`` of the same chirp count as zero, so each chirp
is filtered alone. The estimate ``j = 0 .. 63`` is::

    z[j] = sum over k = 0 .. N-1 of h[k] * y[4j + 1 + N/2 - k]
    v[j] = sat_18((z[j] + 2^14) >>> 15)            (I and Q alike)

Its centre lies at sample position ``4j + 1.5``, half a sample off the
grid. At 48 taps the last estimate needs ``y`` up to ``m = 277``, so after
the chirp's last word the extractor runs 22 more sample periods (88 cycles)
on zeros, driven by its own counter, not by the input.

CORDIC
~~~~~~

Vectoring in 15 iterations gives the phase ``phi[j]`` of ``v[j]``. The
inputs are sign-extended to 21 bits. If ``vI < 0`` then ``x = -vI``, ``y =
-vQ``, ``z = 32768``, else ``x = vI``, ``y = vQ``, ``z = 0``. Then for
``i = 0 .. 14``::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + a[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - a[i]

with ``a[i] = round(65536 * atan(2^-i) / (2*pi))`` = 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1. ``phi[j] = z mod 2^16``.

Unwrap and line fit
~~~~~~~~~~~~~~~~~~~

``u[0]`` is ``phi[0]`` read as a signed 16-bit number, and ``u[j] = u[j-1]
+ d``, where ``d`` is ``(phi[j] - phi[j-1]) mod 2^16`` read as signed. The
line fit uses ``t[j] = 2j - 63``::

    S1 = sum of u[j]                 S2 = sum of t[j] * u[j]
    slope = (S2 * 786624 + 2^19) >>> 20        (2^-16 units per step of t)
    fit[j] = ((S1 << 10) + slope * t[j] + 2^15) >>> 16
    r[j] = sat_18(u[j] - fit[j])

786,624 is ``round(2^36 / 87360)``, where 87,360 is the sum of ``t[j]^2``.
The extractor keeps ``u[j]``, ``S1`` and ``S2``, and the estimator forms
``slope`` and ``r[j]``. Detrending removes the reflection's own phase and
the residual beat frequency that the tuning word leaves.

Estimate buffers
~~~~~~~~~~~~~~~~

Each extractor holds two banks of 64 values of ``u``, selected by chirp
parity, so the estimator reads chirp ``n`` while chirp ``n+1``'s first
estimates are written.

A lane can start chirp ``n+2`` while its extractor still delivers chirp
``n``'s last estimates. Chirp ``n`` is then dropped (see Overflow), and its
remaining estimates still fill the bank of its parity ahead of chirp
``n+2``'s first estimate. The estimator waits for chirp ``n+2``'s own 64th
estimate.

Cross-chip estimator
--------------------

The estimator starts when the chirp is closed and every member lane's
extractor has its 64th estimate. With ``P`` the set of member lanes and
``c = |P|`` (1 to 4), for each ``j``::

    sum[j] = sum over k in P of r[k][j]
    common[j] = (sum[j] * M[c] + 2^15) >>> 16      M = 65536, 32768, 21845, 16384
    private[k][j] = r[k][j] - common[j]             (k in P)

Both components are smoothed across ``j`` by a symmetric three-point filter
whose weight ``w`` (0 to 4) is set by the ``SMOOTH`` register, ``wc`` for the
common and ``wp`` for the private part, with the end values repeated
(``x[-1] = x[0]``, ``x[64] = x[63]``)::

    sm[j] = x[j] + ((x[j-1] - 2*x[j] + x[j+1]) * w + 8) >>> 4

The angle of lane ``k`` at estimate ``j`` is ``a[k][j] = smc[j] +
smp[k][j]``, or 0 for a lane outside ``P``.

Interpolation
~~~~~~~~~~~~~

Estimate ``j`` lies at sample position ``4j + 1.5``. For sample ``s``::

    s < 2:      A[s] = a[0]
    s >= 254:   A[s] = a[63]
    otherwise:  j = (s - 2) >> 2,  w = 2 * ((s - 2) & 3) + 1
                A[s] = a[j] + (((a[j+1] - a[j]) * w + 4) >>> 3)

so the weights of ``a[j+1]`` are 1/8, 3/8, 5/8 and 7/8. The stored angle is
``A[s] mod 2^16``.

Angle store
~~~~~~~~~~~

Store 0 holds lanes 0 (bits 15:0) and 1 (bits 31:16), store 1 lanes 2 and 3.
The address is ``{parity, s}``, with parity the chirp number's bit 0. The
estimator writes sample indices in order ``s = 0 .. 255``, one per cycle
into both stores. It keeps a write count per parity, which the rotators'
interlock reads.

Rotator
-------

Each rotator reads its ring at the chirp's base plus ``w`` for ``w = 0 ..
1023``, one word per cycle, and uses the angle ``A`` of sample ``s = w / 4``
of its lane. With ``p = ((2^16 - A + 32) mod 2^16) >> 6``, ``C = cos(p)``,
``S = sin(p)``::

    outI = sat_16((xI*C - xQ*S + 2^13) >>> 14)
    outQ = sat_16((xI*S + xQ*C + 2^13) >>> 14)

which rotates the sample by the negated angle, to the nearest 1/1024 turn,
with a constant offset of half a table step common to every lane. Four
consecutive words (one sample index) make one FIFO entry. A lane outside
the chirp's members reads nothing and writes zero words, marked absent.

The last multiply stage is the rotator's output word register, four words
wide, which gathers the entry: word ``c`` of a sample index is loaded into
bits ``32c+31:32c``. Each word is stored in its FIFO entry in the cycle
after the register takes it, and the entry is committed with word 3, as
the Output section describes.

From the ring read address to the FIFO write takes 7 core cycles for every
word of an entry, within the limit of 8: address register, read data
captured on the next rising edge (the macro gives data after the falling
edge), bank select, three multiply stages of which the last also rounds and
saturates, FIFO write. Release 1.2 stored the whole entry with word 3, so
word 0 waited in the output register and reached the FIFO after 10 cycles,
word 1 after 9 and word 2 after 8. A word stored ahead becomes readable only
when its entry is committed with word 3, which is still 10, 9, 8 and 7
cycles after the ring reads of words 0 to 3. The requirements' limit is read
as the store into the FIFO's storage. The one exception is a FIFO that is
full in a word's store cycle (see Entry write), which happens only after
the rotators have stalled for room.

The interlock holds the read of sample ``s`` until the estimator's write
count for the chirp's parity exceeds ``s``, and the rotators start no
earlier than one cycle after that. The angle store wrapper asserts that port
1 never reads the address that port 0 writes in the same cycle.

Chirp control
-------------

Opening and membership
~~~~~~~~~~~~~~~~~~~~~~

A start word (``smpN_valid`` and ``smpN_start`` high) on a lane is taken
as follows, in lane order when several arrive in one cycle:

1. It joins the newest chirp if it arrives at most ``ALIGN.WINDOW`` cycles
   after that chirp's opening, the lane has not joined it before, and the
   chirp's latched lane mask enables the lane.
2. Otherwise, if the newest chirp is still open, the lane has not joined
   it before, and the start arrives less than ``1024 - ALIGN.WINDOW``
   cycles after that chirp's opening, the start is late. The lane's words
   are ignored until its next start, and the lane counts as absent for
   that chirp (``STATUS.ABSENT``).
3. Otherwise, with ``CTRL.ENABLE`` set and the lane enabled by the current
   settings, it opens a new chirp. A lane that has completed the newest
   chirp opens the next one this way (back-to-back chirps), and so does a
   member that starts again before its 1,024th word, within the alignment
   window or after it.

Every enabled lane whose start word arrives in the cycle of an opening joins
that chirp, even one that rule 1 would place in the older chirp or rule 2
would make late. A start word in that cycle from a lane that the current
settings do not enable is late. The chirp takes the ``txid`` of the lowest
lane that opens it by rule 3.

Because of the limit in rule 2, a lane that missed the newest chirp and
leads the other lanes by at most ``ALIGN.WINDOW`` cycles opens the next
chirp while they still complete the newest one, and they join that chirp
by rule 1. A lane misses a chirp when its start is late or ignored, for
example after a mask or ``CTRL.ENABLE`` change between the lanes' start
words. Lanes whose starts lie within the window of each other therefore
share a chirp again from their next starts on.

At the opening, the sequencer latches one complete set of settings (mask,
alignment window, designated channels, tuning words, smoothing weights) and
passes that copy with the chirp to the ingest lanes, extractors, estimator
and rotators. It also takes the chirp's ``txid`` from the opening lane and
its chirp number from a counter that advances at every opening, including
chirps that are later lost.

Words and closing
~~~~~~~~~~~~~~~~~

A lane is a member of a chirp from its join until it is dropped, and a
lane that completes the chirp stays a member. A member lane counts its
valid words. Gaps in ``valid`` are allowed. Word ``w`` goes to ring address
``(base + w) mod 1536``. ``base`` is 0 for the first chirp after a core
reset and advances by 1,024 modulo 1,536 at every opening, independent of
the 8-bit chirp number. A member completes at its 1,024th word. It is
dropped from the chirp when its next start arrives early, or in the first
cycle without a valid word in which its 1,024th word can no longer come
within 1,200 cycles of its own start word and within 1,279 cycles of the
start word that opened the chirp. A member that joins ``W`` cycles after
the opening can therefore leave ``min(176, 255 - W)`` cycles without a word
among its 1,024 words, and the next such cycle drops it. A member that joins
up to 255 cycles late and sends its words without a gap completes, and the
chirp's last word comes at most 255 cycles after the last word of a lane
that opened it without a gap, whatever ``ALIGN.WINDOW`` is. A dropped
member counts as absent, and its later words are not taken into the chirp.
The chirp closes in the cycle in which the last of its members completes or
is dropped. The newest chirp does not close before its alignment window has
run out, however, so rule 1 can still add a lane after every earlier member
has completed or been dropped. A start word in the closing cycle finds the
chirp still open, and one in the next cycle finds it closed. A chirp that
loses every member gives no packet, its chirp number is missing from the
stream, and ``STATUS`` shows every lane absent.

Readout
~~~~~~~

After the closing and the last estimates, the estimator runs (about 256
cycles), and the rotators read the chirp while the next one is written.
Chirps are estimated and read out in the order in which they opened, so a
chirp that closes before an older one waits until that one is estimated or
dropped. All four rotators step together, with one stall decision: they
stall while the angle is not yet written or any output FIFO's ``wr_ready``
is low, which it is while fewer than two of its entries are free.

Latency budget
~~~~~~~~~~~~~~

With back-to-back chirps, chirp ``n+1``'s word ``w`` overwrites chirp
``n``'s word ``w - 512``, so word ``r`` of chirp ``n`` must be read before
the next chirp reaches word ``r + 512``. Reading starts 137 cycles after
the chirp's last word at 48 taps, which leaves 375 cycles of margin. The
margin belongs to a run of back-to-back chirps, not to one chirp, because
the rotators read at exactly the input rate and can never catch up within
the run. Each idle cycle between chirps restores one cycle. A chirp's last
word is the last word that any of its members delivers, including a member
that is dropped later, since one estimation writes the angles of every lane.

.. list-table:: Readout start after the chirp's last word, 48 taps
   :header-rows: 1

   * - Step
     - Cycles
   * - FIR flush, 22 sample periods and pipeline
     - 94
   * - Last CORDIC estimate and unwrap
     - 20
   * - Slope of the line fit
     - 10
   * - Estimator pipeline to the first angle write
     - 10
   * - First angle written
     - 134
   * - Rotator start (angle fetch and one cycle)
     - 137
   * - All 256 angles written
     - 390

Every word of a sample then reaches its output FIFO 7 core cycles after its
ring read (see Rotator and Entry write), where the limit is 8.

Overflow
~~~~~~~~

A lane's ring is written only by the chirps of which the lane is a member.
The readout of chirp ``n`` is abandoned, with ``r`` the next word to be
read, when a member lane of chirp ``n`` has since joined a later chirp and,
with ``m`` the last chirp that the lane has joined and ``w`` the highest
word that it has written in ``m``:

* ``m`` is ``n+1`` and ``w >= r + 504``, because its word ``w`` overwrites
  word ``w - 512`` of chirp ``n``;
* ``m`` is ``n+2`` and ``w + 520 >= r``, because its word ``w`` overwrites
  word ``w + 512`` of chirp ``n``;
* ``m`` is ``n+3`` or later.

The readout is also abandoned when the estimation of a later chirp of the
same parity starts, because that chirp's angles overwrite those of chirp
``n``. The margin of 8 words covers the read pipeline, and the decision
stops reads from the next cycle. No ring address may be read in the cycle
in which it is written, because the macro's read data is then undefined,
and the ring wrapper asserts this. The decision is therefore taken one
cycle ahead of the ring writes, from the lanes' word counts, and a readout
is abandoned before its first read if a member lane whose chirp ``m`` is
``n+1`` would write its word 512 over word 0 in the cycle of that read.

The decision is common to all four rotators. Each rotator then writes one
closing entry of zero words marked last and overflow, so all four FIFOs end
the chirp at the same sample index. The closing entry is issued only while
``wr_ready`` is high and no entry has been issued in the three cycles
before, so that every FIFO has room for it behind the entries still in the
rotator pipeline. An entry is issued in the cycle in which the rotators
step to its word 3. The words not delivered are counted (``LOST_WORDS``),
``1024 - 4s`` for each member lane, where ``s`` is the sample index of the
closing entry. Readout resumes at the next chirp whose angles are ready.

The readout holds one chirp waiting behind the one it reads, which the
sequencer hands over when that chirp's estimation starts. A waiting chirp
``n`` is dropped when its readout starts if a member lane's chirp ``m`` is
``n+3`` or later, or ``n+2`` with ``w >= 503``, or if the estimation of a
later chirp of its parity has started. With ``m`` = ``n+2`` and ``w`` below
503 its readout starts, and the rule ``w + 520 >= r`` abandons it at sample
index 0, so the chirp gives a single beat pair instead of no packet, with
the same counts as a drop. A waiting chirp is also dropped when the
sequencer hands over the next chirp before the waiting chirp's readout has
started. A chirp that the sequencer still holds when the chirp two after it
opens is dropped too. An open chirp counts as held, and its members are the
lanes that are members at that opening, completed or still sending. A
dropped chirp gives no packet, counts as one overflow and 1,024 lost words
for each member lane, and its chirp number is missing from the stream.

The readout passes every loss to the status counters through a register
stage (the ``event_`` registers) that holds the terms of the lost-word sum,
so ``OVERFLOWS``, ``DROPPED`` and ``LOST_WORDS`` of one event change in the
same cycle.

Output
------

FIFO depth and tready
~~~~~~~~~~~~~~~~~~~~~

Each output FIFO holds 8 entries. An entry is one sample index of one lane:
four words (channel ``c`` in bits ``32c+31:32c``), first and last marks, the
absent mark, the overflow mark, the chirp number (8 bits) and the chirp's
``txid`` (2 bits), 142 bits in all. A lane fills one entry every 4 core
cycles (36.4 ns), and the packer drains one entry of every lane in two
out_clk cycles when tready is high.

Entry write
~~~~~~~~~~~

The rotator's output register gathers an entry's four words, and with
each of words 0 to 2 it raises one bit of ``wr_word`` in the next cycle.
The FIFO then stores that word alone into the entry under its write
pointer, provided that its write side is open and not full. The entry is
committed on ``wr_en`` with word 3 as before: the whole entry (four words
and the marks) is stored once more from the output register and the write
pointer advances, so nothing changes at the read side or at the ports. A
word stored ahead is invisible to the reader until that commit.

.. list-table:: Stores into the entry under the write pointer
   :header-rows: 1

   * - Cycle
     - Condition
     - Stored
   * - after word 0, 1 or 2 enters the output register
     - write side open and not full
     - that word
   * - after word 3 enters the output register (``wr_en``)
     - write side open and not full (the commit)
     - four words and the marks, write pointer advances
   * - closing entry (``wr_en`` with the overflow mark)
     - as the commit
     - four zero words and the marks

The entry under the write pointer holds no unread data while the write side
counts fewer than 8 entries, and its count of read entries is never ahead of
the reader, so a word stored ahead never overwrites an entry that the
reader can still take. A word that finds the FIFO full is not stored ahead.
The output register still holds it at the commit, because the next
sample's word ``c`` enters the register only after word 3, so the commit
stores it then. The FIFO can be full in a word's store cycle only after the
rotators have stalled for room, and the bench counts such words (the
``tready_over`` run has them). A three-entry margin on ``wr_ready`` would
rule them out, but it made the rotators stall in the bench's ``tready_ok``
run and lost words there, so the margin stays at two entries. Even two
entries stall within the tolerance at a readout start after an idle stream
(below).

While the write side is not open (a core reset, or an out reset or flush
once the write side has seen it, 2 to 3 core cycles later), no word is
stored ahead, and the readout drops the entry's marks in flight
(``tag_valid`` clears while the FIFOs are not accepting), so the entry is
never committed. Stores and a commit in the cycles before the write side
sees an out reset go to entries that the read side flushes. A word stored ahead of an entry that is never committed
stays in storage that the reader cannot reach, and the next commit at that
pointer overwrites every word and the marks. An absent lane writes
zero words in the same cycles as a member lane.

Each entry has four leaf gates, one for each word. Words 0 to 2 open theirs
on the word's store or the commit. The marks are stored only at the commit,
with word 3, so they share word 3's gate.

Release 1.3 is an ECO on layout R12i, whose scan stage had already cut
each entry's 142 flops in bit order into 18 gates of seven or eight, and
whose tree stage had cut some of those again by place (``_b`` copies).
Three groups cross from one word to the next (bits 31 to 38, 63 to 70 and
94 to 101). The ECO gives the later word's flops of each crossing gate a
new gate beside them, on the same ``CLK`` and ``SCE`` nets, named as the
RTL's gate of that word (``u_gate_word1``, ``u_gate_word2``,
``u_gate_word3``), and every other gate keeps its flops and takes the enable
of its word. The enable logic and the three ``wr_word`` flops of each
rotator are copied from a synthesis of the new RTL into the routed
database, each new flop on the scan chain of the flop whose clock net it
joins. A new layout of this RTL would split each word on its own (18 gates
an entry, as now), where the ECO has 21.

The block tolerates tready low for up to 16 consecutive out_clk cycles, with
at least 32 cycles high between such pauses, without losing a word. Within
a running readout such a pattern causes no stall at any phase of out_clk
against core_clk. At a readout start after an idle stream it can. The
packer's first read after its clock restarts comes one out_clk cycle late,
so a pause that begins 6 to 8 out_clk edges after the readout's first
commit finds one more entry in the FIFO, the write side counts 7, and
``wr_ready`` falls for one or two core cycles. The idle gap before such a
stall has restored more of the latency margin than the stall spends. This
is a known deviation from the rule that a tolerated pause causes no stall,
and the entry monitor's run ``tready_phase`` fails on it. Longer pauses
stall the rotators and spend the latency margin, and a pattern whose
average drains fewer than 55 M beats/s overflows.

Packer
~~~~~~

The packer starts a packet only when all four FIFO heads are first-of-chirp
entries. It then sends beat ``2s`` from FIFOs 0 and 1 and beat ``2s+1``
from FIFOs 2 and 3. It takes the entry of every FIFO when it loads beat
``2s``, and holds lanes 2 and 3 in a register for the odd beat, so the
FIFOs drain one beat earlier. tlast is set on the odd beat of the entry pair marked last.
tvalid never falls without a handshake, except under ``out_rst_n``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period
     - Setup uncertainty
     - Drives
   * - core_clk
     - west
     - 9.091 ns
     - 0.27 ns
     - all units but those below, through ``u_occ_core``
   * - out_clk
     - east
     - 10.0 ns
     - 0.30 ns
     - FIFO read sides and packer, through ``u_occ_out``
   * - reg_clk
     - south
     - 40 ns
     - 1.0 ns
     - register file, through ``u_reg_clk_mux``
   * - scan_clk
     - south
     - 40 ns
     - 1.0 ns
     - every flop in shift, register file in capture

Hold uncertainty is 50 ps. The three functional clocks are asynchronous to
each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the flops
   * - func
     - 0
     - 0
     - core_clk, out_clk, reg_clk
   * - shift
     - 1
     - 1
     - scan_clk everywhere
   * - capture
     - 1
     - 0
     - one launch and one capture pulse of core_clk and of out_clk, reg_clk
       flops on scan_clk

Clock controllers
~~~~~~~~~~~~~~~~~

Each OCC contains a controller clocked by its functional clock straight
from the port (``fclk``), a clock mux that selects ``fclk`` or ``scan_clk``,
and one branch gate for each branch after the mux. ``u_occ_core`` has seven
branches: one for each lane's ingest and extractor, the estimator, the
rotators with the FIFO write sides, and an always-enabled branch for the
sequencer, the input registers, the reset synchronizer and the enable flops.
``u_occ_out`` has two: the FIFO read sides with the packer data path, and an
always-enabled branch.

Each gate's ``GATE`` input comes from an enable flop on the always-enabled
branch, which holds the branch's idle enable in func mode and is held at 0
in test modes. The always-enabled gate's ``GATE`` is ``test_mode`` inverted.
The gate's ``SCE`` input comes from the controller: its shift enable during
shift, and its pulse enable during capture. The enable flops are ordinary
sinks of the balanced tree, with no logic after them, because they launch at
the full insertion delay into gates near the root. The controller's own
flops run on ``fclk`` and are kept out of the scan chains, and so are the
enable flops, because a shifted 1 there would open a gate while the mux
changes.

A branch's idle enable is high while its logic has work. A lane's branch
runs from the lane's start word while the lane is a member or owes its
extractor a chirp, while the extractor is busy, and while a ring write is in
flight. The enable passes two flops, so a branch takes two edges after its
last activity. The ingest issues a ring write from the always-enabled
branch, and the macro takes it three lane edges later, after the ingest's
lane stage and the wrapper's select register, so the cycle in which the
write is issued counts as activity. The branch then stops with every ring
select high. The estimator's busy flag holds until the edge at which the
angle store takes its last write, so its branch needs no such term.

The controller keeps the mux and ``SCE`` apart, so the mux changes only
while every gate is closed:

1. Shift to capture: ``scan_en`` falls while ``scan_clk`` is low. The
   shift enable (``SCE``) falls with it, which closes the gates. Two
   ``fclk`` edges later the synchronized ``scan_en`` moves the mux to
   ``fclk``. The pulse enable then passes the launch edge at the fourth
   ``fclk`` edge and the capture edge at the fifth, so capture ends within
   eight periods (73 ns on core_clk, 80 ns on out_clk).
2. Capture to shift: ``scan_en`` rises. The synchronized value moves the
   mux back to ``scan_clk`` with the gates closed, and only two ``fclk``
   cycles after that does ``SCE`` rise. ``SCE`` is therefore driven by the
   controller, not by ``scan_en`` directly.

The tester must wait 200 ns after each ``scan_en`` edge before the next
``scan_clk`` edge, and hold ``scan_clk`` low meanwhile. ``scan_en`` stays
low for at least 200 ns, so capture (at most 80 ns) ends before it rises. With ``test_mode``
low the mux selects ``fclk`` and ``SCE`` is low.

Leaf clock gates
~~~~~~~~~~~~~~~~

Most of the block's flops are storage written a word at a time, and below
the branch gates they would otherwise take every clock edge of a frame and
recirculate. Each such word is a ``pnc_gated_register``, whose flops stand
behind a leaf clock gate (``sky130_fd_sc_hd__sdlclkp_2`` behind the wrapper
``pnc_leaf_gate``, which the layout sizes up to ``sdlclkp_4``) on the
word's write enable. The RTL has one gate a word, and the layout splits it
by place into gates of at most eight flops. A word's flops spread over the
bit columns of the logic that reads it, so a gate of 24 flops drove about
0.12 pF and took 0.9 ns at ss in the first trial layout, where a tree stage
takes about 0.25 ns, and eight flops keep the gate near a stage. The split
is made where the flops stand: eight flops chosen by bit in the RTL
(layout R12e) still spread up to 333 um and gave 223 ps of clock-pin slew
at tt against 150. It also keeps the simulator's work in proportion to the
words, since every gated clock is a clock of its own there. With eight flops
a gate in the RTL (2,504 gates), the sign-off bench took 76 s, against 39 s
without leaf gates and the 40 s that the sign-off command lets its runs
take together, and its
mutant runs 36 minutes. With one gate a word (624 gates) the bench takes
29 s and coverage 33 s.
The groups that are gated, and the saving that justifies each, are given
under Power.

.. list-table::
   :header-rows: 1

   * - Gate input
     - func
     - shift
     - capture
   * - ``CLK``
     - the branch's tree
     - the branch's tree (``scan_clk``)
     - the branch's tree (launch and capture pulses)
   * - ``GATE``
     - the word's write enable
     - the word's write enable
     - the word's write enable
   * - ``SCE``
     - 0
     - 1
     - 0

``SCE`` is tied low in the RTL, and the scan insertion joins it to
``scan_en`` together with the flops' own scan enables, so in shift every
gate is open and every gated flop shifts with its chain. In capture the
write enable decides, exactly as in the RTL, and the RTL on ``scan_clk``
with ``scan_en`` high keeps its function, as the flops without scan muxes
do. A change of
``GATE`` or ``SCE`` reaches the gate's output only through its latch, which
is transparent only while the clock is low, so neither makes a short pulse.
``SCE`` falls and rises with ``scan_en`` while ``scan_clk`` is
held low and the branch gates are closed, and ``scan_en`` stays low for the
whole capture (see the tester's waits above), so every gated word captures
on its own write enable.

The write enable is decoded from flops of the same branch and goes to the
``GATE`` pin without a register of its own. The gate's latch holds it while
the clock is high. At ss the enable launches at the full insertion delay of
the branch (about 3.9 ns), and the gate's ``CLK`` pin arrives one gate
delay earlier (about 0.5 ns), because the gate takes the place of the leaf
tree. The window for the decode and its wires to the next rising edge at
the gate is therefore the period less that delay, the setup uncertainty,
the clock to output delay and the gate's setup, about 9.091 - 0.5 - 0.27 -
0.5 - 0.3 = 7.5 ns. That is long enough for a 7-bit decode spread over one
lane's bank, and for the FIFO's full compare, so no enable is registered
near its gate. The hold check at the gate rests on the enable's clock to
output and decode delay, since its source flops may clock up to the 0.6 ns
skew limit before the gated word, and the ingest's enables (``in_valid``,
``mid_valid``) have no decode at all. The layout times every leaf gate with the clock-gating
checks of the Liberty in func and capture and repairs hold there at ff
(``make gate-timing`` gives the worst of each).

The layout splits the gates in two steps. After scan insertion has joined
each gate's ``SCE`` to ``scan_en``, and before placement, a word's flops are
cut in bit order into as many groups of equal count as eight flops a gate
need. The first group keeps the RTL's gate and each other group gets a copy
of it (``u_gate_1``, ``u_gate_2`` and so on) on the same ``CLK``, ``GATE``
and ``SCE`` nets, so the placer draws each group together as it did with
eight-flop gates in the RTL. Before the tree is built, a gate whose flops
span 100 um or more (half perimeter) is cut in two at the median along the
longer side of their box, with a copy named ``_b``, until no gate's flops
span that much. At 100 um the worst gate of R12e gave about 140 ps of
slew at tt, against the 150 ps limit of the requirements for clock pins.
The sign-off equivalence checks take the copies as they stand. The
project's own equivalence check of the routed netlist takes it with every
copy folded back onto its gate (``checks/fold_leaf_gates.py``), after the
copy's ``CLK``, ``GATE`` and ``SCE`` pins are seen to reach the same
sources as the gate's, through buffers, inverters and delay cells with the
same inversion. Given the copies themselves, the checker found no relation
for their latches within its budget. Both checks hold ``scan_en`` low, so
the copies' ``SCE`` nets are covered by the scan shift simulation of the
routed netlist, which shifts through every chain and every gated flop.

The tree builder splits each branch's taps into four parts a node, by
halving them at the median along the longer side of their box and halving
each half again. A single median point for both axes had cut the rotator
branch, whose taps crowd the east edge, into strips from the die centre to
that edge, and one of them took a node beside the branch gate that cost a
stage. A node that a macro's halo would push back beside its parent moves
to a halo edge at least 300 um from it instead. After the tap balance and
legalization, a tap that ends later than the tree's latest tap as built
gives back its last delay cell.

A tap whose net drives more than 24 cells after the leaf trees are built
gets a twin inverter on the same input, which takes the half of those loads
at the far end of their longer span. A tap with 56 leaf gates on its net
reached its flops 0.74 ns after its own output, against 0.47 ns for a tap
with 16, and set the insertion at 4.199 ns (run R14p).

Each leaf gate is placed at the centroid of its flops and stands in for
the leaf tree below a tap. At each tap point of the core_clk distribution,
the leaf gates get a tap inverter of their own, beside the one that drives
the tree builder's leaf tree for the ungated flops, and both inverters take
the same net. The tap balance then delays either one apart, so a gated word
arrives with its ungated neighbours. A gate counts as three times its flops
when a branch's sinks are split into taps, which keeps each gate tap's net
short. Nothing is inserted below a leaf gate. The leaf gates and the nets
below them are part of their branch's tree below the branch gate, in the
clock reports and in the idle power report alike.

A gated flop has no recirculation, so the scan flop without enable
(``sdfxtp``) takes the place of the one with enable (``sedfxtp``). Between
frames the branch gates stop the whole branch, leaf gates included.

Resets
------

``core_rst_n``, ``out_rst_n`` and ``reg_rst_n`` are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain. ``core_rst_n`` also passes a synchronizer on reg_clk, which resets
the register side's status copy and its handshake. In test modes the
synchronizers are bypassed.

The core reset reaches about 30,000 flops across the die, so its release is
registered once more beside each group of units, by a flop on the free
branch of core_clk: each lane's ingest and extractor, each ring, each
rotator with its FIFO's write side, the estimator, the readout, and the
sequencer with the register file's core side. All 15 stage flops take the
synchronizer's output in the same cycle, so every group leaves reset three
core_clk edges after ``core_rst_n`` rises, one edge later than a two-flop
synchronizer alone. The stage flops sit on the free branch because a gated
branch may be stopped when the reset ends, and a stage behind it would hold
its group in reset until the branch's first edge. Assertion stays
asynchronous through every stage, and in test modes the stages are bypassed
with the synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - core_rst_n
     - 16 core_clk cycles
     - ingest, extractors, estimator, rotators, FIFO write sides,
       sequencer, settings copy in the core domain, status counters and
       their copy in the register domain
   * - out_rst_n
     - 16 out_clk cycles
     - FIFO read sides except their delivered counts, packer
   * - reg_rst_n
     - 4 reg_clk cycles
     - register file except the status copy (settings return to their
       reset values)

A core reset alone: the out side finishes the beat in flight, closes an
open packet with zero beats up to an odd beat that carries tlast and the
overflow flag, and then flushes its FIFOs. The core side keeps its FIFO
writes blocked and drops chirps until the out side acknowledges the flush
through a synchronized handshake, and then resumes at a chirp's word 0. A
chirp that opens at least 16 core_clk cycles after ``core_rst_n`` rises is
read out as usual, provided that tready keeps to the pauses that the block
tolerates. An earlier start word may be ignored, or open a chirp that is
dropped and counted in ``DROPPED`` and ``LOST_WORDS``.

An out reset alone: tvalid falls at once, and the FIFO write sides stop
accepting once they have seen the reset (see Entry write). The readout
abandons the chirp that it reads, if any, and counts it in ``DROPPED``. When
``out_rst_n`` rises, the out side runs the same flush handshake as after a
core reset, and the write sides accept again when it ends, within 16
core_clk cycles. Every chirp whose readout has not started and that opened
before the write sides accept again is dropped and counted in the same way
when its readout would start, so readout resumes at the next chirp that
opens at least 16 core_clk cycles after ``out_rst_n`` rises. ``LOST_WORDS``
counts every word of the member lanes that the port did not take. For each
member lane these are the words that the readout had not issued and four
words for each member entry that it had issued and the port had not taken,
in the rotator pipeline, the output FIFOs or the packer, whatever its chirp.

The readout counts the member entries that it issues for each lane in 4
bits (``issued0`` to ``issued3``). Each output FIFO counts its lane's member
entries taken at the port in a 4-bit Gray count on out_clk
(``rd_delivered_gray``), lanes 0 and 1 with the even beat and lanes 2 and 3
with the odd one, leaving out absent lanes and closing entries. The flush
clears this count while ``rd_ack`` is high, and ``out_rst_n`` does not clear
it. The readout reads it through a two-flop synchronizer
(``u_wr_delivered_sync``) in the second cycle in which the write sides do
not accept, when every beat taken before ``out_rst_n`` fell has passed the
synchronizer, adds four words for each entry of the difference, and clears
its own counts until the write sides accept again. At most 11 entries of a
lane are issued and not taken (two in the rotator pipeline, eight in the
FIFO and one in the packer), so 4 bits hold the difference.

A register reset alone returns the settings to their reset values, which
apply to every chirp that opens more than 400 ns after ``reg_rst_n`` rises.
A chirp that opens earlier uses the complete set from before the reset or
the reset values. The status counters live in the core domain, and neither
they nor their copy in the register domain are cleared by it. The copy is
refreshed while ``reg_rst_n`` is low, so a status read from the first
request after the release returns the counters.

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` stays low under ``reg_rst_n``, tvalid stays low under
``out_rst_n``, and sample words are ignored under ``core_rst_n``.

Size
----

The filter length ``REF_TAPS`` is 16, its lower bound. At the first
syntheses (slow corner, real clocks) the block gave 141,991 cells at 48 taps
and 109,614 at 16, so each tap costs about 1,000 cells over the four lanes,
and the rest of the block is about 93,000 cells. The first placement at 16
taps held 115,702 cells without taps, 29% above the planned 90,000. The
excess is storage: two estimate banks of 3,072 flops in every extractor and
four FIFOs of 1,136 flops. The runs are recorded in the run record on sizing.

The planned size stays at 90,000 cells, and the size check holds the
synthesized netlist to 1.5 times that figure. Layout R4 has 103,571
synthesized cells (the sign-off count) and 122,900 placed cells. The placed
count is above the estimate by the storage above, about 30,000 flops with
their scan muxes, and by the cells that the layout adds: the clock trees,
the hold buffers of three modes, the scan lock-up latches and the SRAM
address drivers.

At 16 taps the extractor's flush is 6 sample periods, and its last estimate
is ready 50 cycles after the chirp's last sample, against 114 at 48 taps.
The readout therefore starts about 73 cycles after the chirp's last word,
which leaves about 439 of the 512 cycles as margin for a run of
back-to-back chirps whose lanes start together. A lane that starts ahead
of the chirp's last word takes its lead from that margin. The member
time-out (Words and closing) bounds that lead at 255 cycles, late joins and
gaps together, so 184 cycles remain.

Each tap adds about 2 cycles to the flush, so at 56 taps, the filter's
upper bound, the last estimate comes about 130 cycles after the chirp's
last sample and the readout starts about 153 cycles after it. The margin is
then 512 - 153 = 359 cycles for lanes that start together and 359 - 255 =
104 cycles at the bound.

Clock budgets
-------------

The clock is carried over long distances on straight lines of
``clkinv_16`` repeaters, one every 1000 um, on met3 and met4 at double
width and spacing. At 800 um such a line takes 0.343 ns per mm at ss with
the wire capacitance of the routed tree, and its edges reach 0.22 ns at the
next repeater (0.13 ns at tt). Longer spacing is faster per mm, and its
edges land only on repeater inputs, since every sink is driven by a tap
cell or leaf tree of its own. With the leaf gates the tree is one stage
short of its budget, so release 1.2 takes 1000 um, which drops a repeater
on the longest runs. The figure comes from a trial on routed and extracted
lines, recorded in the run record on repeated clock lines. Every fanout
stage costs about 0.25 ns on top, whatever its wire. The budget of the
longest path, from the core_clk pin on the west edge to a far tap of the
rotator branch in the east region, follows from these two figures:

.. list-table:: core_clk insertion at the slow corner
   :header-rows: 1

   * - Part
     - Derivation
     - Budget (ns)
   * - Port to the mux near the die centre
     - 1.55 mm of line (0.53 ns) and the port's own edge
     - 0.7
   * - Clock mux and branch gate
     - ``mux2_8`` and ``sdlclkp_4``, the largest of their kinds
     - 0.95
   * - Gate to the farthest tap, about 2.9 mm
     - 2.9 mm of line (1.0 ns), fanout at the gate, two nodes and the
       tap inverter
     - 1.8
   * - Leaf tree under the tap
     - two levels of buffers within 450 um, or a leaf gate (``sdlclkp_4``
       with eight flops, about 0.5 ns at ss) on a tap inverter of its own
     - 0.5
   * - Total, against the limit of 4.0
     -
     - 3.95

out_clk has a shorter path (pin to its OCC in the east region) and a budget
of 3.5 ns. Skew is at most 0.6 ns in each domain, counted over every sink
that a branch gate drives, the macro clock pins and the enable flops
included. The controllers' own flops on the raw port clock are not sinks of
the tree and are reported apart. The floorplan, the outline derived from
55% utilization and the power grid are specified in the Floorplan document.

Power
-----

Standard-cell power under the sustained workload (16 back-to-back chirps on
all four lanes, tready high) is at most 256 mW at tt, and between frames at
most 24.2 mW and at most 15% of the full load. Release 1.1 (layout R11) gave
301.6 mW, of which 96.9 mW in the core_clk and out_clk trees below the
branch gates, with every one of its 30,466 flops clocked at every edge of a
frame.

R11's standard-cell power splits by kind as 97.4 mW in the clock trees,
148.7 mW inside the registers and 57.4 mW in logic and data nets, by the
layout's own analysis on the load window (303.7 mW in all, 0.7% above the
sign-off figure, see the run record on R11's power). Of the registers' own
power, 95% is the clock edge alone, 24.7 fJ an edge in a ``sedfxtp_1`` and
19.9 fJ in a ``sdfxtp_1``. The table gives the register groups by the
expected saving of leaf gates, with each word's write duty from an RTL run
of the same workload and window. The saving counts the gated flops' clock
power at their duty, the smaller flop without enable, and the gates' own
clock pins and internal power at every edge of their branch, about 4 uW a
gate. It was first estimated with a gate for every 24 flops, and the
figures below take off the 4 uW of each further gate that eight flops a
gate need. Groups that save less than 2 mW are left as they are, because
each would add tens of gates to the trees for well under 1% of the load.

.. list-table:: Leaf gate savings expected on R11, load window, tt
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Write duty of a word
     - Saving (mW)
     - Gated
   * - Estimate bank words, four extractors
     - 12,288
     - 1,536
     - 0.00046
     - 68.9
     - yes
   * - Output FIFO entries, four FIFOs
     - 4,544
     - 576
     - 0.029
     - 24.7
     - yes
   * - Filter delay line taps, four extractors
     - 2,176
     - 320
     - 0.234
     - 9.1
     - yes
   * - Line-fit sums, four extractors
     - 536
     - 72
     - 0.029
     - 2.9
     - yes
   * - Rotator output words
     - 512
     - 64
     - 0.234
     - 1.6
     - no
   * - Packer's held lanes
     - 256
     - 32
     - 0.257
     - 1.0
     - no
   * - Ten smaller groups
     - 2,961
     - about 380
     - 0.0 to 0.93
     - below 0.9
     - no

The gated groups save about 106 mW by this estimate, which would bring the
load to about 196 mW, well inside the target. A gated word takes its data
at every edge of its gate, so its enable mux goes and the scan flop without
enable (``sdfxtp``) takes the place of the one with enable.

.. list-table:: Gated words
   :header-rows: 1

   * - Group
     - Words
     - Flops a word
     - Gates a word in the layout
     - Write enable
   * - Estimate banks, each extractor
     - 128 (two banks of 64)
     - 24
     - 3, more where a group spans 100 um
     - ``unwrap_live`` and the word's address ``{parity, index}``
   * - Output FIFO entries, each FIFO
     - 32 (four a entry, word 3 with the marks)
     - 32, or 46 for word 3 with the marks
     - 18 an entry, 21 in the ECO of R12i, more where a group spans 100 um
     - the word's store or the commit, and the entry's write pointer
   * - Filter delay line taps, each extractor
     - 16
     - 34 (the I and Q halves)
     - 5, more where a group spans 100 um
     - the tap's move, ``line_move[n]``
   * - Line-fit sums, each extractor
     - 2 (one for each bank)
     - 67 (the 30-bit and 37-bit sums)
     - 9, more where a group spans 100 um
     - ``unwrap_live`` and the bank's parity

A bank word is written once every 16 core cycles of a chirp, at one word
of 128, and a FIFO entry stores words 0 to 2 one a cycle from the
rotator's output register and all four words with the marks at the
commit, at one entry of 8. A tap moves with each
sample that the line takes, about one cycle in four.

Between frames the branch gates stop every lane, so what remains is the
always-enabled branch of core_clk (the ingest ports, the sequencer, the
register copies and the clock controllers), the always-enabled branch of
out_clk and reg_clk. The first leaf-gated layout (R12e) gave 24.88 mW there,
0.68 mW over the target, with none of it in the leaf gates, which stop with
their lanes. Its own power split of the idle window against R11's puts
0.45 mW in the ingest ports and 0.21 mW in the always-enabled tree, which
was built again with more buffers at its leaves. The workload keeps the
sample pins toggling while ``smpN_valid`` is low, and each ingest copied
them through three 32-bit data stages at every edge. The second and third
stages (``mid_data`` and ``out_data``) are now gated words that load on
``in_valid`` and ``mid_valid``, so between frames they and the logic that
they drive stay still. By the same split, their clock edges alone were
about 1.7 mW of the idle window (256 flops at about 6.6 uW each, clock pin
and leaf wire), against about 0.15 mW for their 32 closed gates, which
would bring the idle figure to about 23.3 mW. That is an estimate, and the
idle power report of the layout gives the figure. The 2 mW rule of the load
table does not apply, because this change serves the idle target, which
R12e missed. The first stage keeps its free-running clock, because its
enable would be the ``smpN_valid`` pin itself, which arrives with the
ports' input delay against the gate's setup at the rising edge.

The two stages are unknown after reset until the first valid word, and
between frames they hold the last word of the chirp. Nothing reads them
unqualified. ``out_data`` is read only where ``out_write`` or the filter
tap strobe is high, and both follow ``mid_valid`` of the cycle before, as
``out_data`` follows ``mid_data``. The start flag and the transmitter ID
travel in ``in_start``, ``mid_start`` and ``in_txid``, which keep their
clocks. A mutant that holds either gate open changes no output. The mutant
check replaces a mutant that it proves changes no output, and its draw on
this RTL puts none on these enables.

.. list-table:: Gated words added for the idle window
   :header-rows: 1

   * - Group
     - Words
     - Flops a word
     - Gates a word in the layout
     - Write enable
   * - Ingest data stages, each lane
     - 2 (``mid_data``, ``out_data``)
     - 32
     - 4, more where a group spans 100 um
     - ``in_valid`` and ``mid_valid``

RTL freeze
----------

The RTL is frozen at commit a74a98a. The first whole sign-off run on the
routed layout (run R2) called for no further RTL change: every miss it
showed lies in the layout, the constraints of the test modes or the bench.
The standard-cell area of that run is 1.73 mm2, on the outline that the
Floorplan document derives. The floorplan check
(``checks/floorplan_check.tcl``, cells and macros over the core, at that
time with the flops counted before the scan swap) gave 53.1% at the
floorplan and 56.5% once placed, on R2 and on R4 alike, against the 55%
that sized the core. Run R4, timed in every mode with the SRAM drivers
placed, called for no RTL change either. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Release 1.2 lifts the freeze for the leaf clock gates alone, on R11's idle
power report: 301.6 mW of standard-cell power under the sustained workload,
against the 256 mW of this release. The gates were reviewed before the RTL
changed (Design review, Leaf clock gate review). The RTL is frozen again at
commit ca91612, which puts the gated words in ``pnc_gated_register``; the
only other change is the wrapper ``pnc_leaf_gate`` and the units that use
them. The freeze is lifted once more on layout R12e and its runs, for two
changes: the ingest data stages become gated words, on its idle power
(24.88 mW between frames against 24.2 mW), and ``pnc_gated_register``
keeps one gate a word for the layout to split, on the bench's run time
(76 s against 40 s) and the clock-pin slew of its gates. The RTL is frozen
again at the commit that makes both.

Release 1.3 changes the RTL as an ECO, on the design review's finding that
word 0 of a FIFO entry reached the FIFO 10 cycles after its ring read. The
release 1.2 RTL, bench and layout scripts stay as they are, so that the
build rebuilds layout R12i. The change is the patch ``eco/rtl.patch`` (Entry
write), applied to a copy of the RTL in the build folder, and the bench's
additions are ``eco/tb.patch``.
