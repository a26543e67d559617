Whole sign-off of R9
====================

``make signoff`` ran on a clean clone of commit 4f55c76, with the locked
limits beside it, on four threads. Its flow rebuilt layout R9 from the RTL:
the placed, clock-tree and routed DEFs are byte-identical to those of R9's
own build (commit fdc8691, whose stage inputs are unchanged at 4f55c76).
The sign-off command then gave its verdict on every check::

    PASS  lock         2 of 2 items passed
    PASS  bench        18 of 18 items passed
    PASS  mutants      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       27 of 27 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R4's whole sign-off had failed the crossing check on ``scan_out[16]`` and
left the clock-pin slew open. R5 ordered the chains so that every chain
ends on core_clk, and the tree of R9 holds the clock pins to 132.1 ps at tt
(``u_estimator.angle_low[3][18]``, 0 of 30,495 pins over 150 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R9
   * - Verdict of the sign-off command
     - FAIL (crossings), clock-pin slew open
     - PASS
   * - Setup, worst mode and corner (ns)
     - +0.333
     - +0.490 (func and capture at ss)
   * - Hold, worst mode and corner (ns)
     - +0.075
     - +0.070 (capture at ff)
   * - Clock-pin slew at tt (ps, limit 150)
     - 179
     - 132.1
   * - Workload power at tt (mW)
     - 405.0
     - 453.9
   * - Static IR drop, VDD and VSS
     - 0.088%, 0.099%
     - 0.093%, 0.125%
   * - Synthesized cells, placed cells
     - 103,571, 122,900
     - 103,175, 125,808
   * - Die area (um2, goal at most 10,300,000)
     - 10,188,200
     - 10,180,007

The project's own checks ran after the command, and ``make signoff``
ended with status 2 after 91 minutes, because the idle power check failed::

    FAIL clocks: the group above_mux_to_gate has no instances in build/checks/idle_power/clock_power.txt

The hand-built tree drives the branch gates straight from the controller's
mux, so that group holds no cell on R9. The check now lets that group alone
be empty (commit 29670dd). It still fails with an emptied lane group or a
missing row, and ``make signoff-own`` on the same clone after that commit
gave the same power figures and passed. Every other own check passed in
the first run but one: the clock report gives core_clk insertion at ss as
4.072 ns against the specification's 4.0 ns, which ``signoff/pending``
lists after three trees (``runs/clock_tree.rst``)::

    OPEN clock-core-insertion: core_clk insertion 4.072 ns at ss, limit 4.0 (listed in signoff/pending)

Idle standard-cell power is 8.1% of full load (24.9 mW against 307.9 mW
at tt). The clock trees below the branch gates take 102.1 mW under load
and 12.6 mW between frames, where only the always-enabled branch runs.

The mutant check caught 29 of 30 mutants with every bench (96.7%) and all
20 of the control logic. The survivor, a FIFO's read valid shown during a
flush, changes no output that a test at the ports can see.

The workload power rose by 49 mW from R4, most of it in the clock trees
(100.3 mW of clock power in all), which now have 2,280 cells against
1,757 for the tree builder's tree of R5.
