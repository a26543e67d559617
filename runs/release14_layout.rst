Release 1.4 layout (R14f to R14i)
=================================

The ECO of release 1.4 on R13e did not close (run record Chirp control ECO
on R13e), so release 1.4 is laid out anew: the flow of release 1.2 runs on
the patched RTL of ``build/eco14/src`` (release 1.3's and release 1.4's RTL
patches on ``rtl/``) into ``build/r14``, with ``make r14-layout``. Every
run below synthesized the same netlist and reached the same routed DEF at
the finishing stage (``8_final.def`` sha256 7e3edf0d...); they differ in
the closing round (``flow/eco.tcl``) alone. R14f, R14g and four of the
trials of R14h ran in a separate checkout with the copy of the sources in
another folder; the netlist and the finished DEF were byte for byte those
of ``make r14-layout``, and a closing round that both ran printed the same
figures in each pass. R14i is ``make r14-layout`` of commit dc55a6e.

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
