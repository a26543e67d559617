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
