Standard-cell power of R11 and leaf clock gates
===============================================

R11 (the layout of commit 3515c37, rebuilt at e463043) draws 301.61 mW in
its standard cells at tt_025C_1v80 on the load window of the workload, by
the sign-off figure. This record splits that figure by unit and by kind of
cell, and estimates what leaf clock gates (``sdlclkp_2``, one for at most 24
flops) would save on each register group. It changes no design file.

Power by unit and kind
----------------------

``checks/power_split.tcl`` loads ``9_eco.odb`` with the func mode's
constraints, extracts the wires with the nom rules and sets the activity of
the netlist run's load window (``load.saif`` of the idle power check) on
every pin of each net, as ``checks/clock_power.tcl`` does. It then takes
the timer's power of every cell. A cell whose outputs all carry a clock is
a clock cell, and its power includes the switching of the clock nets that
it drives, register clock pins included. A register's internal power
includes what its clock pin costs inside the cell. Switching of a
register's output is counted with the logic as data net switching. A cell
without a hierarchical name that is not a clock cell (repair buffers, hold
cells, remapped gates) is counted with the unit of the nearest named cell
that drives it. ``make power-split`` runs it.

.. list-table:: Load window, tt_025C_1v80, mW
   :header-rows: 1

   * - Unit
     - Cells
     - Clock
     - Register internal
     - Register outputs
     - Logic
     - Total
   * - Clock tree cells of the layout
     - 3301
     - 97.39
     - 0.00
     - 0.00
     - 0.00
     - 97.39
   * - u_extractor0 to u_extractor3 (each)
     - 16868 to 17538
     - 0.00
     - 22.88
     - 0.50 to 0.52
     - 4.43 to 4.59
     - 27.84 to 27.97
   * - u_out_fifo0 to u_out_fifo3 (each)
     - 2428 to 2722
     - 0.00
     - 6.28
     - 0.03
     - 0.54 to 1.36
     - 6.85 to 7.67
   * - u_rotator0 to u_rotator3 (each)
     - 5328 to 5506
     - 0.00
     - 2.10 to 2.11
     - 0.39 to 0.44
     - 3.17 to 3.48
     - 5.69 to 6.02
   * - u_estimator
     - 7084
     - 0.00
     - 3.14
     - 0.43
     - 1.18
     - 4.75
   * - u_packer
     - 2211
     - 0.00
     - 2.66
     - 0.43
     - 1.43
     - 4.51
   * - u_ring0 to u_ring3 (each)
     - 784 to 877
     - 0.00
     - 1.07 to 1.08
     - 0.28 to 0.31
     - 2.05 to 2.64
     - 3.41 to 4.01
   * - u_sequencer
     - 2946
     - 0.00
     - 2.85
     - 0.02
     - 0.18
     - 3.04
   * - u_ingest0 to u_ingest3 (each)
     - 660 to 730
     - 0.00
     - 1.70 to 1.71
     - 0.21 to 0.33
     - 0.46 to 0.72
     - 2.50 to 2.68
   * - u_regs
     - 2683
     - 0.00
     - 2.21
     - 0.00
     - 0.05
     - 2.26
   * - u_readout
     - 1191
     - 0.00
     - 1.10
     - 0.06
     - 0.40
     - 1.56
   * - u_occ_core, u_occ_out
     - 122
     - 0.22
     - 0.11
     - 0.00
     - 0.09
     - 0.43
   * - u_angle_store (cells only)
     - 248
     - 0.00
     - 0.26
     - 0.00
     - 0.02
     - 0.28
   * - Reset releases and synchronizers, reg_clk mux, port buffers
     - 466
     - 0.01
     - 0.10
     - 0.00
     - 0.02
     - 0.13
   * - **All cells**
     - **127377**
     - **97.62**
     - **148.66**
     - **7.01**
     - **50.39**
     - **303.68**

The total is 2.07 mW (0.7%) above the sign-off's 301.61 mW. By the timer's
own groups the script gives 97.62 mW of clock, 155.66 mW of sequential and
50.39 mW of combinational power, against 94.96, 155.69 and 50.96 mW in the
sign-off report (+2.8%, 0.0%, -1.1%). Registers take 51% of the cell
power, and 95% of their internal power (140.6 of 148.7 mW) remains when
every data net is held still, so it is the cost of the clock edge alone.
The four extractors hold 17,732 registers, of which 12,288 are the estimate
banks (``u_bank``, 128 words of 24 bits a lane).

Enable duty and leaf gates
--------------------------

The duty of each group's write enable comes from an RTL run of the same
workload (``+test=workload +period_ns=9.091``) whose activity is written
for ``pnc_tb.dut`` over the same window, 2696.8 ns to 162121.3 ns. The RTL
run prints the same window figures as the netlist run. The duty is the
share of the window in which the enable net is high (T1 over the window
length). Where one enable writes one word of several, the word's duty is
the enable's share divided by the number of words, because the words are
written in turn. ``checks/gating_estimate.py`` joins these with the
register powers of the split.

The saving of a word of n flops, which now sees the branch clock a share b
of the cycles and would see it a share d (the duty), is the flops' clock
internal power and their share of the leaf net's switching, less the same
at the share d/b. An enable flop (``sedfxtp``) becomes a plain scan flop
(``sdfxtp``), whose clock edge costs 0.807 times as much (19.9 against 24.7
fJ, measured over all flops of each master in R11). Each gate costs its
clock pin's internal power on every branch cycle (27.3 fJ a cycle by the tt
Liberty), the switching of that pin (3.64 fF) on the leaf net, and its
gated output's internal power on the enabled cycles, at the load of its
flops.

.. list-table:: Leaf gate estimate, load window, mW
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Duty
     - Branch share
     - Register power now
     - Clock internal per flop (uW)
     - Leaf net per flop (uW)
     - Saving less gates
     - Enable
   * - Extractor estimate bank words (4 lanes)
     - 12288
     - 512
     - 0.00046
     - 0.937
     - 62.72
     - 5.09
     - 1.02
     - 73.00
     - unwrap_live / 128
   * - Output FIFO entries (4 FIFOs)
     - 4544
     - 192
     - 0.0292
     - 0.937
     - 24.17
     - 5.08
     - 1.01
     - 26.16
     - wr_accept / 8
   * - Extractor FIR delay line taps (4 lanes)
     - 2176
     - 128
     - 0.234
     - 0.937
     - 13.06
     - 5.09
     - 1.04
     - 9.93
     - line_move[n]
   * - Extractor detrend sums (4 lanes)
     - 536
     - 32
     - 0.0292
     - 0.937
     - 2.79
     - 5.10
     - 1.09
     - 3.10
     - unwrap_live / 2
   * - Rotator output words (4 lanes)
     - 512
     - 32
     - 0.234
     - 0.937
     - 2.65
     - 4.10
     - 1.01
     - 1.81
     - pack_en / 4
   * - Packer upper hold
     - 256
     - 11
     - 0.257
     - 0.934
     - 1.53
     - 4.60
     - 1.00
     - 1.06
     - hold_load
   * - Register file status hold
     - 141
     - 6
     - 0.038
     - 1.000
     - 0.77
     - 5.43
     - 1.60
     - 0.93
     - status_capture
   * - Sequencer tuning words
     - 128
     - 6
     - 0.0009
     - 1.000
     - 0.67
     - 5.20
     - 2.02
     - 0.90
     - open_now
   * - Ring write and read registers (4 lanes)
     - 364
     - 28
     - 0.561
     - 0.937
     - 2.99
     - 5.08
     - 1.54
     - 0.63
     - ring_wr_en, wr_hit[k], rd_valid2
   * - Extractor unwrap register (4 lanes)
     - 96
     - 4
     - 0.058
     - 0.937
     - 0.53
     - 5.09
     - 1.16
     - 0.55
     - unwrap_load
   * - Packer output data
     - 256
     - 11
     - 0.514
     - 0.934
     - 1.41
     - 3.72
     - 1.04
     - 0.49
     - load
   * - Angle store read captures
     - 64
     - 4
     - 0.234
     - 0.937
     - 0.26
     - 4.10
     - 1.66
     - 0.26
     - as_rd_en
   * - Register file setting hold
     - 155
     - 7
     - 0
     - 1.000
     - 0.19
     - 1.23
     - 0.30
     - 0.23
     - set_load
   * - Estimator estimate capture
     - 96
     - 4
     - 0.066
     - 0.268
     - 0.16
     - 1.45
     - 0.33
     - 0.13
     - est_busy / 4
   * - Estimator rings and delay lines
     - 629
     - 29
     - 0.264
     - 0.268
     - 1.11
     - 1.17
     - 0.28
     - -0.04
     - est_busy
   * - Rotator pipelines (4 lanes)
     - 1032
     - 48
     - 0.934
     - 0.937
     - 6.56
     - 4.10
     - 1.18
     - -0.32
     - step

The first five groups save about 114 mW of the 301.6 mW (38%), with 896
gates, and the estimate banks alone 73 mW. The groups below 1 mW pay little
for the cells that they add, and the last two cost more than they save,
because their clocks already stop with the estimator's branch gate or run
whenever the rotator steps.

Assumptions and what was not measured
-------------------------------------

- Duties are from the RTL. Word duties assume that the words are written
  equally (each estimate bank word 8 times in the window, both detrend
  banks alike, FIFO entries in turn). The estimator's ``phase == 3`` is not
  a net, so its duty is taken as a quarter of ``est_busy``. The enables of
  groups without an enable in the RTL (estimator rings, rotator stages,
  angle store captures) are the nearest named nets.
- Gated words keep the leaf buffers above them, whose own power is not
  counted as saved. The gate's enable latch setup and its enable logic, the
  rise of the leaf tree's load where gates are placed apart from their
  flops, and the enable muxes that synthesis built from logic for the
  ``sdfxtp`` groups are not counted.
- Data-driven internal power of the flops is left as it is, so a gated
  group's data switching, which is 5% of register power, is neither saved
  nor lost.
- Figures are for the load window only. In the idle window the branch
  gates already stop these clocks, so leaf gates change idle power little.
- The layout's own analysis differs from the sign-off by +0.7% in total and
  by +2.8% in clock power. No layout with the gates was built, and no
  timing of the gate enables was checked.
