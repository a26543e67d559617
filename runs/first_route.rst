First routed layout and sign-off
================================

Runs R1 and R2 took the whole design from the RTL to a routed, scan-stitched
GDS with ``make gds views``. R1 (RTL of commit 57d77ee) routed clean and met
timing, but the whole sign-off run on it stopped in every check that reads
the final netlist: Yosys refused the netlist, because each clock trunk
buffer and the net it drives had the same name::

    ERROR: Cannot add cell `\core_clk_trunk_0_0' because a signal with the
    same name was already created

The trunk nets now end in ``_net``. The equivalence check also stopped on
the RTL itself, at a loop through a clock pin: the core reset synchronizer
sits behind the core controller's mux, and its output reset the controller
that drives that mux. Each controller now releases its own reset on its port
clock (commit a74a98a). That also took the controller's recovery checks off
the balanced tree, where the tree step had left them 1.1 to 1.9 ns short
before repair. R2 is the first run with both fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Setup after the tree, core_clk (ns)
     - +0.063
     - +0.165
   * - Setup at global route, core_clk (ns)
     - -
     - +0.459
   * - Global route overflow, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Setup, routed and extracted, slow (core, out, reg, ns)
     - +0.113, +0.617, +6.116
     - +0.388, +0.631, +6.216
   * - Hold, fast (core, out, reg, ns)
     - +0.121, +0.156, +0.103
     - +0.097, +0.154, +0.068
   * - Cells (buffers, clock cells)
     - 122,641 (9,156, 1,996)
     - 122,312 (9,784, 2,063)
   * - core_clk insertion at ss (limit 4.0 ns)
     - 4.046
     - 4.218
   * - core_clk skew at ss (limit 0.6 ns)
     - 0.465
     - 0.385

The clock report of R2 at ss (``checks/clock_report.tcl`` on the extracted
database)::

    clock     class   sinks  min_ns mean_ns max_ns skew_ns
    core_clk  leaf    29346  3.833  4.047   4.218  0.385
    core_clk  gate        8  0.673  1.390   2.198  1.525
    core_clk  macro      28  3.833  -       4.131  -
    core_clk  enable      6  3.953  -       4.116  -
    out_clk   leaf      647  1.826  2.044   2.087  0.260

The trunk reaches the controller at 0.67 ns, but the tree builder delays the
faster branches ahead of their gates (gate inputs from 0.67 to 2.20 ns) to
balance them against the estimator and rotator branches, and that puts the
leaves 0.22 ns over the 4.0 ns limit. A hand-built upper tree for each
branch is the next step. The item stands in ``signoff/pending`` as
``clock-core-insertion``.

The equivalence check proved R2's routed netlist equal to the RTL in 82 s
with the synthesis stages as hints, and 1,068 s without them ended
undecided on 9 points. The scan shift simulation passed on all 24 chains.

Sign-off on R2
--------------

The whole ``signoff run`` on R2 (configuration as committed, pointed at the
run's build folder) gave these verdicts, quoted from its output::

    PASS  bench        18 of 18 items passed
    PASS  size         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  mutants      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  gatesim      23 of 24 items passed
            fail final/test=shift: fails from seed1, seed2, seed3, ones
    PASS  crossings    12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        6 of 6 items passed
    FAIL  slack        58 of 63 items passed
            fail hold/shift/ss_100C_1v60: -0.31346 ns, scan_in[1] to
                 u_extractor3.parked_data[6]/SCD; 9 of 79003 endpoints miss
            fail recovery/capture/ss_100C_1v60: -0.47812 ns, core_rst_n to
                 u_ingest3.act_tune[23]/RESET_B; 54 of 1219 endpoints miss
            fail hold/capture/ff_n40C_1v95: -0.013631 ns, reg_req to
                 u_regs.reg_ack/D; 2 of 78734 endpoints miss
    PASS  corners      15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/tt_025C_1v80: 184.93 ps (at most 150)
    PASS  sdc          32 of 32 items passed
    FAIL  constrained  19 of 26 items passed
            fail input_delay/func: 24 inputs have no set_input_delay: scan_in[0] ...

Setup passes in every mode at every corner except the capture-mode
recovery above, and hold passes in func mode at every corner. The misses
come from three causes. The flow repairs timing in func mode only, so the
scan inputs' hold in shift and the bypassed reset's recovery in capture were
never repaired. The scan ports have budgets in shift mode only. The tree's
slew bound was left loose to keep the insertion delay near its limit. The
fixes for the next run are hold repair with the shift constraints, reset
repair with the capture constraints, scan-port budgets in every mode, and a
hand-built upper clock tree that meets both the insertion and the slew
limit. The IR figure (0.09%) rests on ideal supplies at all 351 met5 pin
shapes and on the macros' stated 5 mW each, so it is an estimate.

The rest of that run and a second run of the remaining checks on the same
layout (``--only drc,goals,faults,record``) gave::

    FAIL  electrical   24 of 28 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst antbuf81394/A
                 1.518 ns (at most 1.5)
            fail port_buffers: 12 ports meet logic with no buffer or pad
                 between: scan_in[0], scan_in[1], scan_in[20] ...
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed, 4872 s
            fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...' at
                 (649.90, 705.60) in pnc, (318.70, 498.92) in pnc ...

Each npc.2 error is an ``and2_0`` abutting an ``o21ai_0`` or ``o21ai_1``.
The scan inputs had lost the buffer that the stitching put behind each
port, because later repair took it out. Goals and record had no figures in
a run of those checks alone, which is expected of them.
