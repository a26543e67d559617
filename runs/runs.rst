Layout runs
===========

Every run is the whole flow at full size (REF_TAPS 16) at the
specification's clocks. Slack is the flow's own figure at the slow corner
(setup, core_clk) and the fast corner (hold), with 5% OCV and the locked
uncertainties, in func mode. Area is the design area of placed cells and
macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cells
     - Area (mm2)
   * - P1
     - 942a8db
     - placement
     - +0.521
     - 0
     - +0.04 (ideal clocks)
     - not routed
     - not routed
     - 115,702
     - 5.70
   * - R1
     - 57d77ee
     - ECO round, GDS
     - +0.113
     - 0
     - +0.103
     - 0
     - 0
     - 122,641
     - 5.72
   * - R2
     - ed5610b
     - ECO round, GDS, views
     - +0.388
     - 0
     - +0.097
     - 0
     - 0
     - 122,312
     - 5.72
   * - R4
     - 8de357f
     - ECO round, GDS, views
     - +0.110
     - 0
     - +0.078
     - 0
     - 0
     - 122,900
     - 5.68
   * - R5
     - 2fe83d2
     - ECO round, GDS
     - +0.342
     - 0
     - +0.112
     - 0
     - 0
     - 124,480
     - 5.69
   * - R6
     - 462c253
     - ECO round, GDS, views
     - +0.043
     - 0
     - +0.070
     - 0
     - 0
     - 123,127
     - 5.67
   * - R7
     - 8e9fd68
     - ECO round, GDS
     - +0.092
     - 0
     - +0.085
     - 0
     - 0
     - 123,396
     - 5.69
   * - R8
     - cd9942c with the tree of fdc8691
     - ECO round, GDS
     - +0.014
     - 0
     - +0.072
     - 0
     - 0
     - 124,217
     - 5.73
   * - R9
     - fdc8691
     - ECO round, GDS, views
     - +0.353
     - 0
     - +0.073
     - 0
     - 0
     - 125,304
     - 5.75
   * - R10
     - 8a03b28
     - ECO round, GDS, views
     - +0.254
     - 0
     - +0.050
     - 0
     - 0
     - 127,377
     - 5.74
   * - R11
     - 3515c37
     - ECO round, GDS, views
     - +0.254
     - 0
     - +0.050
     - 0
     - 0
     - 127,377
     - 5.74
   * - R12a
     - 1e3dec4 (RTL), dbff197
     - tree stage
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not counted
     - not measured
   * - R12b
     - ca91612 (RTL), f688e7d
     - tree stage
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not counted
     - not measured
   * - R12c
     - 2318184
     - ECO round, GDS
     - +0.307
     - 0
     - +0.051
     - 0
     - 0
     - 130,286
     - not measured
   * - R12d
     - tree of 346207f, ECO of 2318184
     - ECO round, GDS
     - -0.596
     - not kept
     - +0.063
     - 0
     - 0
     - not kept
     - not measured
   * - R12e
     - 346207f
     - ECO round, GDS, views
     - +0.017
     - 0
     - +0.063
     - 0
     - 0
     - 129,181
     - 5.60
   * - R12h
     - RTL b5815b2
     - ECO round, GDS
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not measured
   * - R12i
     - 5e1cbb5, rebuilt from 436ac56
     - ECO round, GDS, views, sign-off
     - +0.269
     - 0
     - +0.060
     - 0
     - 0
     - 131,309
     - 5.58
   * - R12j
     - 4e640f3 (side branch)
     - ECO round, GDS
     - -1.165
     - -1.17
     - +0.024
     - 0
     - 0
     - 131,871
     - 5.57
   * - R12k
     - 7bbc0a0 (side branch)
     - ECO round, GDS
     - +0.438
     - 0
     - +0.073
     - 0
     - 0
     - 133,456
     - 5.57
   * - R13a
     - e0a7725 with the release ECO stage's margins
     - functional ECO on R12i, GDS
     - +0.088
     - 0
     - +0.061
     - 0
     - 0
     - 132,107
     - 5.58
   * - R13b
     - e0a7725
     - functional ECO on R12i, GDS
     - +0.155
     - 0
     - +0.055
     - 0
     - 0
     - 131,826
     - 5.58
   * - R13c
     - e0a7725 with margins 0.3 ns and 20%
     - functional ECO on R12i, GDS
     - +0.314
     - 0
     - +0.052
     - 0
     - 0
     - 131,830
     - 5.58
   * - R13d
     - 599d9ce (also 1221026 by make)
     - functional ECO on R12i, GDS, sign-off
     - +0.314
     - 0
     - +0.052
     - 0
     - 0
     - 131,830
     - 5.58
   * - R13e
     - 2c04ae3
     - functional ECO on R12i, GDS, views, sign-off
     - +0.077
     - 0
     - +0.053
     - 0
     - 0
     - 131,823
     - 5.58
   * - R14a
     - a34d37f
     - functional ECO on R13e, routed with violations
     - -3.624
     - -208.27
     - +0.021
     - 0
     - 5,633
     - 133,627
     - not measured
   * - R14b
     - 8720e08
     - functional ECO on R13e, stopped in detailed routing
     - -0.054 (estimate)
     - not extracted
     - not extracted
     - 0
     - 1,869 (first round)
     - not counted
     - not measured
   * - R14c
     - 8720e08 with the gates moved halfway to their neighbours
     - functional ECO on R13e, stopped in detailed routing
     - -0.099 (estimate)
     - not extracted
     - not extracted
     - 0
     - 86 at best, 171 when stopped
     - not counted
     - not measured
   * - R14d
     - 4ef93e9 with R14d's routing in ``flow/eco_control.tcl``
     - functional ECO on R13e, routed
     - -0.649
     - -46.70
     - +0.024
     - 0
     - 0
     - 133,839
     - not measured
   * - R14e
     - 3560e02
     - functional ECO on R13e, routed
     - -2.121
     - -190.82
     - +0.047
     - 0
     - 0
     - 134,134
     - not measured
   * - R14f
     - 3560e02 on the patched RTL, with the scan swap's new gate names
     - release 1.4 anew: closing round of release 1.2
     - -1.793
     - -3.91
     - +0.073
     - 0
     - 0
     - 134,744
     - not measured
   * - R14g
     - R14f with setup and hold repair in up to four closing passes
     - release 1.4 anew: closing round, 2 slew misses left
     - +0.204
     - 0
     - +0.077
     - 0
     - 0
     - 135,109
     - not measured
   * - R14h
     - R14g with detours routed again (trials, see the run record)
     - release 1.4 anew: closing round, stopped
     - not converged
     - not measured
     - not measured
     - 0
     - not measured
     - not counted
     - not measured
   * - R14i
     - dc55a6e
     - release 1.4 anew: closing round, GDS, views, sign-off (failed on one antenna ratio; core_clk insertion and skew over their limits)
     - +0.207
     - 0
     - +0.077
     - 0
     - 0
     - 135,212
     - 5.66
   * - R14j
     - dc55a6e with the tree stage's gate delays (window 0.45 ns), clock wires kept and the antenna margin
     - release 1.4 anew: closing round (core_clk skew 0.601 ns)
     - +0.321
     - 0
     - +0.079
     - 0
     - 0
     - not counted
     - not measured
   * - R14k
     - R14j with a window of 0.36 ns
     - release 1.4 anew: closing round, stopped in pass 3 (346 slew misses)
     - -0.250
     - not measured
     - +0.080
     - 0
     - not measured
     - not counted
     - not measured
   * - R14l
     - R14j's finished database with the clock balance of 8fce5f6
     - closing round (one slew miss)
     - +0.289
     - 0
     - +0.079
     - 0
     - 0
     - not counted
     - not measured
   * - R14m
     - 1d90a71 (release 1.4 with the chirp-control repair)
     - release 1.4: closing round, GDS, views, sign-off
     - +0.347
     - 0
     - +0.050
     - 0
     - 0
     - 133,445
     - 5.66
   * - R14n
     - 52782db (the time-out bound), flow of 6c8e2c3
     - closing round, seven passes (5 slew, 1 capacitance miss)
     - +0.146
     - 0
     - +0.068
     - 0
     - 0
     - not counted
     - not measured
   * - R14o
     - R14n with stranded diodes removed
     - closing round, seven passes (43 slew, 12 capacitance misses)
     - -2.842
     - not measured
     - +0.069
     - 0
     - 0
     - not counted
     - not measured
   * - R14p
     - 96fa431 (sequencer in the south strip)
     - closing round without a pass; clock report 4.062 ns
     - +0.177
     - 0
     - +0.076
     - 0
     - 0
     - not counted
     - not measured
   * - R14q
     - e6080f4 (taps over 24 loads split)
     - release 1.4: closing round, GDS, views, sign-off
     - +0.106
     - 0
     - +0.067
     - 0
     - 0
     - 141,329
     - 5.70
   * - R14r
     - R14q's flow with taps split to 16 loads
     - closing round, stopped (latest tap 4.149 ns at the tree stage)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not counted
     - not measured

R3 stopped at global route and is described with R4. From R4 on, WNS and
hold are the worst over func, shift and capture. The ECO round of commit
f4a5877 reads sign-off's extraction in every mode and leaves R9's DEF as it
was, with WNS +0.489 ns and hold +0.068 ns. R10 and R11 carry the fourth
core_clk tree (``runs/clock_tree.rst``) and the ECO round of f4a5877; R11
adds the blockages for the set flops' hidden contacts during routing, which
moved the routes of a few nets and left the figures above unchanged.
R12a to R12k carry the leaf clock gates of release 1.2 on the RTL of the
commits named; R12a and R12b stopped at the tree stage, R12c missed the
core_clk skew limit, R12d the setup slack and R12e the clock-pin slew at
tt, R12h the core_clk insertion and skew, and R12j and R12k, with narrower cores,
the core_clk skew. R12i is the release layout (``runs/clock_gating.rst``).
Their cell count leaves out the antenna diodes, as the runs above do.
R13a to R13e are the functional ECO of release 1.3 on R12i's routed
database (``runs/eco_words.rst``), whose figures are the ECO stage's own on
its extraction, at ss for setup and ff for hold. R13a added 1,069 cells,
over the 1,000 of the ECO's target, R13d missed the clock-pin slew at tt in
sign-off, and R13e is the release layout. The clean ``make signoff`` of
commit a0103c2 built the same routed DEF of R13e again.
R14a to R14e are the functional ECO of release 1.4 on R13e's routed
database (``runs/eco_control.rst``), with the ECO stage's own figures on
its extraction; R14a missed timing and stopped with router violations,
R14b and R14c, whose figures are the repair's estimates, were stopped in
detailed routing, and R14d and R14e routed clean and missed timing. R14f
to R14m lay release 1.4's RTL out anew with the flow
(``runs/release14_layout.rst``); their figures are the closing round's own
on its extraction. R14i failed sign-off, R14j to R14l tried the clock tree
and closing round on the same RTL, and R14m carries the chirp-control
repair. R14n to R14r lay out release 1.4 with the time-out bound
(``runs/release14_bound_layout.rst``); R14q is the release layout, and its
figures are sign-off's. The cell counts of R14a to R14l include the
antenna diodes.

Records: First placement on the designed floorplan (P1), Sizing of REF_TAPS
at the first synthesis, First routed layout and sign-off (R1, R2), Timing in
every mode, SRAM drivers and DRC (R3, R4), Scan chain ends and enable flops
(R5), Hand-off views of R5, Core reset release per unit group (R6), SRAM
address pin drivers (R7), core_clk tree after the branch gates (R8, R9),
Repeated clock lines at ss (a trial on the databases of R9),
ECO slew report against sign-off (R9), Whole sign-off of R10 and R11,
Standard-cell power of R11 and leaf clock gates, Leaf clock gates (R12a to
R12k), Entry write ECO on R12i (R13a to R13e), Half-cycle macro read and
dead cells (R12i, R13e), Chirp control ECO on R13e (R14a to R14e), Release
1.4 layout (R14f to R14m), Release 1.4 layout with the time-out bound
(R14n to R14r).
