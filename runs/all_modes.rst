Timing in every mode, SRAM drivers and DRC
==========================================

R2 missed sign-off in the test modes because the flow repaired func mode
only. The flow now reads the shift and capture constraints as modes of
their own once the tree is built, and times each at the slow and the fast
corner beside func. The tree stage repairs setup in func, whose paths the
test modes share, and hold in all three modes. The ECO round repairs all
three modes on the extracted parasitics.

The first attempt (R3, on R2's placement) also repaired hold in every mode
on global routes. Setup at global route fell from +0.459 ns to -0.189 ns,
and the route stage stopped at its floor of -0.1 ns. The same happened on
R4's new placement (-0.688 ns). With repair on global routes in func mode
alone it was still -0.627 ns, on paths from ``u_regs.set_lane_mask`` to the
sequencer, where an ``inv_4`` drives 0.43 pF: the hold repair at the end of
the setup repair had sized that shared driver down. The global-route stage
now repairs func mode only and repairs setup a second time after hold, which
gave +0.278 ns.

The constraints changed with it. The scan pins get 2 ns on core_clk in func
and capture, where the chains stand still but the ``SCD`` inputs are still
timed. The reset ports keep their 9 ns bound in func and get 20 ns in
capture, where the synchronizers are bypassed and the tester moves a reset
only while ``scan_clk`` is low.

R4 also brings the driver stage (``6_1_drivers``) and a free site on
either side of ``and2_0``, whose abutment with ``o21ai`` broke rule npc.2
six times in R2's GDS. The deck's npc rules alone, run on R4's GDS, find
none.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R4
   * - Setup at global route, core_clk (ns)
     - +0.459
     - +0.278
   * - Flow's worst setup and hold after the ECO, all views (ns)
     - +0.388, +0.097 (func only)
     - +0.110, +0.078
   * - Sign-off setup, worst mode and corner (ns)
     - -0.478 (capture recovery)
     - +0.333 (func and capture, ss)
   * - Sign-off hold, worst mode and corner (ns)
     - -0.313 (shift, scan_in)
     - +0.075 (capture, ff)
   * - Sign-off electrical
     - 24 of 28
     - 28 of 28
   * - Sign-off constrained
     - 19 of 26
     - all pass
   * - Clock-pin slew at tt (ps, limit 150)
     - 185
     - 179
   * - core_clk insertion at ss (ns, limit 4.0)
     - 4.218
     - 4.005
   * - core_clk skew at ss (ns, limit 0.6)
     - 0.385
     - 0.493
   * - Address pins with their driver over 30 um
     - 174 (worst 1,321 um)
     - 0 (worst 22.2 um)
   * - Address pins over 0.04 ns at ss
     - 252 of 252 (worst 0.91 ns)
     - 91 of 252 (worst 0.0444 ns)
   * - Router DRC, overflow, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Placed cells
     - 122,312
     - 122,900

The sign-off figures of R4 come from ``signoff run --only
slack,electrical,clocks,constrained,exceptions,sdc`` on the layout. Its
slack check passed with nothing left under the three pending rows of R2, and
its sdc check asked for the scan pins' budgets outside shift to be listed,
which they now are::

    PASS  electrical   28 of 28 items passed
    FAIL  slack        63 of 66 items passed
            fail pending/hold/shift/*: nothing fails under the pending row
    OPEN  clocks       24 of 27 items passed
            fail slew/func/tt_025C_1v80: 178.66 ps (at most 150),
                 u_sequencer.chirp_stage[0]$_DFF_PN0_/CLK; 563 of 30480 pins over
    figures: period_ns=9.091 setup_slack_ns=0.33256 hold_slack_ns=0.074582

Three items stay open. The clock-pin slew at tt and the core_clk insertion
pull against each other in the tree builder. A hand-built upper tree after
each branch gate (taps on 700 um tiles, inverter chains to each tap, the
tree builder below) was tried on R2's placement. Its first version routed
clean but with 4.464 ns of insertion and 0.798 ns of skew, from long
unbuffered tap wires. A second version reached 3.947 ns on the trial report
after the tree, but left a reset recovery path 0.535 ns short at global
route. Neither was taken into the flow. The 0.04 ns limit on the SRAM address pins is met on 161 of 252
pins. The strongest inverter of the library beside the pin gives 0.039 to
0.042 ns into the pin's 6.9 fF, and pins whose driver stands 10 to 22 um
away, where earlier placement had filled the pocket's first rows, miss most
often.

Whole sign-off of R4
--------------------

``make signoff`` on a clean clone of commit 8de357f rebuilt R4 (its
placement, tree and routed DEF byte-identical to R4's) in 15 minutes on
four threads, ran the whole sign-off in 87 minutes and then the project's
own checks, two hours in all. The verdicts, quoted from its output::

    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  design, size, bench, coverage, structure, mutants, equiv,
          placement, antenna, grid, gatesim (24 of 24), power, macros
    FAIL  crossings    10 of 12 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
                 u_regs.tune1[8] (reg_clk) to scan_out[16] (core_clk)
    PASS  rtl, ir, parasitics, electrical (28 of 28), corners,
          slack (63 of 63), lvs, exceptions
    OPEN  clocks       24 of 27 items passed
            fail slew/func/tt_025C_1v80: 178.66 ps (at most 150)
    PASS  sdc, constrained, routing, drc (3 of 3), goals
    N/A   record       18 figures were written to runs/signoff.csv
    figures: ... power_mw=404.99 period_ns=9.091 setup_slack_ns=0.33256
             hold_slack_ns=0.074582
    SIGNOFF FAIL pnc (not signed off): 26 passed; failed: crossings;
          open: clocks

The clone had no copy of the locked files beside it, so the lock check had
nothing to compare; CI compares them. The one failure comes from the scan
pins' new budgets: the chain that ends in the register file drives
``scan_out[16]`` from a register-clock flop, which the crossing check saw as
an unlisted crossing into core_clk. It is now listed (scheme other, with its
reason), and ``signoff run --only crossings`` on R4 then passed 13 of 13.
The whole run has not been repeated since that entry was added.

The own checks on the same build: core_clk insertion 4.005 ns at ss (open),
skew within 0.6 ns for every domain at ss, tt and ff (core 0.493 ns at ss),
scan shift simulation passed on all 24 chains, floorplan and scan checks
passed, the SRAM pin slew open at 91 of 252 pins, at-speed and four-state
simulations passed, flow report check clean, and idle cell power 7.3% of
load (18.9 mW against 259.0 mW).
