Leaf clock gates (R12a to R12k)
===============================

Release 1.2 puts the storage that is written a word at a time behind leaf
clock gates (specification, Leaf clock gates and Power). R11's power by
unit and kind, and the estimate from which the gated groups were chosen,
are in the run record on R11's power (``runs/power_r11.rst``). Every run
below is the whole flow at full size from synthesis, at 4 threads, and
core_clk figures are at ss. The tree stage reads estimated wires, the
clock report the finished layout extracted.

.. list-table::
   :header-rows: 1

   * - Run
     - Build inputs
     - Flops a gate
     - Tree stage, latest tap (ns)
     - Delay cells
     - Routed insertion (ns)
     - Routed skew (ns)
   * - R11
     - 3515c37
     - no leaf gates
     - 3.846 (latest sink 3.888)
     - 515
     - 3.794
     - 0.464
   * - R12a
     - RTL 1e3dec4, layout dbff197
     - 24
     - 4.826
     - 1,572
     - not routed
     - not routed
   * - R12b
     - RTL ca91612, layout f688e7d
     - 8
     - 4.454
     - 1,226
     - not routed
     - not routed
   * - R12c
     - 2318184
     - 8
     - 4.053
     - 916
     - 4.082
     - 0.973
   * - R12d
     - tree of 346207f, ECO of 2318184
     - 8
     - 3.970
     - 1,084
     - 3.937
     - 0.596
   * - R12e
     - 346207f
     - 8
     - 3.970
     - 1,084
     - 3.938
     - 0.598
   * - R12h
     - RTL b5815b2
     - 8, one RTL gate a word
     - 4.066
     - not recorded
     - 4.105
     - 0.648
   * - R12i
     - 5e1cbb5, rebuilt from 436ac56
     - 8, one RTL gate a word
     - 3.966 (latest sink 4.001)
     - 1,312
     - 3.891
     - 0.582
   * - R12j
     - 4e640f3 (side branch)
     - 8, one RTL gate a word
     - 3.914 (latest sink 3.939)
     - 1,321
     - 3.992
     - 0.750
   * - R12k
     - 7bbc0a0 (side branch)
     - 8, one RTL gate a word
     - 4.027 (latest sink 4.064)
     - 1,638
     - 4.011
     - 0.700

Gates of 24 flops (R12a)
------------------------

The first RTL gave each bank word one gate of 24 flops, each FIFO entry six.
Placement spreads a word's flops over the bit columns of the read
multiplexer, 170 to 270 um for one word, so a gate drove about 0.12 pF and
took 0.9 ns at ss with a 0.98 ns edge. The tree builder balanced the rest
of each tap to the gated words, and the tree stage gave core_clk 4.826 ns
with 1,572 delay cells. The run stopped at the tree stage.

Gates of eight flops (R12b)
---------------------------

``pnc_gated_register`` puts at most eight flops behind a gate (2,504
gates). The tree stage gave 4.454 ns: the builder drove the gates two or
three buffer levels below each tap, and the gate then added about 0.5 ns.
Trials on the same placement, each at the tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk latest tap at ss (ns)
     - Taps
   * - Gates under the builder's tree (R12b)
     - 4.454
     - 159
   * - Taps with gates alone left without a builder's tree
     - 4.439
     - 159
   * - Gates on the tap's own net, the builder on the flops alone
     - 4.431
     - 159
   * - Gates driven by inverters of their own at their centroids
     - 4.377
     - 122
   * - Gates on the tap's net, a gate counting twice its flops in the tap split
     - 4.152
     - 289
   * - Three times its flops, gates sized to ``sdlclkp_4`` (R12c)
     - 4.053
     - 354
   * - Four times its flops
     - 4.215
     - 442

Heavier weights give more and lighter taps, until the distribution grows a
stage. R12c was routed.

Routed trials (R12c, R12d, R12e)
--------------------------------

R12c's clock report gave core_clk insertion 4.082 ns and skew 0.973 ns at
ss. On a tap with few flops the builder put no buffer between the tap and
its flops, while the gates on the same net made the tap look late to the
tap balance, so those flops came about 0.5 ns early
(``u_extractor0.u_cordic.z[4]`` at 2.92 ns). In R12d the gates and the
flops of a tap get tap inverters apart, fed from one net, and the tap
balance delays each. Its tree stage gave 3.970 ns (198 tap points, 1,084
delay cells) and the routed layout 3.937 ns with skew 0.596 ns at ss.
R12d's ECO round ended at -0.596 ns setup, because a repeater that the
antenna repair put in drove a 0.64 pF wire and took 2.55 ns
(``u_regs.set_window[6]`` to ``u_sequencer.in_window``); R12c had left a
met3 clock line into a tap delay cell over its side-area ratio (495 against
400), which the repair could not reach under dont_touch. R12e repairs
antennas with diodes alone and opens the nets of the antenna report for a
second pass.

R12e
----

The flow ends with setup +0.017 ns and hold +0.063 ns over func, shift and
capture on its own extraction, with no router, antenna, slew or
capacitance miss. The core_clk tree has 198 tap points, 1,570 tree
inverters and 1,084 delay cells (R11: 172, 832 and 515), and the 2,504 leaf
gates stand on 2.97 to 3.47 ns at ss, about one gate delay ahead of their
flops. The sign-off command's ``slack`` and ``electrical`` checks on this
build (``--only slack,electrical,clocks``) passed.

``make gate-timing`` gives the worst clock-gating checks at the leaf gates'
enables:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - Endpoint
     - Startpoint
   * - func, capture
     - setup at ss
     - +1.563
     - ``u_out_fifo1.g_entry[0].u_entry.g_part[12].u_gate.u_cell/GATE``
     - ``u_out_fifo1.wr_bin[0]``
   * - func, capture
     - hold at ff
     - +0.449
     - ``u_extractor3.g_tap[14].u_tap.g_part[3].u_gate.u_cell/GATE``
     - ``u_extractor3.line_tag[14]``

The worst setup check is the FIFO's write enable, which takes the full
compare of the write and synchronized read pointers (5.97 ns of logic and
wire) and launches at 3.957 ns from a flop of the late east taps, while
the gate's clock arrives at 2.895 ns::

    u_out_fifo1.wr_bin[0]$_DFF_PN0_/CLK (sdfrtp_2)          3.957
    ...  fa_2, fa_2, xnor2_1, nand4_1, or2_1, nor3_1
    load_slew53670/X (buf_12), 22 loads                     9.904
    u_out_fifo1.g_entry[0].u_entry.g_part[12].u_gate.u_cell/GATE  9.929
    data required time                                     11.492
    slack (MET)                                             1.563

Clock-pin slew (R12e, R12f)
---------------------------

The sign-off's ``clocks`` check on R12e (run on the same build with
``--only slack,electrical,clocks``) failed the clock-pin slew at tt: 218.17
ps at ``u_extractor0.g_sums[1].u_sums.g_part[4].bits[0]``, with 96 of
30,495 pins over the 150 ps limit in func mode (and the same 96 in shift
and capture). Every pin over the limit sits behind a leaf gate of an
estimate bank word or a line-fit sum, whose eight flops the placement
spreads over 130 to 330 um (the layout's own count at tt: 24 gates at 140
ps or more, the worst at 223 ps with a net of 333 um). ``slack`` and
``electrical`` passed on the same run.

R12f (side trial on commit ace88cf, not on main) moves each flop that
stands more than 45 um from its gate's centroid in to 45 um before the
tree, 1,703 flops in all. The tree stage gave 3.967 ns, and the worst
clock-pin slew at tt fell to 166 ps, with 24 gates still at 140 ps or more.
The ECO round ended at -0.097 ns setup with two slew misses and one
capacitance miss: two repair buffers of its closing passes drove nets with
3.06 and 2.03 ns edges, as the antenna repeater of R12d had. R12f is
therefore not taken. The slew miss stays open on R12e.

R12g (side trial, not on main) gives the bank words and the line-fit sums
four flops a gate (4,104 gates in all) on the flow of R12e. No clock pin
reaches 140 ps at tt by the layout's own count, and the ECO round ends at
+0.259 ns setup, but the tree stage gave 4.133 ns, and the routed layout
4.089 ns insertion and 0.651 ns skew at ss: twice the gates per tap made
the tap nets slower. Counting such a gate as 24 flops in the tap split, as
R12e's gates count, gave 4.265 ns at the tree stage with 2,571 delay cells.
The gate count, the weight of a gate in the tap split and the tap
inverters have to be set together.

Clean build of R12e
-------------------

``make signoff`` on a clean clone of commit eeac837 (the build inputs of
346207f) beside the locked limits rebuilt R12e with the same figures as
the builds above, and the sign-off command gave::

    FAIL  clocks       24 of 27 items passed, 2613 s
            fail slew/func/tt_025C_1v80: 218.17 ps (at most 150),
                 u_extractor0.g_sums[1].u_sums.g_part[4].bits[0]$_DFF_P_/CLK; 96 of 30495 pins over
    ...
    figures: ... die_area_um2=9.9474e+06 cell_area_um2=1.6191e+06 power_mw=334.99
             setup_slack_ns=0.018169 hold_slack_ns=0.064958
    SIGNOFF FAIL pnc (not signed off): 28 passed; failed: clocks;
             not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them equiv, rtl, gatesim, mutants,
coverage, slack, electrical, power, ir, drc, lvs, routing and goals.

Every own check of the project passed on the same clone. The idle power
report (``make idle-power``) gave::

    load  334.99 mW in all, 145.97 mW macros, 189.02 mW cells
    idle   95.13 mW in all,  70.25 mW macros,  24.88 mW cells
    Idle cell power is 13.2% of load, against the limit of 15%.
    Below the branch gates      5782 instances  83.986 mW load  12.161 mW idle
    Of these, tap balance cells 1084 instances   9.225 mW load   1.301 mW idle

Before and after
----------------

.. list-table:: R11 (3515c37), R12e (eeac837) and R12i (436ac56), whole sign-off and own checks of a clean clone
   :header-rows: 1

   * - Figure
     - R11
     - R12e
     - R12i
   * - Standard-cell power under the workload at tt
     - 301.61 mW
     - 189.02 mW
     - 189.81 mW
   * - Standard-cell power between frames
     - 24.17 mW (8.0%)
     - 24.88 mW (13.2%)
     - 22.11 mW (11.6%)
   * - Clock trees below the branch gates, load and idle
     - 96.9 and 12.0 mW
     - 84.0 and 12.2 mW
     - 84.4 and 11.0 mW
   * - Sign-off
     - PASS, 29 checks
     - FAIL on clock-pin slew at tt (218.17 ps, 96 pins), 28 passed
     - PASS, 29 checks, and 30 with the release bars
   * - Setup and hold, worst over modes and corners
     - +0.254, +0.052 ns
     - +0.018, +0.065 ns
     - +0.268, +0.060 ns
   * - core_clk insertion and skew at ss
     - 3.794, 0.464 ns
     - 3.938, 0.598 ns
     - 3.891, 0.582 ns
   * - Synthesized cells
     - 103,175
     - 109,675
     - 107,525
   * - Placed cells (fill, tap and decap left out)
     - 127,714
     - 134,285
     - 136,185
   * - Standard-cell area
     - 1.757 mm2
     - 1.619 mm2
     - 1.648 mm2
   * - Die area
     - 10,180,007 um2
     - 9,947,436 um2
     - 9,884,875 um2
   * - Scan flops with enable (``sedfxtp_1``)
     - 21,507
     - 2,520
     - 2,179 (2,520 of all sizes)

R12e met the power target of 256 mW with 67 mW to spare, but between
frames it was 0.68 mW over R11's 24.2 mW, and its clock-pin slew at tt
failed. R12i, the release layout, meets both power targets (189.8 mW under
load, 66 mW under the target and 50 mW under the aim of 240 mW, and
22.1 mW between frames) and every target held from release 1.1.

Split gates and gated ingest stages (R12h, R12i)
------------------------------------------------

Three things were open on R12e: the clock-pin slew, 0.68 mW too much
between frames, and the run time of the simulations. The sign-off bench
took 76 s and its mutant runs 2,137 s, against 39 s and 236 s on R11,
because every leaf gate is a clock of its own in the simulator, and CI
took 43 minutes. Its own split of the idle window against R11's
(``checks/power_split.tcl`` on each database with its idle activity) put
0.45 mW of the rise in the ingest ports, which copy the sample pins that
the workload keeps toggling while no valid word arrives, and 0.21 mW in the
always-enabled tree. Leakage and the leaf gates, which stop with their
lanes, added nothing.

Commit b5815b2 gives each gated word one leaf gate in the RTL and gates
the ingest's second and third data stages. The layout splits the gates as
the plan's section on leaf clock gates says. On that RTL the bench takes
29 s, coverage 33 s and the mutant runs 268 s, with the same two
survivors (``signoff run --only bench``, ``coverage`` and ``mutants`` on
the working tree of the commit).

R12h is the first layout of that RTL, with 3,208 leaf gates after the
split, of which 672 cut by place. It met the slew and the idle target
(``make idle-power``: 194.02 mW of cells under load, 22.50 mW between
frames, 11.6%), but the routed tree gave 4.105 ns insertion and 0.648 ns
skew at ss. Its tree stage put the latest taps of the rotator branch 0.18
ns later than R12e's: a strip of taps from the die centre to the east edge
had its node beside the branch gate, which cost one stage and, by parity,
a second one at the taps. The tree trials on R12h's placement, each judged
at the tree stage:

.. list-table:: Tree trials on R12h's placement, latest tap as built (ns at ss)
   :header-rows: 1

   * - Change
     - Latest tap
   * - R12h as routed (quarters about one median point)
     - 4.066
   * - Root inverters of four parts each under the branch gate
     - 4.246
   * - Tap cells as buffers where the parity was wrong
     - 4.252
   * - Parts begin with a buffer (a fifth of an inverter's input)
     - 4.279
   * - Small flop groups of a tap driven directly
     - 4.119
   * - At most eight gates a tap inverter
     - 4.071
   * - Taps halved along the longer side, then again
     - 4.054
   * - Halves, repeaters every 1000 um
     - 3.964
   * - Halves, nodes kept 300 um from their parents
     - 3.977
   * - Halves, 1000 um, nodes kept clear, late taps give back a cell
     - 3.966 (clock trial 3.983, skew 0.608)

Every change that added load where a tap or node fans out made the tree
slower, because a ``clkinv_16`` input takes 38 fF. The last row is the
flow of R12i. A side trial of R12e's RTL with the cut by place alone gave
3.976 ns and 0.620 ns skew routed, and 151 ps at tt on one FIFO gate.

The checker of the own equivalence run found no relation for the copies'
latches within its 1,080 s budget (INCONCLUSIVE, on the side trial's tree
stage netlist). The fold of ``checks/fold_leaf_gates.py`` traced all 2,584
copies of R12h's routed netlist to their gates' sources and gave a netlist
that the checker proved EQUIVALENT in 54 s. The sign-off's ``equiv`` check
passed on R12h's netlist with the copies in place (99 s).

R12i (commit 5e1cbb5, layout flow of 2d79640) routed with::

    core_clk  ss  insertion 3.891 ns  skew 0.582 ns
    core_clk  tt  skew 0.335 ns  clock-pin slew at most 0.138 ns
    core_clk  ff  skew 0.227 ns
    flow check: setup +0.269 ns, hold +0.060 ns, no slew, capacitance,
                router or antenna miss

Core width (R12j, R12k)
-----------------------

The floorplan check measured 53.0% utilization on R12i, just
below its band of 55% +-2 points, while the floorplan script had sized the
core for 55%. The check counted the plain flops of the floorplan's DEF,
and the script counts the scan flops that replace them in the next stage,
as the Floorplan document defines utilization. The two counts differ by
about two points on every layout, and R11 had passed the check at 53.1%.
Two trials sized the core on the plain cells instead:

.. list-table:: Narrower cores, whole flow from synthesis (ss)
   :header-rows: 1

   * - Run
     - West region
     - Core
     - Utilization (plain cells, scan flops in)
     - ECO round
     - Routed insertion, skew (ns)
   * - R12i
     - 809.5 um
     - 3323.0 x 2934.9 um
     - 53.0%, 55.3%
     - setup +0.269, hold +0.060, no misses
     - 3.891, 0.582
   * - R12j (west least width 650 um)
     - 681.8 um
     - 3204.8 x 2934.9 um
     - 55.0%, 57.0%
     - setup -1.165, 89 slew and 13 capacitance misses after two closing
       passes
     - 3.992, 0.750
   * - R12k (west least width 720 um)
     - 720.0 um
     - 3229.7 x 2934.9 um
     - 54.5%, 56.5%
     - setup +0.438, hold +0.073, no misses
     - 4.011, 0.700

In R12j the closing passes of the ECO round grew the slew misses from 100
to 133 and 177: the repair buffers stood in the 80 um gap between the west
and middle macro columns, and their nets (``u_regs.status_hold`` among
them) reached 2 to 4.9 ns edges on extracted wires. In both trials the
earliest core_clk sinks are extractor words in the narrower west region
(3.24 and 3.31 ns) and the latest are a ring's write strobe and a
rotator's phase register (3.99 and 4.01 ns). In R12k the latest tap of the
tree stage drives a macro clock pin and flops 300 um apart through two
buffer levels, 0.64 ns from the tap to its sinks. Neither was taken
further. The check now takes the utilization on the scan stage's DEF
(commit 436ac56), where R12i fills 55.3%, and R12i stays the layout of
release 1.2.

Release build
-------------

``make signoff`` ran on a clean clone of commit 436ac56 beside the locked
limits with an empty build folder, from 15:23 to 17:43 (139 minutes, exit
0). Its layout is R12i: the routed DEF has the same sha256 (743c181b8bbb)
as the build of 5e1cbb5. The sign-off command's record run ended with::

    PASS  slack        63 of 63 items passed, 1630 s
    PASS  clocks       27 of 27 items passed, 2414 s
    PASS  routing      6 of 6 items passed, 2936 s
    PASS  drc          3 of 3 items passed, 3285 s
    figures: ... die_area_um2=9.8849e+06 cell_area_um2=1.6477e+06
             power_mw=335.78 setup_slack_ns=0.26838 hold_slack_ns=0.06015
    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and renewed ``runs/signoff.csv`` without a change. The own checks that
followed all passed::

    PASS clock-core-insertion: core_clk insertion 3.891 ns at ss, limit 4.0
    PASS clock-core-skew: core_clk skew 0.582 ns over 29360 sinks at ss, limit 0.6
    PASS clock-scan-skew: scan_clk skew 0.584 ns over 30503 sinks at ss, limit 0.6
    PASS floorplan-utilization: cells and macros fill 55.3% of the core with
         the scan flops in, before placement, target 55%
    PASS sram-pin-slew: 0 of 252 switching SRAM address and mask pins over
         0.040 ns at ss, worst 0.0374 ns
    ATSPEED PASS (netlist at ss and at ff, 233472 captured bits, 0 wrong)
    fold: 2584 copies of 624 leaf gates folded
    equiv: EQUIVALENT after 71 s
    load  335.78 mW in all, 145.97 mW macros, 189.81 mW cells
    idle   92.36 mW in all,  70.25 mW macros,  22.11 mW cells
    Idle cell power is 11.6% of load, against the limit of 15%.
    func  setup slow 1.613 ns at u_out_fifo1.g_entry[2].u_entry.u_gate_11.u_cell/GATE
    func  hold  fast 0.381 ns at u_ingest1.u_mid_data.u_gate_3.u_cell/GATE
    flow check: 0 failed

``signoff run signoff/pnc.toml --release --out build/signoff/pnc_release``
then ran on the same build, from 16:34 to 17:35 (61 minutes), beside the
own checks of ``make signoff``, which read the build and do not write the
layout::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst clock-gating checks are those above: the setup check at an
output FIFO entry's gate, with its enable path from the FIFO's
``wr_seen_bin`` flops, and the hold check at an ingest stage's gate, whose
enable is the lane's ``in_valid`` flop.
