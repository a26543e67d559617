Keithro-PNC interface
=====================

The block has four sample inputs on core_clk, one AXI4-Stream output on
out_clk, a register port on reg_clk and the test pins. Every input is
registered before use and every output comes from a flip-flop, except the
scan outputs in shift mode.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 110 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``smpN_data`` (N = 0 to 3)
     - in
     - 32
     - core_clk
     - west
     - I in bits 31:16, Q in bits 15:0
   * - ``smpN_valid``
     - in
     - 1
     - core_clk
     - west
     - word present
   * - ``smpN_start``
     - in
     - 1
     - core_clk
     - west
     - word 0 of a chirp, read only with ``smpN_valid``
   * - ``smpN_txid``
     - in
     - 2
     - core_clk
     - west
     - transmitting chip, read with the start word
   * - ``out_clk``
     - in
     - 1
     -
     - east
     - 100 MHz stream clock
   * - ``out_rst_n``
     - in
     - 1
     - async
     - east
     - stream reset, active low
   * - ``m_axis_tdata``
     - out
     - 256
     - out_clk
     - east
     - two lanes of one sample index
   * - ``m_axis_tvalid``
     - out
     - 1
     - out_clk
     - east
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - out_clk
     - east
     - last beat of a chirp
   * - ``m_axis_tuser``
     - out
     - 14
     - out_clk
     - east
     - see below
   * - ``m_axis_tready``
     - in
     - 1
     - out_clk
     - east
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - 25 MHz register clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - south
     - request and write
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - south
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - south
     -
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - south
     -
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - south
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 25 MHz test clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, scan_clk
     - south
     - mode select
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - scan_clk
     - south
     - scan chains

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Every input
is driven by a ``sky130_fd_sc_hd__buf_4`` and every output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``smpN_*``
     - core_clk
     - input delay 4.1 ns
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - out_clk
     - output delay 4.5 ns
   * - ``m_axis_tready``
     - out_clk
     - input delay 4.5 ns
   * - ``reg_*``
     - reg_clk
     - 20 ns in and out
   * - ``scan_in`` and every functional input
     - scan_clk
     - input delay 10 ns in shift mode
   * - ``scan_out`` and every functional output
     - scan_clk
     - output delay 10 ns in shift mode
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 2 ns in and out in func and capture mode

In func and capture mode the chains stand still and the tester holds
``scan_in``, but the scan flops' ``SCD`` inputs are still timed, so the scan
pins get a short budget on core_clk that bounds every path from the south
edge. In shift mode the tester drives and strobes every pin on scan_clk.
``test_mode`` and ``scan_en`` are held constant within each mode and have no
budget. The resets are bounded at 9 ns in func mode. In capture mode their
synchronizers are bypassed and the tester moves a reset only while
``scan_clk`` is low and no capture pulse is due, so the bound is 20 ns, half
a ``scan_clk`` period.

Sample input
------------

A lane's stream has no back-pressure. The word with ``smpN_valid`` and
``smpN_start`` high is word 0 of a chirp, and the lane's next 1,023 valid
words complete it. Gaps in ``smpN_valid`` are allowed. Words that arrive
while the lane is not a member of an open chirp, or after its 1,024th word,
are ignored. Start words open and join chirps by the rules of the
specification (Chirp control). A lane joins a chirp only with a start word
in the cycle of the chirp's opening or at most ``ALIGN.WINDOW`` cycles
after it. A start word from an enabled lane that has not joined the
newest chirp opens the next chirp if it comes ``1024 - ALIGN.WINDOW`` or
more cycles after the newest chirp's opening, so lanes whose start words
lie within ``ALIGN.WINDOW`` cycles of each other share a chirp again at
their next start words after one of them has missed a chirp. A lane that
does not join a chirp, or is dropped from it, is absent for that chirp,
and its output words are zero with the absent mark. A lane is dropped when
it starts its next chirp before its 1,024th word, or when its 1,024th word
comes 1,200 or more core_clk cycles after its own start word or 1,279 or
more cycles after the start word that opened the chirp. A lane that joins
``W`` cycles after the opening may therefore leave at most
``min(176, 255 - W)`` cycles without a word among its 1,024 words, and one
that joins up to 255 cycles late completes if it sends its words without a
gap.

Output stream
-------------

Each chirp gives one packet of 512 beats. Beat ``2s`` carries sample ``s``
of lanes 0 (bits 127:0) and 1 (bits 255:128), beat ``2s+1`` sample ``s`` of
lanes 2 and 3. Within a lane's 128 bits, channel ``c`` is in bits ``32c+31``
to ``32c``, with I in the upper half of each word.

.. list-table:: m_axis_tuser
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - first beat of the chirp
   * - 2:1
     - transmitting chip of the chirp
   * - 3
     - the chirp lost words to overflow or a reset, on its last beat only
   * - 4
     - the beat's lower lane (0 or 2) is absent for this chirp
   * - 5
     - the beat's upper lane (1 or 3) is absent for this chirp
   * - 13:6
     - chirp number, modulo 256, on every beat

The chirp number advances at every chirp opening, including chirps that are
later lost, so a gap in it shows where chirps are missing. It is cleared by
``core_rst_n``, and the first chirp after a core reset is number 0.

tvalid, once high, stays high with tdata, tlast and tuser unchanged until
the beat is taken (tvalid and tready high at a rising edge), except under
``out_rst_n``. A packet that is cut short by overflow ends with zero beats
up to an odd beat, which carries tlast and bit 3. A packet whose readout is
abandoned before its first entry is a single beat pair with bits 0 and 3
and tlast.

The block tolerates tready low for up to 16 consecutive out_clk cycles with
at least 32 cycles high between such pauses, over any number of
back-to-back chirps, without losing a word.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high. The block
raises ``reg_ack`` for exactly one cycle, in the cycle after it samples
``reg_req`` high, and gives read data on ``reg_rdata`` in that cycle.
``reg_rdata`` is zero in every other cycle. A write takes effect at the
rising edge that ends the ack cycle. The requester may hold ``reg_req`` high
after the ack cycle to start the next transfer, with the new ``reg_we``,
``reg_addr`` and ``reg_wdata`` from that cycle on, so a transfer takes at
least two cycles. Addresses are byte addresses of 32-bit registers, and the
two low address bits are ignored. An address not listed below reads zero
and ignores writes, and is still acknowledged. Under ``reg_rst_n``
``reg_ack`` stays low and requests are not taken.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x504E_tt01
     - ``tt`` is REF_TAPS in binary (0x10 at 16 taps)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_00F0
     - bit 0 ``ENABLE``: chirps open only while set. Bits 7:4
       ``LANE_MASK``: lane N may be a member only while bit 4+N is set
   * - 0x0008
     - ``DESIG``
     - RW
     - 0
     - bits 2N+1:2N, designated channel of lane N
   * - 0x000C
     - ``ALIGN``
     - RW
     - 0x0000_0010
     - bits 7:0 ``WINDOW``, alignment window in core cycles
   * - 0x0010
     - ``SMOOTH``
     - RW
     - 0x0000_0022
     - bits 2:0 ``WC``, bits 6:4 ``WP``, smoothing weights (above 4 acts
       as 4)
   * - 0x0020 + 4N
     - ``TUNEN``
     - RW
     - 0
     - NCO tuning word of lane N
   * - 0x0040
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 number of the last chirp opened, bits 11:8 absent lanes of
       the last chirp closed, bit 12 a chirp is open, waits for its
       estimation or readout, or is read out (until its last entry is in
       the output FIFOs)
   * - 0x0044
     - ``CHIRPS``
     - RO
     - 0
     - chirps opened
   * - 0x0048
     - ``LOST_WORDS``
     - RO
     - 0
     - words of the member lanes not delivered because of overflow or a reset
   * - 0x004C
     - ``OVERFLOWS``
     - RO
     - 0
     - chirps whose readout was abandoned
   * - 0x0050
     - ``DROPPED``
     - RO
     - 0
     - chirps whose readout a reset of either stream side abandons or
       prevents. A chirp that overflow abandoned and whose closing entry
       an out reset cuts off counts here and in ``OVERFLOWS``, and its
       words count once in ``LOST_WORDS``.

Unused bits read zero. Writes to RO registers are ignored. The counters are
32 bits, wrap, and are cleared only by ``core_rst_n``. Their copy for the
register port is cleared with them, so a read during or right after a core
reset returns zero. The copy is cleared asynchronously, so a status read
whose ack cycle begins at the reg_clk edge at which ``core_rst_n`` falls
returns an undefined value.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A setting is written while a chirp is processed
     - The chirp keeps the complete set latched at its opening. A write
       acknowledged more than 400 ns before an opening applies to that
       chirp. One closer to it applies to that chirp or to the next, and a
       set is never used in part.
   * - Several settings are written between two chirps
     - All apply together at the next opening that follows the last write
       by more than 400 ns.
   * - A status register is read while its counter counts
     - The status registers are a copy, taken in one core cycle, that is
       never more than 600 ns old. A read shows every event at the ports
       that came more than 600 ns before the start of its ack cycle, except
       that a chirp dropped when its readout would start is counted in
       ``OVERFLOWS`` or ``DROPPED`` and in ``LOST_WORDS`` only then (see
       Overflow and Resets in the specification). All status fields of one
       read come from the same copy.
   * - A chirp closes, and a start word in the next cycle opens another
     - Both reach the status copy in the same core cycle, so a copy that
       shows the new chirp opened shows the absent lanes of the closed
       chirp.
   * - Two status registers are read one after the other
     - Each read may come from a newer copy. The order of events between
       them is free.
   * - ``reg_rst_n`` while a chirp is processed
     - The chirp completes with the settings that it latched. The reset
       clears neither the status counters nor their copy, and a status
       read from the first request after its release returns the counters.
   * - ``core_rst_n`` while the out side sends a packet
     - See the resets in the specification. The packet closes with
       bit 3 and tlast. ``LOST_WORDS``, which the reset clears, does not
       count the cut packet's words.
   * - ``out_rst_n`` during a packet
     - tvalid falls at once. The core side abandons the chirp that it
       reads out, if any, and counts it in ``DROPPED``. ``LOST_WORDS``
       counts every word of the member lanes that was not taken at the
       port, including words already in the output FIFOs and words of an
       earlier chirp whose packet had not ended. Readout resumes at the
       next chirp that opens at least 16 core_clk cycles after
       ``out_rst_n`` rises. A chirp that opens earlier may be dropped and
       counted in the same way.
   * - Overflow and a core reset together
     - The core reset wins. The packet closes once, with bit 3.
   * - Both stream resets together
     - Both sides start empty. A chirp that opens at least 16 core_clk
       cycles after the later of the two resets rises is read out as usual.
       An earlier start word may be ignored, or open a chirp that is
       dropped and counted in ``DROPPED`` and ``LOST_WORDS``.
