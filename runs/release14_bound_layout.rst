Release 1.4 layout with the time-out bound (R14n to R14r)
=========================================================

Release 1.4's RTL changed once more after R14m: the member time-out is
bounded from the chirp's opening, and a lane's clock branch runs until the
macro has taken the lane's last ring write (``eco/rtl14c.patch``). The
change adds one 8-bit countdown and turns four 8-bit idle counters into
countdowns in the sequencer, so the flow lays the release out anew with
``make r14-layout`` into ``build/r14``. All runs below ran at 4 threads on
the same synthesized netlist.

Flow of R14m on the new RTL (R14n, R14o)
----------------------------------------

R14n ran the flow of commit 6c8e2c3 unchanged. The finished layout already
missed on its detailed wires, and the closing round ran all seven passes
without clearing them:

.. code-block:: text

   eco: before setup 0.007 ns, hold -0.045 ns, 88 slew and 23 capacitance misses
   eco: closing pass 1, setup -1.566 ns, hold 0.069 ns, 154 slew and 34 capacitance misses
   eco: closing pass 7, setup 0.148 ns, hold 0.068 ns, 3 slew and 0 capacitance misses
   setup_slack_ns  0.146   slew_misses 5   capacitance_misses 1

The worst remaining net, ``net78424``, had 3.26 mm of wire for a buffer
620 um from its driver: two antenna diodes of an earlier wire stood about
1,000 um beyond its other pins, where a repair that buffered the net had
left them on the driver's part. R14o removed such diodes from every net
that the round routes again (commit e6080f4). Its passes came down to 2
slew misses in the fifth, rose to 4 in the sixth, and the once-only detour
reroute then cleared 557 nets round two detoured nets, which left 156 slew
misses and -1.033 ns for the last pass:

.. code-block:: text

   eco: closing pass 5, setup 0.156 ns, hold 0.069 ns, 2 slew and 0 capacitance misses
   eco: 2 detoured nets with misses, 557 nets around them to route again
   eco: closing pass 7, setup -1.033 ns, hold 0.069 ns, 156 slew and 13 capacitance misses
   setup_slack_ns  -2.842   slew_misses 43   capacitance_misses 12

Every missing net of R14n's finished layout ran up the west gap between
the first and second macro columns, 0 to 130 um wide and 400 to 1,270 um
tall, with two to four times that length in wire. The route stage had
disabled the wide rule of 65 nets for congestion, all at
x = 1600 to 1615 um, y = 1145 to 1256 um, where the gap meets the channel
under the angle row (R14m's route stage disabled none). The sequencer,
which has no region, sat there (1,778 cells, 881 of them in the gap, R14m
440), and it exchanges 299 nets with the register file in the south strip,
against 213 with the ingest lanes and 104 with the readout, counted on the
scan stage's database. So the register nets climbed the 80 um gap, about
1.2 mm each.

Sequencer in the south strip (R14p)
-----------------------------------

The floorplan puts ``u_sequencer`` into the ``registers`` region with the
register file (commit 96fa431). Its nets to the lanes and the readout then
rise through the west and east regions, which are 815 and 306 um wide.
Placement slack was +0.292 ns (R14m +0.22 ns) with no sequencer path among
the worst 20, the route stage disabled no wide rule, and the finished
layout had no slew or capacitance miss. The closing round needed no pass:
setup +0.177 ns, hold +0.076 ns.

The clock report at ss then failed on insertion:

.. code-block:: text

   core_clk  leaf  29540  3.557  3.854  4.062  0.505  0.237  u_extractor0.g_word[85].u_word.bits[12]$_DFF_P_/CLK
   # FAIL clock-core-insertion: core_clk insertion 4.062 ns at ss, limit 4.0

The tree stage had built lane 0's tap in the north-west corner
(``core_clk_tree_180``) with 56 leaf gates on its net. It reached its
flops 0.74 ns after its own output, against 0.47 ns for a tap with 16
loads, and at 4.199 ns it set the tree's target, so the tap balance raised
every other tap to it with 2,357 delay cells. The closing round's balance
took 426 of them back and delayed 1,084 leaf gates, and the tap itself
stayed late.

Heavy taps split (R14q, R14r)
-----------------------------

R14q gives each tap whose net drives more than 24 cells a twin on the same
input, which takes the half of the loads at the far end of their longer
span (commit 1ff51a9). 35 taps were split, the latest tap came to
4.070 ns at the tree stage, and the closing round's balance needed 21 trims
and no leaf gate delay (R14m 9 and none):

.. code-block:: text

   cts: 35 taps with more than 24 loads split
   cts: latest tap core_clk_tree_180 at 4.070 ns
   balance: core_clk leaf sinks from 3.545 to 4.007 ns at ss
   balance: 21 taps give back a delay cell, latest then 3.940 ns; 0 leaf gates get one
   eco: before setup 0.105 ns, hold 0.029 ns, 0 slew and 0 capacitance misses

R14r split every tap down to 16 loads (156 twins). The extra loads on the
trunk's last stages put its latest tap at 4.149 ns, so it was stopped at
the closing round and the flow keeps R14q's rule.

.. list-table:: Layout of release 1.4 with the time-out bound (closing round's own figures)
   :header-rows: 1

   * - Run
     - Change
     - 8_final misses (slew / cap)
     - Closing passes
     - Setup (ns)
     - Hold (ns)
     - Misses left
     - core_clk insertion, skew at ss
   * - R14n
     - flow of 6c8e2c3
     - 88 / 23
     - 7
     - +0.146
     - +0.068
     - 5 / 1
     - not measured (balance 3.996 ns)
   * - R14o
     - stranded diodes removed
     - 88 / 23
     - 7
     - -2.842
     - +0.069
     - 43 / 12
     - not measured (balance 3.996 ns)
   * - R14p
     - sequencer in the south strip
     - 0 / 0
     - 0
     - +0.177
     - +0.076
     - 0 / 0
     - 4.062, 0.505 ns (fails)
   * - R14q
     - taps over 24 loads split
     - 0 / 0
     - 0
     - +0.105
     - +0.069
     - 0 / 0
     - 3.946, 0.403 ns
   * - R14r
     - taps split to 16 loads
     - -
     - -
     - -
     - -
     - -
     - 4.149 ns at the tree stage, stopped

R14q is the release layout (routed DEF sha256 763ddb6e...). The detour
reroute of the closing round stays as it was, since R14q needed no pass;
R14o showed that it can undo a round that is close to done.

Sign-off of R14q
----------------

``make signoff`` of commit e6080f4 ran on R14q's build, which ``make
r14-layout`` found up to date. ``signoff run signoff/pnc14.toml --record``
(signoff 1.6d, 58 minutes) printed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, antenna, coverage, grid,
         mutants, crossings, macros, placement, gatesim, power, parasitics,
         electrical, slack, corners, rtl, lvs, ir, exceptions, clocks, sdc,
         constrained, routing, drc, goals
   N/A   rebuilt, frozen, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS pnc14: 29 passed

   setup_slack_ns=0.10561 hold_slack_ns=0.066676 die_area_um2=9.9094e+06
   cell_area_um2=1.7194e+06 power_mw=351.25 synth_cells=1.0971e+05

The worst setup path runs from ``u_ring1.rd_data[17]`` to
``u_rotator1.ic_low[17]`` at ss, in func and capture alike, and the worst
hold is ``reg_req`` to ``u_regs.reg_ack`` in capture at ff. The clock-pin
transition at tt is 136.11 ps and the static drop 0.101%. The mutant check
passed at 93.3% (28 of 30) and its control draw at 95% (19 of 20). Its
survivors are FIFO 1's head valid during a flush and ``last_par`` in the
window hold of ``close_now``, as in R14m, and a new one in the control
draw, the idle countdown decremented by 0 (``lane_idle_left - 8'd0``), which
drops no member. The sign-off bench has no member that stops early and is
judged on time, so nothing there sees it. Applied to a copy by hand, it
fails ``chirp_late_join``, ``chirp_late_gaps``, ``chirp_window_hold`` and
``lane3`` under the entry top, where the last angle monitor and the
packets see the chirp held open.

The project's own checks of ``make signoff`` on R14q:

.. code-block:: text

   clock report               every target met at ss, tt and ff; core_clk 3.946 ns, skew 0.403 ns at ss
   scan shift simulation      passed, 24 chains of up to 1,278 cells, 30,665 scan flops
   floorplan check            0 failed (55.3% before placement, 58.3% placed, aspect 1.14)
   SRAM pin slew              0 of 252 pins over 0.040 ns at ss, worst 0.0374 ns
   views check                559 pins and 908 shapes alike, models within 0.010 ns
   at-speed, routed netlist   234,672 captured bits equal at ss and at ff
   at-speed, RTL              passed
   four-state simulation      passed
   fold and equivalence       3,202 copies of 720 leaf gates folded, EQUIVALENT
   clock-gating checks        setup +1.096 ns at ss, hold +0.394 ns at ff
   half-cycle macro read      setup +2.805 ns at ss, hold +4.736 ns at ff, skew 0.377 ns
   dead cells                 31 (none on antenna diodes only, 31 on nets without a load), 152 with fan-in
   idle power                 205.3 mW of cells under the workload at tt, 21.95 mW (10.7%) between frames
   entry top                  28 of 28 runs passed; the first 8 new runs fail on release 1.3,
                              the next 4 on the RTL before the chirp-control repair, the last 2
                              on the RTL before the time-out bound
   flow report check          0 failed

``make signoff`` exited 0 after 130 minutes. ``signoff run
signoff/pnc14.toml --release --out build/signoff/pnc14_release`` ran on
the same build, started when the record run had passed and beside the own
checks (54 minutes):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pnc14: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: R14m against R14q
   :header-rows: 1

   * - Figure
     - R14m
     - R14q
   * - Setup, hold (ns)
     - +0.347, +0.050
     - +0.106, +0.067
   * - core_clk insertion, skew at ss (ns)
     - 3.965, 0.481
     - 3.946, 0.403
   * - Clock-pin slew at tt (ps)
     - 141.78
     - 136.11
   * - Standard cells besides taps, fill and diodes
     - 133,445
     - 141,329
   * - Cell power under load, between frames (mW)
     - 198.4, 23.3 (11.8%)
     - 205.3, 21.95 (10.7%)
   * - Die (um)
     - 3345.58 by 2956.64
     - 3351.56 by 2956.64

R14q has 7,884 more standard cells than R14m. Synthesis gave 1,763 more,
and the finishing stage already had 139,865 against 131,872, with 2,108
more inverters and 689 more buffers among them; where the rest comes from
was not analysed. Setup lost 0.241 ns, on a ring read into a rotator,
which the sequencer's move does not touch.
