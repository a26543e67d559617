Whole sign-off of R10 and R11
=============================

R10 (commit 8a03b28) is the first build of the fourth core_clk tree
(``runs/clock_tree.rst``) with the ECO round that reads the sign-off's
extraction. ``make signoff`` on a clean clone of that commit, beside the
locked limits, rebuilt it from the RTL and ran the sign-off command, which
failed one check::

    FAIL  drc          3 of 4 items passed, 3126 s
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (2372.11, 2433.30) in pnc, (2372.11, 2433.12) in pnc
    SIGNOFF FAIL pnc (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The marker is a contact of 0.295 by 0.17 um on the SET_B pin of
``u_ring0.wr_csb[2]`` (``sdfstp_1``). The router put a contact of net
``_2475_`` on the pin's own li1 shape at (2372.17, 2433.21), 0.125 um from
the contact that joins that shape to the pin's met1 bar inside the cell.
The cell's LEF port lists the li1 shape and the met1 bar, but not that
contact, so the router could not see it. Six masters of the library have
such a pin (the set flops' SET_B and ``dlclkp_2``'s CLK), and the design
holds 32 of those contacts. R9's router had not put a contact beside any of
them.

R11 (commit 3515c37) holds each of those contacts as a blockage on the
contact layer while the router works, in the route stage and in the ECO
round, and counts router contacts that overlap one or stand closer than
the contact spacing of 0.19 um. The count found the contact above on R10's
database and finds none on R11. Every own check of the project passed on
both layouts. Only routes near those pins changed, and the flow's timing
after the ECO round stayed as on R10 (setup +0.254 ns, hold +0.050 ns).

R11
---

``make signoff`` ran on a clean clone of commit 3515c37 with
``SIGNOFF_RECORD="--record --release"``. It rebuilt R11 and ran the own
checks, which all passed, but the command refused that pair of options
before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command was then run alone on the same clone with ``--record``, which
renewed ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 24 s
    PASS  mutants      3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  crossings    12 of 12 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  ir           2 of 2 items passed, 1316 s
    PASS  electrical   28 of 28 items passed, 1377 s
    PASS  slack        63 of 63 items passed, 1384 s
    PASS  lvs          10 of 10 items passed, 1721 s
    PASS  clocks       27 of 27 items passed, 2194 s
    PASS  routing      6 of 6 items passed, 2948 s
    PASS  drc          3 of 3 items passed, 3065 s
    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check notes "all: 96.7% by the design's own bench alone, which
is what binds at a release" (29 of 30 caught, 20 of 20 control mutants).

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
     - R11
   * - Verdict of the sign-off command
     - PASS
     - FAIL (drc, ct.1_b at one place)
     - PASS
   * - Setup, worst mode and corner (ns)
     - +0.490 (func and capture at ss)
     - +0.254 (func and capture at ss)
     - +0.254 (func and capture at ss)
   * - Hold, worst mode and corner (ns)
     - +0.070 (capture at ff)
     - +0.052 (capture at ff)
     - +0.052 (capture at ff)
   * - Clock-pin slew at tt (ps, limit 150)
     - 132.1
     - 128.3
     - 128.2
   * - core_clk insertion at ss (ns, limit 4.0)
     - 4.072
     - 3.794
     - 3.794
   * - Workload power at tt (mW)
     - 453.9
     - 447.6
     - 447.6
   * - Static IR drop, VDD and VSS
     - 0.093%, 0.125%
     - 0.078%, 0.103%
     - 0.078%, 0.103%
   * - Placed cells (sign-off count)
     - 125,808
     - 127,708
     - 127,714
   * - Die area (um2, goal at most 10,300,000)
     - 10,180,007
     - 10,180,007
     - 10,180,007

The own checks of R11's ``make signoff``::

    PASS clock-core-insertion: core_clk insertion 3.794 ns at ss, limit 4.0
    PASS clock-core-skew: core_clk skew 0.464 ns over 29360 sinks at ss, limit 0.6
    PASS clock-out-insertion: out_clk insertion 1.907 ns at ss, limit 3.5
    PASS sram-pin-slew: 0 of 252 switching SRAM address and mask pins over 0.040 ns at ss, worst 0.0370 ns
    ATSPEED PASS (ss and ff: 233,472 captured bits compared, 0 wrong)
    PASS idle power, report in build/checks/idle_power.rst
    PASS flow-contacts: hidden_contact_conflicts 0
    flow check: 0 failed

Idle standard-cell power is 8.0% of full load (24.2 mW against 301.6 mW at
tt). The clock trees below the branch gates take 96.9 mW under load and
12.0 mW between frames, 515 delay cells of the tap balance among them
(4.2 and 1.3 mW). R9 had 102.1 and 12.6 mW with 634 delay cells.

The run times, on a machine with 15 cores and 47 GB: the flow to GDS and
views 15 minutes, the own checks 44 minutes (the at-speed netlist
simulations 20, the idle power report 20), and the sign-off command
51 minutes. The command's checks run side by side; the longest were
drc (51 minutes), routing (49), and constrained, sdc, clocks and exceptions (37 each).

Clean rebuild and release bars
------------------------------

Commit e463043 changes only documents and run records after 3515c37, so
its build is R11. On a machine with 15 cores and 47 GB and an empty build
folder, ``make signoff`` ran on a clean clone of e463043 beside the locked limits,
with the default ``SIGNOFF_RECORD=--record``. It rebuilt R11 from the RTL,
and the sign-off command gave the same verdict and figures as above::

    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=447.58 period_ns=9.091 setup_slack_ns=0.25399 hold_slack_ns=0.051527 timed_endpoints=2.4635e+05 exceptions=25 ...

The renewed ``runs/signoff.csv`` equalled the committed one byte for
byte, and every own check passed with the figures above (``flow check: 0
failed``). The whole target took 111 minutes: the flow to GDS 15, the
views and the sign-off command 53, the own checks 44, and it ended with
exit 0.

The release bars then ran on the same clone and build, with an output
folder of their own:
``signoff run signoff/pnc.toml --release --out build/signoff/pnc_release``.
They passed in 46 minutes, and the record check found each of the run's
20 main figures within 2% of ``runs/signoff.csv``::

    PASS  mutants      3 of 3 items passed, 188 s
            note: survivor 3 (all): rtl/pnc_out_fifo.v:159: 'rd_run & ~rd_seen_req' stuck at 1 in 'rd_run & ~rd_seen_req & (rd_seen_gray != rd_gray)', in the logic of u_out_fifo1.rd_valid
    PASS  slack        63 of 63 items passed, 1086 s
    PASS  lvs          10 of 10 items passed, 1524 s
    PASS  routing      6 of 6 items passed, 2601 s
    PASS  drc          3 of 3 items passed, 2723 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with no check
left out. The project lists no fault of its own, so the release adds no
planted fault to the run.
