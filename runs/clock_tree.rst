core_clk tree after the branch gates (R8, R9)
==============================================

Up to R5 the tree builder built the whole core_clk tree below the seven
branch gates. It balanced the branches by delaying the fast ones ahead of
their gates (gate inputs from 0.67 to 1.74 ns at ss), which kept the
insertion near the 4.0 ns limit, and it held the leaves to a slew aim of
0.25 ns at ss. The two pulled against each other, and R4 ended with
4.005 ns of insertion and 563 clock pins over 150 ps at tt.

Design
------

The trunk, the clock mux and the branch gates are as before. Behind each
gate the flow now places the distribution itself (``flow/clock_tree.tcl``,
read by ``flow/cts.tcl``):

* The gate's sinks are split into quarters until a group holds at most 300
  sinks within 450 um. A group of fewer than 30 sinks joins the nearest
  group within 300 um. This gives 255 taps over the seven gates.
* The gate drives one ``clkinv_16`` beside it. The taps are split into
  quarters about their median point until a part holds at most four. Each
  node stands at the point of its taps' box nearest to its parent, and each
  part starts with an inverter at its node, with repeaters at most 900 um
  apart on a path clear of the macro halos. A tap ends in an inverter of
  its own, and in one more where the count would leave it inverted.
* Tree nets that reach more than 100 um are routed on met3 and met4 with a
  double-width, double-spacing rule (``create_ndr``, ``assign_ndr``), 507
  nets in all.
* The tree builder builds only the leaf trees under the tap nets, with a
  slew aim of 0.2 ns at ss. The out_clk gates and the reg_clk mux keep
  their builder trees.
* A tap whose latest sink comes early gets ``clkbuf_2`` delay cells ahead of
  it. The target is the latest tap as built. A cell goes in only where the
  gap holds its whole delay, 0.38 ns for the first cell, which drives the
  tap inverter's 38 fF input, and 0.15 ns for each further cell.

The slowest path of T10 at the tree stage (ss, estimated wires, no derate)
against the budget of the specification:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
     - T10 (ns)
   * - Port and trunk to the mux
     - 0.6
     - 0.75
   * - Clock mux and branch gate
     - 0.85
     - 0.84
   * - Gate to the tap output, eight inverters
     - 1.3
     - 1.75
   * - Leaf tree under the tap
     - 0.8
     - 0.51
   * - Total
     - 3.55
     - 3.85

Attempts
--------

Each attempt is the tree stage on the placement of R5, rebuilt from commit
5f4ad99, whose commits after R5 changed documents only. Each is read by
``checks/clock_report.tcl`` on estimated wires. A probe is the stage up to
the tap balance, without the scan clock balance and repair. The stage
figure is the stage's own latest tap, with the 5% late derate of the
constraints, in which the tap balance also works.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Insertion, skew at ss (ns)
     - Clock-pin slew at tt (ns)
     - At tt, ff (ns)
   * - R5
     - tree builder below the gates, slew aim 0.25 ns
     - 4.042, 0.315
     - 0.208
     - 2.349 / 0.185, not run
   * - T1
     - binary tree of taps, a node within 60 um shares its parent's
       inverter, slew aim 0.2 ns
     - 4.992, 0.262
     - 0.138
     - 2.837 / 0.151, not run
   * - T2
     - binary tree, every tap 14 inverters below its gate
     - 4.681, 0.403
     - 0.138
     - 2.735 / 0.224, not run
   * - T3
     - quarter tree, an inverter at each node, repeaters every 650 um,
       balance target fixed (probe)
     - 4.131, 0.412
     - 0.138
     - 2.396 / 0.234, not run
   * - T4
     - repeaters every 900 um (probe)
     - 3.938, 0.408
     - not run
     - not run
   * - T5
     - taps of 300 um, small groups join within 150 um (probe)
     - stage figure 4.280
     - not run
     - not run
   * - T6
     - a part within 150 um hangs on its parent's net, up to 8 inputs
       (probe)
     - stage figure 4.486
     - not run
     - not run
   * - T7
     - T3 with the first delay cell at 0.38 ns
     - 4.065, 0.421
     - 0.138
     - 2.365 / 0.252, 1.681 / 0.192
   * - T8
     - T4 with the first delay cell at 0.38 ns and leaf clusters of
       120 um
     - stage figure 4.139
     - not run
     - not run
   * - T9
     - each macro clock pin a tap of its own
     - stage figure 4.180
     - not run
     - not run
   * - T10
     - T4 with the first delay cell at 0.38 ns
     - 3.894, 0.415
     - 0.138
     - 2.266 / 0.255, 1.607 / 0.192

T1 was the partial attempt found in the working tree. Its taps ended at
5.12 ns on the stage figure with 1,974 delay cells, because the balance
target rose every round: the first delay cell in front of a tap takes 0.33
to 0.37 ns, against a step of 0.15 ns, so each round overshot and set a new
latest tap. The depth from gate to tap ranged from 3 to 11 inverters.
Holding every tap at the same depth (T2) did not equalize the delay, since
short stages take 0.10 ns and loaded ones 0.27 ns, and it made the tree
deeper.

The quarter tree (T3) cut the deepest path to nine inverters, and the
target was fixed to the tree as built. The first delay cell still overshot
the gap that let it in, which lifted 150 taps to 4.13 ns, above the latest
tap as built. T7 lets the first cell in only where the gap holds it.

The latest taps of T4 and T10 lie in the north-east corner on the rotator
gate, eight inverters below it: the 32 read-data flops of ring 0 with one
macro clock pin (3.85 ns) and four taps of 200 to 282 sinks (3.78 to
3.84 ns). 187 of the 255 taps were delayed to meet them, and the latest sink
after the balance is at 3.894 ns. Where a row of 32 flops beside a ring
macro shares its tap with macro clock pins up to 700 um away, the tree
builder gives those 33 sinks a leaf tree of three levels (0.53 to 0.70 ns,
against 0.25 to 0.30 ns for a tap of 250 sinks in one place)::

    [INFO CTS-0010]  Clock net "core_clk_tree_614_net" has 33 sinks.
    [INFO CTS-0901]  Latency 693.4 - 697.0 ps, skew 3.6 ps, largest slew at a register 59.3 ps, wire 1715 um

Giving each macro clock pin a tap of its own (T9) removed those trees but
added 22 taps, mostly to the rotator gate, whose far taps then lay one
level deeper, and the latest tap came later. Smaller taps (T5) and shared
nodes (T6) failed the same way, the second because every shared
``clkinv_16`` input adds 38 fF to the net. Larger leaf clusters (T8) made
the leaf trees slower, not faster.

Slow clock pins of R5
---------------------

The clock pins over 150 ps at tt were read on the routed database of R5
(extracted, typical rules, rising edge). Of 259 leaf drivers with a pin over the limit,
206 are ``buf_6`` and 16 ``clkbuf_8`` that the builder chose for clusters of
24 sinks over 80 to 175 um at the 0.25 ns aim, each pin 0.150 to 0.169 ns.
The worst pins are macro clock pins on leaves of one or two sinks that the
builder sized down to ``buf_1`` or ``clkbuf_1`` (0.17 to 0.23 ns). The slew
aim is now 0.2 ns at ss. The macro clock pins of T10 still sit on leaves of
one sink (five of them on ``clkbuf_1``), but their slew is at most 0.137 ns
at tt, and no clock pin of T10 is over 150 ps by the same reading.

Routed result
-------------

T10 was taken through the whole flow from the tree stage on, on the
placement of R5, with the tree of commit fdc8691. After the per-group
reset release (R6) landed, the same tree was built on R6's placement as R8
(the scripts of commit cd9942c with that tree, from the tree stage on). R5 and R6 are
the tree builder's trees on the same two placements. All four are read by
``make clock_report`` (extracted, each corner's rules) and the flow's own
reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - T10
     - R6
     - R8
   * - core_clk insertion at ss (ns, limit 4.0)
     - 3.980
     - 3.959
     - 4.058
     - 4.117
   * - core_clk skew at ss, tt, ff (ns, limit 0.6)
     - 0.485, 0.271, 0.169
     - 0.516, 0.279, 0.186
     - 0.458, 0.221, 0.181
     - 0.574, 0.327, 0.221
   * - core_clk insertion at tt, ff (ns)
     - 2.222, 1.477
     - 2.229, 1.516
     - 2.225, 1.506
     - 2.330, 1.598
   * - Trial at the tree stage, insertion and skew at ss (ns)
     - 4.042, 0.315
     - 3.894, 0.415
     - 4.077, 0.288
     - 4.034, 0.432
   * - Largest clock-pin slew at tt (ns)
     - 0.228
     - 0.137
     - 0.206
     - 0.137
   * - out_clk insertion and skew at ss (ns)
     - 2.122, 0.143
     - 1.978, 0.143
     - 2.120, 0.152
     - 2.123, 0.224
   * - reg_clk and scan_clk skew at ss (ns)
     - 0.102, 0.485
     - 0.024, 0.516
     - 0.166, 0.458
     - 0.051, 0.574
   * - Flow's worst setup and hold after the ECO, all views (ns)
     - +0.342, +0.112
     - +0.146, +0.062
     - +0.043, +0.070
     - +0.014, +0.072
   * - Router DRC, overflow, antennas
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Placed cells (clock cells)
     - 124,480 (1,757)
     - 125,852 (2,279)
     - 123,127 (1,948)
     - 124,217 (2,293)
   * - Area, cells and macros without taps and fill (mm2)
     - 5.69
     - 5.74
     - 5.67
     - 5.73

The sign-off's ``slack`` and ``clocks`` checks were run on T10
(``signoff run --only slack,clocks``). Slack passed 63 of 63 items
(setup +0.362 ns, hold +0.052 ns in capture at ff), and clocks passed 27
of 28::

    slew/func/tt_025C_1v80: 127.18 ps (at most 150),
        u_extractor0.dot_low[9]$_DFF_P_/CLK; 0 of 30480 pins over
    fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row
        pnc:clocks:slew/*/tt_025C_1v80: remove the row

The inputs that its report lists were hashed when the run ended, after the
build folder had been replaced by R6's for R8, so they name R6's DEF. The
layout that it timed is T10's, exported at its start. The ``clocks`` check
alone on R8 (``signoff run --only clocks``) gave the same verdict, with
127.17 ps at ``u_extractor0.line_q[119]`` and 0 of 30,495 pins over in func,
so the slew row leaves ``signoff/pending``. The clock report of R8 at ss::

    clock     class   sinks  min_ns  mean_ns  max_ns  skew_ns  slew_max_ns
    core_clk  leaf    29360  3.543   3.892    4.117   0.574    0.223
    core_clk  gate        8  0.686   1.024    1.073   0.387    0.173
    core_clk  macro      28  3.626   -        4.011   -        0.223
    core_clk  enable      6  3.862   -        3.930   -        0.113
    FAIL clock-core-insertion: core_clk insertion 4.117 ns at ss, limit 4.0
    PASS clock-core-skew: core_clk skew 0.574 ns over 29360 sinks at ss, limit 0.6

The tree fixes the clock-pin slew on both placements, with margin, and it
met the insertion limit on R5's placement (3.959 ns), but not on R6's
(4.117 ns, against 4.058 ns for the tree builder's tree). Neither build
reaches the aim of 3.8 ns. The routed tree comes 0.07 to 0.08 ns later
than its trial and 0.10 to 0.14 ns wider, where the tree builder's tree
came earlier, because the delay cells of the tap balance are chosen on
estimated wires. The slowest path is spent mostly behind the gate: eight inverters to the far corner of the
rotator gate take 1.75 ns against the budget's 1.3 ns, while the trunk,
mux and gate take 1.59 ns against 1.45 ns. The skew costs setup inside a
gate's own tree: the worst core_clk path of T10 (+0.15 ns, func at ss) runs
from ``u_extractor0.mix_q[0]``, launched 0.7 ns after its capturing flop
``u_extractor0.dot_high[17]``, where R5 had +0.34 ns, and R8 keeps only
+0.014 ns of setup.

The next steps are a tap balance on global-route estimates or after
routing, so that the routed tree keeps its trial skew, and fewer inverters
on the long paths of the rotator gate (a wider split at its root).

The clock pins over 150 ps in the section above were counted on the rising
edge with the typical extraction rules. That reading gives 5,569 pins over
on R5, where the sign-off of R4 gave 563 on its own layout, so the count is
this record's own and not the sign-off's.

Not run on T10 or R8: the equivalence check, the scan shift, at-speed and
four-state simulations, the idle power, the whole sign-off, and the
sign-off's ``slack`` check on R8. The attempts
T4 to T9 have no tt or ff trial, and the probes have no scan clock balance
or repair. All the figures rest on the typical-only SRAM model, so the macro
pins' arrivals are estimates.

Released layout (R9)
--------------------

R9 (commit fdc8691) is the tree above on the placement that the SRAM
drivers of R7 give, with the per-group reset release of R6 and the split
scan enable nets of the ECO round. It is the layout of the release. Its
clock report, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss, tt, ff (ns)
     - Skew at ss, tt, ff (ns)
   * - core_clk
     - 4.072, 2.281, 1.561
     - 0.441, 0.238, 0.162
   * - out_clk
     - 1.943, 1.073, 0.730
     - 0.106, 0.056, 0.044
   * - reg_clk
     - 1.648, 0.934, 0.640
     - 0.051, 0.044, 0.038
   * - scan_clk (shift)
     - 4.684, 2.638, 1.791
     - 0.441, 0.283, 0.227

The latest core_clk sink is ``u_rotator1.is_low[17]`` in the rotator
branch (``u_gate[5]``, 7,116 sinks over 74 taps), and the earliest a macro
clock pin at 3.631 ns. At the tree stage the taps spread over 1.681 ns as
built, and 634 delay cells brought them within 0.370 ns of the latest at
4.178 ns (estimated wires, 5% late derate). Sign-off's ``clocks`` check on
R9 passed every item but the slew row that it asked to remove::

    slew/func/tt_025C_1v80: 132.1 ps (at most 150),
        u_estimator.angle_low[3][18]$_DFFE_PP_/CLK; 0 of 30495 pins over

Its ``slack`` check passed 63 of 63 items and ``electrical`` every item but
the pending rows it asked to remove. The core_clk insertion stays listed at
4.072 ns, the third tree to miss 4.0 ns on its own layout.

Fourth tree (R10, R11)
----------------------

The record above left two causes for the 4.072 ns of R9: the wire-bound
parts were slow, and the rotator branch spent most of its time between its
gate and its far taps. The repeated-line trial (``runs/clock_lines.rst``)
gives 0.343 ns per mm for ``clkinv_16`` every 800 um under the double rule
at ss, with the tree's own wire capacitance, so the 2.9 mm from the
rotator gate to its farthest tap should take about 1.0 ns where R9 took
1.75 ns. Walking the latest path of R9's tree at the tree stage shows
where the rest went::

    core_clk_tree_458/A     clkinv_16   1544.7 1482.4   root inverter beside the gate
    core_clk_tree_508/A     clkinv_16   1558.5 1485.1   part inverter, 14 um away, 5 loads
    core_clk_tree_545/A     clkinv_16   3215.9 1066.2   node, 5 loads after 700 um
    core_clk_tree_553/A     clkinv_16   3228.7  470.6   node, 3 loads after 596 um
    core_clk_tree_555/A     clkinv_16   3215.9  380.8   parity inverter behind a 0.40 ns delay cell

Every node of the quarter tree stood at the point of its taps' box nearest
to its parent. The gate lies inside the boxes of most first-level parts,
so two or three fanout stages of 0.24 to 0.26 ns stood at the gate itself
before any wire, and a tap whose count came out odd took a second
inverter with no wire behind it. The trunk's two inverters stood at the
port and at the mux, so the first drove all 1,520 um.

Attempts
~~~~~~~~

Each attempt is the tree stage on R9's placement up to the tap balance.
The stage figure is the latest tap's latest sink with the 5% late derate,
on estimated wires, as in the attempts above.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Stage figure (ns)
     - Taps' spread as built (ns)
     - Delay cells
   * - R9
     - the tree of R9, platform wire values
     - 4.178
     - 1.681
     - 634
   * - U1
     - binary tree whose pairs meet where a delay model makes them equal
       (zero skew by construction)
     - 4.676
     - 1.901
     - 836
   * - U2
     - R9's tree, the gate drives the part inverters itself, trunk cells
       evenly spaced, parity taken by one more repeater on long runs
     - 4.546
     - 1.564
     - 546
   * - U3
     - U2 with the root inverter beside the gate kept
     - 4.193
     - 1.721
     - 655
   * - U4
     - nodes at their taps' median
     - 4.827
     - 2.285
     - 1,322
   * - U5
     - a part whose node falls beside its parent's hands its parts up,
       up to six at a node
     - 4.244
     - 1.771
     - 723
   * - U6
     - every node at least 400 um from its parent toward the median
     - 4.234
     - 1.692
     - 686
   * - U7
     - U5 with up to eight parts and nodes at least 200 um out
     - 4.151
     - 1.675
     - 579
   * - U8
     - the east region's taps on a tree of halves (an H-tree) fed by a
       line from the gate
     - 4.738
     - 2.257
     - 1,264
   * - U9
     - U7 with repeaters every 800 um and taps of up to 400 sinks
     - 4.130
     - 1.604
     - 504
   * - U10
     - U9 on wires estimated from the kit's slow extraction rules
     - 4.010
     - 1.532
     - 449
   * - U11
     - parts handed up at the root only, up to twelve
     - 3.895
     - 1.425
     - 324
   * - U12
     - U11 with runs to busy nodes shortened by 250 um a load
     - 4.096
     - 1.619
     - 447
   * - U13
     - U11 with nodes at least 300 um out
     - 3.879
     - 1.409
     - 301
   * - U14
     - U13 with taps of at most 48 sinks driven by an inverter for each
       cluster of up to 24 sinks within 300 um, without a leaf tree
     - 3.846
     - 1.392
     - 515

On the same wire estimates as U10, R9's own tree reads 4.012 ns, so the
rules alone account for 0.17 ns of the step from U9 to U10. They are the
right estimate, since R9 routed at 4.072 ns against its stage figure of
4.178 ns. The zero-skew tree (U1) and the tree of halves (U8) balance
their taps by making every path as long as the longest, and each level of
a binary tree costs a stage of 0.15 to 0.27 ns whether its wire is long or
not, so the far taps came 0.5 ns later. Medians as nodes (U4) turned paths
back on themselves. Handing parts up everywhere (U5, U7) put eight loads
on far nodes whose nets were already long. What worked was to take the
fanout at the gate in one stage (U11) and to keep later nodes apart
(U13). The full tree stage of U13 gave a trial of 3.888 ns, above the
3.85 ns set for detailed routing. Its latest sinks then hung on a tap of
30 sinks along the ring 1 bank 2 macro, whose leaf tree the builder made
of ten buffers over 908 um (634 to 650 ps)::

    [INFO CTS-0010]  Clock net "core_clk_tree_538_net" has 30 sinks.
    [INFO CTS-0901]  Latency 634.1 - 649.7 ps, skew 15.7 ps, largest slew at a register 88.9 ps, wire 908 um

U14 drives such taps from inverters of their own and is the tree of R10
and R11.
Its trial (``make clock_trial``, skew 0.497 ns) is 3.869 ns against R8's
4.034 ns at the same stage. It was taken on to routing at that figure,
0.02 ns above the mark of 3.85 ns set for it, because the routed trees of
R8 and R9 had come within 0.08 ns of their trials and the routed figure is
the one that binds.

The seven branch gates' clock pins arrive within 0.05 ns of each other at
ss. The pin 0.39 ns earlier in the clock report's ``gate`` row is the
clock mux's own input ``A0``, which the report counts with the gates, so
the mux-to-gate stage needs no change; ``mux2_8`` and ``sdlclkp_4`` are
the largest of their kinds.

Routed result
~~~~~~~~~~~~~

R10 (commit 8a03b28) and R11 (commit 3515c37) carry the same tree. R11
differs only in a few routes near the set flops (``runs/signoff_r11.rst``),
and its clock report is read from the build of the whole sign-off run
(``make clock_report``, routed and extracted, each corner's rules).

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - core_clk insertion at ss (ns, limit 4.0)
     - 4.072
     - 3.794
   * - core_clk insertion at tt, ff (ns)
     - 2.281, 1.561
     - 2.128, 1.454
   * - core_clk skew at ss, tt, ff (ns, limit 0.6)
     - 0.441, 0.238, 0.162
     - 0.464, 0.251, 0.166
   * - Trial at the tree stage, insertion and skew at ss (ns)
     - not run on R9 (R8: 4.034, 0.432)
     - 3.869, 0.497
   * - Taps as built, spread (ns); delay cells
     - 1.681; 634
     - 1.392; 515
   * - Tree inverters; clock cells in the flow's count
     - 820; 2,280
     - 832; 1,985
   * - out_clk insertion and skew at ss (ns)
     - 1.943, 0.106
     - 1.907, 0.145
   * - reg_clk and scan_clk skew at ss (ns)
     - 0.051, 0.441
     - 0.048, 0.464
   * - Clock trees below the branch gates, load and idle at tt (mW)
     - 102.1, 12.6
     - 96.9, 12.0
   * - Flow's worst setup and hold after the ECO, all views (ns)
     - +0.353, +0.073
     - +0.254, +0.050

The routed tree comes 0.08 ns earlier than its trial, where R8 and R9 came
0.07 to 0.08 ns later. The trial reads the platform's layer values, and
the tree stage now balances on the extraction rules, which price the wide
clock nets as they route. The latest sink at ss is
``u_extractor0.nco_ahead[17]``, in lane 0's branch, so the rotator branch
no longer sets the insertion. The core_clk skew is 0.02 ns wider than R9's. Its
earliest sink is a read-data flop of ring 3 (``u_ring3.rd_data[19]``,
3.330 ns), on one of the clusters driven without a leaf tree, which the tap
balance leaves up to one delay step early. Setup in the flow is
0.10 ns lower than R9's, on a path inside lane 1's FIR, and stays above
the sign-off's bar. The power figures are those of R11's idle power report
(``make idle-power``), in which the 515 delay cells take 4.2 mW under load
and 1.3 mW between frames.
