First placement on the designed floorplan
=========================================

Run P1 placed the full design (REF_TAPS 16, RTL of commit 942a8db) with
``make place``. Timing is at the slow corner with 5% OCV, the locked
uncertainties and ideal clocks, in func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (logic without buffers and ties)
     - 103,221 (102,955)
   * - Registers
     - 30,474, all but the 16 controller flops swapped to scan flops
   * - Placed cells without taps (buffers)
     - 115,702 (7,643)
   * - Die, core
     - 3443.10 x 2956.64 um, 3422.86 x 2934.88 um, aspect 1.17
   * - Utilization with macros, at the floorplan and placed
     - 54.95%, 57%
   * - Worst setup slack core_clk, out_clk, reg_clk
     - +0.521, +0.646, +6.53 ns
   * - Worst reset recovery slack (core_clk)
     - +0.218 ns
   * - TNS, hold with ideal clocks
     - 0, +0.04 ns

The twenty worst paths are all recovery checks from the core reset
synchronizer to flops across the die::

    slack_ns  clock     startpoint                      endpoint
    0.218     core_clk  u_core_rst_sync.sync_q/Q         u_rotator0.ring_rd_en/RESET_B
    0.408     core_clk  u_core_rst_sync.sync_q/Q         u_out_fifo3.wr_req/SET_B
    0.436     core_clk  u_core_rst_sync.sync_q/Q         u_sequencer.accept_tune[109]/RESET_B

An earlier placement on the RTL of 20:17 missed core_clk by 0.553 ns on
the estimator's combinational read of an extractor's estimate bank across
the die (``u_estimator.est_rd_index`` to ``u_extractor0``'s read mux to
``u_estimator.u_bank``, into a ``sedfxtp_4`` with 0.94 ns setup). A second
round of timing repair closed it. That path and the reset tree are the
ones to watch after the clock tree.

With repair by slew alone, the core reset was chained through about 30
buffers and its recovery slack swung between +0.57 and -1.0 ns from run to
run. ``repair_design -pre_placement`` now builds that net first.

Not checked at this stage: hold with real clocks, routing congestion and
the drop on the grid.
