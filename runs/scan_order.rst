Scan chain ends and enable flops (R5)
=====================================

The whole sign-off of R4 failed the crossing check on one scan output::

    fail unlisted/capture: 1 crossings with no [[crossing]] entry:
         u_regs.tune1[8] (scan_clk) to scan_out[16] (core_clk)

The stitch filled the chains in the domain order out_clk, core_clk,
reg_clk, so chain 16 ended on the register file's 495 flops. Outside shift
every scan output is timed on core_clk, and this one was driven from a
reg_clk flop. The chain plan now lets each smaller domain open a chain of its
own that goes on in core_clk behind a lock-up latch. Every chain then ends
on a core_clk flop, and both joins (out_clk to core_clk, reg_clk to
core_clk) are crossings that the func constraints already bound. The
``[[crossing]]`` entry that listed the port as scheme ``other`` is removed.
The crossing check on R4 without the entry fails as above, and on R5 it
passes 12 of 12.

Reading R4's chain file against the specification also showed that the
seven enable flops of the branch gates (``u_occ_core.en_q[0]`` to
``en_q[5]`` and ``u_occ_out.en_q``) had been swapped to scan flops and
stitched into chains 17 and 21. The specification keeps them out, because a
1 shifted into one opens its gate from the end of shift until the launch
pulse. A scratch copy of the at-speed testbench that set ``en_q[0]`` after
each shift saw four edges instead of two on that branch in capture and 42
wrong captured values. The scan swap excluded only flops clocked straight
from a port. It now also keeps plain every flop that drives a clock gate's
``GATE`` pin, and the floorplan and scan check fails if a scan flop drives
one. That rule fails on R4 (7 enables) and passes on R5.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Scan flops, plain flops kept
     - 30,458, 20
     - 30,451, 27
   * - Chains ending on a reg_clk flop
     - 1 (chain 16)
     - 0
   * - Enable flops in the chains
     - 7
     - 0
   * - Flow's worst setup and hold after the ECO, all views (ns)
     - +0.110, +0.078
     - +0.342, +0.112
   * - Worst reset recovery, func at ss (ns)
     - +0.70
     - +1.35
   * - Placed cells
     - 122,900
     - 124,480
   * - Sign-off crossings
     - 1 unlisted
     - 12 of 12

R5 is commit 2fe83d2, rebuilt from the scan swap on, so it has a placement
of its own. The rest of the sign-off was not run on it. An intermediate
build with the new chain plan on R4's placement, the enable flops still
stitched, gave setup +0.017 ns and a reset recovery of +0.18 ns. The core
reset net leaves one synchronizer through chains of slew buffers laid by
repair (33 in R4's worst recovery path, 16 in R5's), so its recovery slack
moved between +0.18 and +1.35 ns between builds that differ only in scan
order.
