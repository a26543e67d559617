Release 1.4 layout (R14f to R14m)
=================================

The ECO of release 1.4 on R13e did not close (run record Chirp control ECO
on R13e), so release 1.4 is laid out anew: the flow of release 1.2 runs on
the patched RTL of ``build/eco14/src`` (release 1.3's and release 1.4's RTL
patches on ``rtl/``) into ``build/r14``, with ``make r14-layout``. R14f to
R14i synthesized the same netlist and reached the same routed DEF at
the finishing stage (``8_final.def`` sha256 7e3edf0d...); they differ in
the closing round (``flow/eco.tcl``) alone. R14f, R14g and four of the
trials of R14h ran in a separate checkout with the copy of the sources in
another folder; the netlist and the finished DEF were byte for byte those
of ``make r14-layout``, and a closing round that both ran printed the same
figures in each pass. R14i is ``make r14-layout`` of commit dc55a6e. R14j
to R14l change the clock tree and the closing round on the same RTL, and
R14m lays out release 1.4 with the chirp-control repair
(``eco/rtl14b.patch``) and is the release layout.

Flow of release 1.2 on the new RTL (R14f)
-----------------------------------------

Only one script needed a change: the scan swap names each leaf gate's flops
by the gate's instance, and release 1.3's FIFO entries have one gate a word
(``u_gate_word0`` to ``u_gate_word3``) beside the entry's ``u_gate``, so
the pattern takes both. The stages then gave:

.. code-block:: text

   stage            setup (ns)   hold (ns)   slew / capacitance misses
   6_cts             +0.089       +0.050
   7_global          +0.119       +0.070     global overflow 0
   8_final           -0.601       +0.018     90 / 19     router violations 0
   9_eco (2 passes)  -1.793       +0.073     17 / 2

At the finishing stage the worst path ran from ``u_ingest3.mid_valid`` to
``u_sequencer.accept_tune[124]``, whose last gate (an ``a22o_4``) drove its
load in 2.04 ns. The closing round of release 1.2 repairs setup once and
then only slew and capacitance, and here its second pass left a path from
``u_regs.set_tune3[3]`` to ``u_sequencer.accept_tune[99]`` at -1.793 ns,
through a ``buf_2`` that the round had put in to drive 0.59 pF (3,349 um of
wire to 12 loads over 835 by 900 um) with 4.42 ns of slew.

Setup and hold in the closing passes (R14g)
-------------------------------------------

Each closing pass also repairs setup and hold on the extracted wires, and
the round takes up to four passes:

.. code-block:: text

   eco: closing pass 1, setup 0.185 ns, hold 0.073 ns, 168 slew and 22 capacitance misses
   eco: closing pass 2, setup -2.023 ns, hold 0.077 ns, 103 slew and 12 capacitance misses
   eco: closing pass 3, setup 0.190 ns, hold 0.077 ns, 5 slew and 0 capacitance misses
   eco: closing pass 4, setup 0.204 ns, hold 0.077 ns, 2 slew and 0 capacitance misses
   end: setup +0.204 ns, hold +0.077 ns, 2 slew misses, 0 router violations

The two slew misses were the loads of one net, at 3.86 ns: a
``clkbuf_16`` at (1564, 683) um driving three buffers, two of them at
(1564, 1055), in the channel between the first two macro columns beside
ring 2's macros. Its pins span 7 by 430 um, but its wire was 4,934 um long:
it ran through the next channel east (x about 2300 um), under ring 3 at
y about 116 um and back up. The route stage's congestion report already
shows that stretch of the channel as the design's most crowded (749 of its
2,979 entries, against 705 of 1,947 in R12i), and an incremental global
route of the nets that a repair touched found no track there. Two more
passes in a trial with up to six changed nothing, since repair sizes a net
by its pins and found only the driver to resize. Three nets in all had
wires over three times their half perimeter and 300 um longer, none in
R12i.

Trials of routing detours again (R14h)
--------------------------------------

Six trials of the closing round tried to route the stuck net again. Each
started from the same finished database; passes are counted as the round
prints them, with the misses (slew and capacitance) at the start of each.

.. code-block:: text

   trial                                            misses at the start of passes 1, 2, 3, ...
   whole design routed again in every pass          594, 231, 260 (stopped)
   every detour, 40 um around it, every pass         190, 79, 63, 106, 24 (stopped)
   detours that miss, 40 um, every pass              190, 105, 48, 21, 8, 31 (stopped)
   detours that miss, 40 um, when misses <= 10      190, 115, 5*, 72, 71, 2*, 94
   detours that miss, 40 um, at each stalled pass   190, 115, 5, 2, 2*, 7*, 52
   detours that miss, 10 um, at the first stall     190, 115, 5, 2, 2*, 4 (stopped)
   (* a pass that routed detours again)

Routing the whole design again gave fresh routes that differed from those
that the repairs had been made on, and every trial that routed detours
again more than once churned the nets around them into new misses. On
R14g's database, the 4,934 um net and the 641 nets whose pins lie within
40 um of its pins lost their wires together, and an incremental global and
detailed route gave them all new wires with no router violation: the net
took 479 um.

Detours routed again once (R14i)
--------------------------------

The closing round of R14i repairs setup, hold, slew and capacitance in up
to seven passes. In the first pass that starts with no fewer misses than
the pass before, and only then, each net with a slew or capacitance miss
whose wire is over three times its half perimeter and 300 um longer loses
its wire together with every net whose pins lie within 40 um of its own,
before that pass's repair:

.. code-block:: text

   eco: closing pass 4, setup 0.204 ns, hold 0.077 ns, 2 slew and 0 capacitance misses
   eco: closing pass 5, setup 0.204 ns, hold 0.077 ns, 2 slew and 0 capacitance misses
   eco: 1 detoured nets with misses, 641 nets around them to route again
   eco: closing pass 6, setup 0.207 ns, hold 0.077 ns, 6 slew and 1 capacitance misses
   eco: closing pass 7, setup 0.207 ns, hold 0.077 ns, 2 slew and 1 capacitance misses

.. code-block:: text

   figure                    before    after
   changed_cells             0         2209
   rerouted_nets             0         3937
   closing_passes            -         7
   setup_slack_ns            -0.601    0.207
   hold_slack_ns             0.018     0.077
   slew_misses               90        0
   capacitance_misses        19        0
   router_violations         -         0
   antenna_violations        -         0

Setup is +0.207 ns at ss in func and capture (shift +1.961 ns), hold
+0.077 ns at ff in every mode, with 135,212 cells, antenna diodes included.
The routed DEF has sha256 2cb6df1a.... The round closed in its last
allowed pass, from three misses: the trials above show how much the end
of the round depends on where the repairs fall, so a change anywhere
before it can leave a miss again.

Sign-off of R14i
----------------

``make signoff`` of commit dc55a6e ran on the build of R14i (the layout
was not rebuilt; its stamps matched). ``signoff run signoff/pnc14.toml
--record`` (signoff 1.6d, 63 minutes, beside a run of CI) printed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, mutants, coverage, crossings
   FAIL  antenna      0 of 1 items passed, 728 s
         fail nets: 1 nets break an antenna rule: net51637 on met3 at load_slew51639/A
         (ratio 400.00, at most 400.00)
   PASS  grid, placement, macros, gatesim, rtl, parasitics, electrical, slack, corners,
         power, lvs, ir, exceptions, clocks, sdc, constrained, routing, drc, goals
   N/A   rebuilt, frozen, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF FAIL pnc14 (not signed off): 28 passed; failed: antenna

The layout tool's antenna check, which the closing round runs after each
detailed route, found no violation on the same net; the sign-off's check
computes a side-area ratio of 400.00 against a limit of 400. The round
keeps a margin of 30% under the ratios only when it repairs ahead of
routing, and none on the detailed wires.

The project's own clock report on the same build (``make clock_report``
with release 1.4's flags) failed two targets of the specification at ss:

.. code-block:: text

   FAIL clock-core-insertion: core_clk insertion 4.003 ns at ss, limit 4.0
   FAIL clock-core-skew: core_clk skew 0.669 ns over 29511 sinks at ss, limit 0.6
   FAIL clock-scan-skew: scan_clk skew 0.669 ns over 30673 sinks at ss, limit 0.6
   core_clk leaf: min 3.334, mean 3.692, max 4.003 ns, latest u_regs.status_hold[32],
   earliest u_extractor2.g_word[89].u_word.bits[7]

R12i had 3.891 ns and 0.582 ns. The tree stage's own figures were close
to R12i's (latest tap 3.972 ns against 3.966 ns, taps within 0.377 ns
against 0.372 ns), the routed tree was not measured before the sign-off,
and the closing round routes clock nets again where it moves or resizes
their sinks and, once, around a detour, so which stage took the tree over
its limits is not known. The
sign-off's own ``clocks`` check (27 items, clock-pin transitions and
port skew) passed, with 144.54 ps at tt.

The other own checks of ``make signoff`` on R14i:

.. code-block:: text

   scan shift simulation      passed, 24 chains of up to 1,277 cells, 30,636 scan flops, 2 lock-up latches
   floorplan check            0 failed (55.3% before placement, 57.9% placed, aspect 1.13)
   SRAM pin slew              0 of 252 pins over 0.040 ns at ss, worst 0.0378 ns
   views check                559 pins and 908 shapes alike, models within 0.010 ns
   at-speed, RTL              passed (16 and 6 patterns)
   at-speed, routed netlist   234,440 captured bits equal at ss and at ff
   four-state simulation      passed
   fold and equivalence       EQUIVALENT (56 s)
   clock-gating checks        setup +1.661 ns at ss, hold +0.388 ns at ff
   half-cycle macro read      setup +2.909 ns at ss, hold +4.732 ns at ff, skew 0.375 ns
   dead cells                 45 (11 on antenna diodes only, 34 on nets without a load), 180 with fan-in
   idle power                 196.0 mW of cells under the workload at tt, 23.5 mW (12.0%) between frames
   entry top                  22 of 22 runs passed; each of the 8 new runs fails on release 1.3
   flow report check          0 failed (run by hand: make skipped it after the clock report failed)

The half-cycle macro read first failed: an antenna diode on ring 3 bank
1's ``dout1`` net counted as a capture pin with no timed path. The check
now leaves diodes out (commit 0dac262) and passes on the same build; the
gate timing, dead cell, fold and equivalence checks also ran beside the
serial own checks, on the same build, with the same results. ``make
signoff`` took 129 minutes and exited 2, on the sign-off's verdict and the
clock report.

Clock tree on extracted wires (R14j to R14l)
--------------------------------------------

The routed tree of R14i was measured stage by stage with the clock
report's own extraction at ss. It was already over the skew limit before
the closing round, and the round then put the register block's branch
past the insertion limit:

.. code-block:: text

   R14i stage   earliest leaf (ns)   latest leaf (ns)   skew (ns)
   7_route      3.334                3.958              0.624
   8_final      3.335                3.961              0.626
   9_eco        3.334                4.003              0.669

Every flop under 3.45 ns sat behind a leaf gate (898 extractor flops of
180 gates), each gate's flops within 4 ps of each other. In the closing
round one net of the register block's branch, ``core_clk_tree_1440_net``,
took 650 um against 559 um before, which put 0.085 ns on the 200 flops
below it. The round had routed it again with the nets around a detour,
and its antenna repair ran without ``-spare_given``, which lets the router
move the wires of dont_touch nets.

Three changes followed. The tree stage gives a leaf gate whose flops come
more than a window ahead of the tap target a delay cell at its clock input.
The closing round leaves every clock net's wires alone in the detour reroute
and in its antenna repairs. After each detailed route, it gives nets within
10% of an antenna ratio a diode on their detailed wires and routes them
again, since sign-off read R14i's ``net51637`` at 400.00 where the layout
tool passed it.

R14j used a window of 0.45 ns. The tree stage put 92 cells in, but routed,
the gates came up to 0.14 ns earlier than the tree stage had estimated,
and the register block's tap, which the balance had delayed, came 0.1 ns
later:

.. code-block:: text

   run    stage      earliest (ns)   latest (ns)   skew (ns)   closing round
   R14j   8_final    3.389           3.979         0.590
   R14j   9_eco      3.389           3.991         0.601       7 passes, +0.321 / +0.079 ns, no miss
   R14k   8_final    3.463           3.959         0.497       stopped in pass 3 at 346 slew misses
   R14l   9_eco      3.453           3.947         0.494       7 passes, +0.289 / +0.079 ns, 1 slew miss

R14k used a window of 0.36 ns (333 cells) and no other change. Its
closing round diverged after the detour reroute of pass 3 (577 nets
cleared) and was stopped. R14l ran the closing round again on R14j's
finished database with ``flow/clock_balance.tcl``: before the first repair
it times the finished layout as the clock report does, at ss without the
analysis derates, and lists the edits that the round then routes with its
repairs. A tap whose flops come after 3.94 ns gives back its last delay
cell, and a leaf gate whose flops come more than 0.47 ns ahead of the
latest flop gets one:

.. code-block:: text

   balance: core_clk leaf sinks from 3.389 to 3.979 ns at ss
   balance: 2 taps give back a delay cell, latest then 3.935 ns; 134 leaf gates get one

The tree of R14l met both limits. Its round ended on one slew miss of
4.51 ns at ``load_slew95806/A``, a net of 368 um half perimeter in the
channel at x 1,550 um with 5,195 um of wire, a detour as in R14g that
the once-only reroute did not reach.

Release layout with the chirp-control repair (R14m)
---------------------------------------------------

R14m is ``make r14-layout`` with the window of 0.36 ns and the balance on
the RTL with ``eco/rtl14b.patch``. The tree stage put 234 delay cells at
leaf gates, the balance took back 9 tap delay cells and added none at the
gates, and the closing round met its rules in two passes:

.. code-block:: text

   eco: before setup 0.155 ns, hold 0.046 ns, 58 slew and 14 capacitance misses
   balance: core_clk leaf sinks from 3.483 to 3.984 ns at ss
   balance: 9 taps give back a delay cell, latest then 3.940 ns; 0 leaf gates get one
   eco: closing pass 1, setup 0.347 ns, hold 0.050 ns, 98 slew and 7 capacitance misses
   eco: closing pass 2, setup 0.346 ns, hold 0.050 ns, 2 slew and 1 capacitance misses

.. code-block:: text

   figure                    before    after
   changed_cells             0         1773
   rerouted_nets             0         2853
   closing_passes            -         2
   setup_slack_ns            0.155     0.347
   hold_slack_ns             0.046     0.050
   slew_misses               58        0
   capacitance_misses        14        0
   router_violations         -         0
   antenna_violations        -         0

The first build of R14m ran in a separate checkout at the state of commit
8fce5f6 with an older comment in ``flow/clock_balance.tcl``. ``make
signoff`` of commit 8fce5f6 ran the closing round again, because its
inputs' content had changed, and gave the routed DEF again (sha256
32ad78bd...). The closing round still depends on where its repairs fall:
R14j and R14l took seven passes, and R14l ended on a detour that it did
not reach.

Sign-off of R14m
----------------

``make signoff`` of commit 1d90a71 ran on the build of R14m, where the
closing round ran again (its scripts' content had changed by a comment)
and gave the same routed DEF. ``signoff run signoff/pnc14.toml --record``
(signoff 1.6d, 60 minutes) printed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, equiv, antenna, mutants,
         coverage, grid, crossings, macros, gatesim, parasitics, electrical, corners,
         slack, rtl, power, lvs, ir, exceptions, clocks, sdc, constrained, routing,
         drc, goals
   N/A   frozen, rebuilt, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS pnc14: 29 passed

   setup_slack_ns=0.34686 hold_slack_ns=0.050413 die_area_um2=9.8917e+06
   cell_area_um2=1.6804e+06 power_mw=344.36 ir_drop_pct=0.123 clock_slew_ps=141.784

The mutant check passed at 93.3% (28 of 30) with two survivors: FIFO 1's
head valid during a flush, as in release 1.3, and a new one in the
repaired sequencer, ``last_par`` inverted in the window hold of
``close_now``. The sign-off bench has no chirp whose members are all
dropped inside its window; ``chirp_window_hold`` (commit cf70c8b) fails on
that mutant and on its mirror in the other entry, each applied to a copy
by hand, and passes on the RTL.

A first ``make signoff``, of commit 8fce5f6, had stopped 23 checks of the
sign-off command with ``there is no file
build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef``:
``signoff/pnc14.toml`` named the SRAM LEF of the build of ``rtl/``, which
R14i's sign-off had found in a build folder that held both. Commit 1d90a71
names release 1.4's own copy.

The project's own checks of ``make signoff`` on R14m:

.. code-block:: text

   clock report               every target met at ss, tt and ff; core_clk 3.965 ns, skew 0.481 ns at ss
   scan shift simulation      passed, 24 chains of up to 1,278 cells, 30,657 scan flops, 2 lock-up latches
   floorplan check            0 failed (55.3% before placement, 58.0% placed, aspect 1.13)
   SRAM pin slew              0 of 252 pins over 0.040 ns at ss, worst 0.0378 ns
   views check                559 pins and 908 shapes alike, models within 0.010 ns
   at-speed, routed netlist   234,608 captured bits equal at ss and at ff
   at-speed, RTL              passed
   four-state simulation      passed
   fold and equivalence       2,684 copies of 720 leaf gates folded, EQUIVALENT
   clock-gating checks        setup +0.998 ns at ss, hold +0.449 ns at ff
   half-cycle macro read      setup +2.869 ns at ss, hold +4.756 ns at ff, skew 0.277 ns
   dead cells                 39 (6 on antenna diodes only, 33 on nets without a load), 166 with fan-in
   idle power                 198.4 mW of cells under the workload at tt, 23.3 mW (11.8%) between frames
   entry top                  25 of 25 runs passed; the first 8 new runs fail on release 1.3,
                              the last 3 on the RTL before the chirp-control repair
   flow report check          0 failed

``make signoff`` exited 0 after 114 minutes. The entry top's fourth new
run, ``chirp_window_hold``, came after commit 1d90a71; CI runs it with the
others.

``signoff run signoff/pnc14.toml --release --out build/signoff/pnc14_release``
then ran on the same build, started when the record run had passed and
beside the own checks (77 minutes):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pnc14: 30 passed; not applicable: frozen, rebuilt, levels, faults
