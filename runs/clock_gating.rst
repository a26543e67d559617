Leaf clock gates (R12a to R12e)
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

.. list-table:: R11 (3515c37) against R12e (eeac837), whole sign-off and own checks of a clean clone
   :header-rows: 1

   * - Figure
     - R11
     - R12e
   * - Standard-cell power under the workload at tt
     - 301.61 mW
     - 189.02 mW
   * - Standard-cell power between frames
     - 24.17 mW (8.0%)
     - 24.88 mW (13.2%)
   * - Clock trees below the branch gates, load and idle
     - 96.9 and 12.0 mW
     - 84.0 and 12.2 mW
   * - Sign-off
     - PASS, 29 checks
     - FAIL on clock-pin slew at tt (218.17 ps, 96 pins), 28 passed
   * - Setup and hold, worst over modes and corners
     - +0.254, +0.052 ns
     - +0.018, +0.065 ns
   * - core_clk insertion and skew at ss
     - 3.794, 0.464 ns
     - 3.938, 0.598 ns
   * - Synthesized cells
     - 103,175
     - 109,675
   * - Placed cells (fill, tap and decap left out)
     - 127,714
     - 134,285
   * - Standard-cell area
     - 1.757 mm2
     - 1.619 mm2
   * - Die area
     - 10,180,007 um2
     - 9,947,436 um2
   * - Scan flops with enable (``sedfxtp_1``)
     - 21,507
     - 2,520

The power target of 256 mW is met with 67 mW to spare. Between frames
R12e stays within 15% of its load but is 0.68 mW over R11's 24.2 mW, and
the clock-pin slew at tt fails, so release 1.2 is not signed off.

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
