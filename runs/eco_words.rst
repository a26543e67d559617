Entry write ECO on R12i (R13a to R13e)
======================================

Release 1.3 stores each word of an output FIFO entry in the cycle after the
rotator's output register takes it (specification, Entry write), where
release 1.2 stored the whole entry with word 3 and word 0 reached the FIFO
10 core cycles after its ring read. The change was made as a functional ECO
on the routed database of R12i, the signed-off layout of release 1.2. The
RTL change is ``eco/rtl.patch``, the ECO stage is ``flow/eco_words.tcl``
with the edit list of ``flow/eco_cones.py``, and ``make eco-layout`` runs
both on ``build/flow/results/9_eco.odb`` into ``build/eco``. Every run
below started from the same database (routed DEF sha256 743c181b...) and
ran at 4 threads.

Gate split on R12i
------------------

The scan stage had cut each entry's 142 flops in bit order into 18 gates of
seven or eight flops, and the tree stage had cut some again by place, so
the 32 entries held 593 gates. Read from R12i's netlist, 465 of them lay
within one word or the marks and 128 crossed a boundary, four an entry
(bits 31 to 38, 63 to 70, 94 to 101 and 126 to 133). The crossing at bit
128 would have needed a gate of its own for the marks, so the RTL gives
word 3 and the marks one gate: they are stored only at the commit. That
leaves three crossings an entry, 96 in all, and the ECO gives the later
word's flops of each a new gate under the RTL gate's name
(``u_gate_word1`` to ``u_gate_word3``), 632 flops in all. The other 497
gates keep their flops and take the enable of their word.

Edit list
---------

``eco_cones.py`` compares the synthesized netlists of the old and the
patched RTL, end point by end point (register and gate inputs, output
ports), by the structure of each cone back to registers and ports. The
second synthesis also rebuilt logic that the change does not touch: 8,141
end points outside the FIFO entries and the new flops differ in structure
alone and are left as they are, since the equivalence check of the final
netlist covers them. Inside that scope, 3,552 end points changed (the gated
flops' clock pins and the word 0 gate's enable) and 324 are new (the gates
of words 1 to 3 and the 12 ``wr_word`` flops). Their cones hold 259 cells.

.. code-block:: text

    end_points_changed      3552
    end_points_new_only     324
    end_points_restructured_outside_scope   8141
    registers_new   108
    cone_cells      259

The stage copies the cones in as new cells, joins their leaves to the nets
of the registers that R12i holds (names match), gives every entry gate its
word's enable, adds the 96 gates, sweeps the enable cells of release 1.2
that nothing reads any more (6 cells; the other enable nets still feed the
word 3 gates), and chains each new flop after the flop whose clock net it
joins (24 chains, no new lock-up latch). New cells start at the mean place
of the cells they connect to and are legalized with every start cell
locked, so no start cell moves. Timing is repaired on the start's
extraction, the changed nets are routed with the router's incremental
mode, antennas are repaired, fill is placed again, and the layout is
extracted as at sign-off, followed by closing passes while any miss
remains.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Repair margins
     - Cells added
     - Closing passes
     - Setup (ns)
     - Hold (ns)
     - Result
   * - R13a
     - setup 0, hold 0.02 ns, slew 10% (as the release ECO stage)
     - 1,069 (281 hold buffers, 265 diodes)
     - 1
     - +0.088
     - +0.061
     - over the 1,000 cells of the target
   * - R13b
     - setup 0.1 ns, hold just under 0
     - 819 (296 diodes, 163 of them in the closing pass)
     - 1
     - +0.155
     - +0.055
     - a gate enable at -0.015 ns after the first extraction
   * - R13c
     - setup 0.3 ns, slew 20%
     - 832
     - 1
     - +0.314
     - +0.052
     - the same enable at -0.022 ns, 176 diodes in the closing pass
   * - R13d
     - as R13c, closing passes leave diodes to the check on detailed wires
     - 656
     - 1
     - +0.314
     - +0.052
     - sign-off: clock-pin slew 150.52 ps at tt
   * - R13e
     - as R13d, four far flops moved to a nearer leaf net
     - 645
     - 0
     - +0.077
     - +0.053
     - release layout

Slack is the stage's own on its extraction, at ss for setup and ff for
hold, over func, shift and capture.

With a positive hold margin, the repair of R13a padded every endpoint of
the block that met hold narrowly (253 buffers, almost all outside the
change), although R12i met hold by 0.060 ns at sign-off; a margin just
under zero leaves that out and still repairs every miss. The first
extraction of R13b and R13c took up to 0.34 ns from the estimate of one
gate enable (``u_out_fifo3.g_entry[5].u_entry.u_gate_15.u_cell/GATE``),
whose net reaches gate copies spread over the entry's bit columns. Each
closing pass then routed again, and its antenna repair ahead of routing put
163 and 176 diodes in where the pass had changed about 20 nets. From R13d
on, a closing pass leaves diodes to the antenna check on its detailed
wires, which found none.

Clock-pin slew (R13d)
---------------------

Sign-off of R13d passed every check but three. ``frozen`` listed the
expected changes (6 removed cells, 740 clock tree changes) before they
were written under ``except``, ``record`` had no figures of the new
configuration yet, and ``clocks`` failed::

    fail slew/func/tt_025C_1v80: 150.52 ps (at most 150), u_rotator2.ic_high[0]$_DFF_P_/CLK; 4 of 30507 pins over

The pin was already the worst on R12i, at 147.93 ps on the same net,
``core_clk_tree_956_net``. That net runs about 290 um from its driver, a
``clkinv_16``, the largest clock inverter, to four flops of rotator 2's
multiplier at its far end. The ECO's routing moved one met2 jog of the net
where new wires passed, and its capacitance at tt rose from 83.26 to 84.45
fF. R13e moves the four farthest flops (``ic_high[0]``, ``ic_high[1]``,
``qs_high[0]``, ``qs_high[1]``) to the nearest leaf net under the same
branch gate (``u_occ_core.u_gate[5]``), ``core_clk_tree_1026_net``, which
ends beside them. They are listed under ``except`` of ``frozen`` with the
other clock tree changes.

Release layout (R13e)
---------------------

``make eco-layout`` of commit 2c04ae3 wrote R13e. ``signoff run
signoff/pnc_eco.toml --record`` on it gave SIGNOFF PASS for ``pnc_eco``
with 30 checks passed (rebuilt, levels, faults and record not applicable),
and ``runs/signoff.csv`` took its figures. ``signoff run signoff/pnc_eco.toml --release`` on the same build then gave SIGNOFF PASS with 31 checks passed, record among them. ``frozen`` passed with the
changes that its ``except`` list allows (6 removed cells, 744 clock tree
changes: 632 FIFO flops on new gates, 96 new gates, 12 new flops and the 4
flops moved for the clock-pin slew).

.. list-table:: R12i and R13e in sign-off
   :header-rows: 1

   * - Figure
     - R12i (commit 436ac56)
     - R13e
   * - Setup, worst at ss (ns)
     - +0.268
     - +0.076
   * - Hold, worst at ff (ns)
     - +0.060
     - +0.053
   * - Clock-pin slew at tt (ps)
     - 147.93
     - 140.18
   * - Cells added, removed, resized, moved
     - (start)
     - 520, 6, 12, 0
   * - Nets rerouted
     - (start)
     - 1,775
   * - Placed cells
     - 136,185
     - 136,824
   * - Standard-cell area (mm2)
     - 1.648
     - 1.653
   * - Registers
     - 30,493
     - 30,505
   * - Cell power under the workload at tt (mW)
     - 189.81
     - 190.96

The worst setup path is a new one, from FIFO 3's write pointer through the
copied full compare and entry decode to a gate enable::

    Startpoint: u_out_fifo3.wr_bin[0]$_DFF_PN0_
    Endpoint: u_out_fifo3.g_entry[5].u_entry.u_gate_15.u_cell
      4.8748 ^ u_out_fifo3.wr_bin[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      6.7782 v eco13_171/COUT (sky130_fd_sc_hd__fa_1)
      7.7994 v eco13_172/COUT (sky130_fd_sc_hd__fa_1)
     10.0126 v eco13_176/Y (sky130_fd_sc_hd__nand2_1)
     11.3960 ^ load_slew97618/X (sky130_fd_sc_hd__buf_2)
     11.4062 ^ u_out_fifo3.g_entry[5].u_entry.u_gate_15.u_cell/GATE
      0.0759   slack (MET)

The worst hold path, +0.053 ns at ff in every mode, is a scan chain link
from ``u_out_fifo3.g_entry[3].u_entry.bits[31]`` to
``u_out_fifo3.g_entry[4].u_entry.bits[38]``, whose flop now stands behind a
new gate.

.. list-table:: Clock report at ss, before and after (``checks/clock_report.tcl``)
   :header-rows: 1

   * - Figure
     - R12i
     - R13e
   * - core_clk insertion (ns)
     - 3.891
     - 3.903
   * - core_clk skew (ns)
     - 0.582
     - 0.594
   * - out_clk insertion and skew (ns)
     - 2.124, 0.283
     - 2.130, 0.289
   * - reg_clk skew (ns)
     - 0.074
     - 0.074
   * - scan_clk skew (ns)
     - 0.584
     - 0.594

The latest core_clk sink is a FIFO 3 entry flop
(``u_out_fifo3.g_entry[3].u_entry.bits[18]``, 3.903 ns), and the 96 new
gates add a clock pin each to leaf nets of the rotator branch.

The own checks of ``make eco-own`` ran on R13e beside the release run:
every own check passed. The clock report at ss, tt and ff gives the
figures above. The scan shift simulation passed through all 24 chains (up
to 1,281 cells, 64 bits each), the at-speed simulation of the routed
netlist compared 233,568 captured bits at ss and at ff with none wrong
(233,472 on R12i, the 12 new flops added), the floorplan and SRAM pin
checks passed (0.0374 ns), the views' check passed, the fold put the 2,584
gate copies onto 720 RTL gates (624 before), and the folded netlist was
proved equal to the patched RTL in 71 s. The clock-gating checks give
setup +0.077 ns at ss, on the path above, and hold +0.381 ns at ff. The
idle power report gives 190.96 mW of cell power under the workload and
22.12 mW between frames (11.6%), against 189.81 and 22.11 mW on R12i; the
trees below the branch gates take 85.30 and 11.01 mW (84.43 and 11.00),
the rotator branch 22.41 mW in the load window against 21.55, since the
word gates of the FIFO entries now open up to twice for each entry. The
entry write monitor passed all 14 runs (every word stored 7 cycles after
its ring read but for those that found the FIFO full). The flow check
found no miss in the ECO's own reports.


Clean build
-----------

``make signoff`` on a clean clone of commit a0103c2 beside the locked
limits, with an empty build folder and four threads, rebuilt the whole
chain in one command and ended with exit 0 after 250 minutes. Both routed
DEFs equal their first builds, and every sign-off figure of
``runs/signoff.csv`` came out the same, so the file was renewed without a
change.

.. list-table:: Clean build of a0103c2 against the first builds
   :header-rows: 1

   * - Item
     - First build
     - Clean build
   * - R12i routed DEF (sha256)
     - 743c181b8bbba4f2... (436ac56)
     - the same
   * - R13e routed DEF (sha256)
     - 999a8fd93ff1edfb... (2c04ae3 on a copy of R12i)
     - the same
   * - R13e routed netlist (sha256)
     - ba24a03002c69969...
     - the same
   * - Sign-off of ``pnc``, ``pnc_eco``
     - PASS (29), PASS (30)
     - PASS (29), PASS (30)
   * - Own checks on R12i and R13e
     - passed
     - passed, with the figures of the tables above

The lines of the sign-off reports::

    SIGNOFF PASS pnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 699 s
            note: placement: frozen.except allows 6 changes
            note: clock_tree: frozen.except allows 744 changes
    SIGNOFF PASS pnc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/pnc_eco.toml --release`` on that build, started when
the ECO's record run had passed and run beside its own checks, took 54
minutes::

    SIGNOFF PASS pnc_eco: 31 passed; not applicable: rebuilt, levels, faults

Its report has ``"release": true`` and an empty ``not_run`` list.

What was not checked
--------------------

* the sweep of release 1.2's entry enables stopped at their antenna
  diodes, which it counted as loads: 26 cells that drive only diodes and 33
  that drive only those stay in the layout, where they switch with the
  write pointer (``make dead-cells``: 213 cells with their fan-in on R13e
  against 154 on R12i, run record Half-cycle macro read and dead cells);
* the edit list leaves 8,141 end points whose cones the second synthesis
  rebuilt in another structure as they are; the equivalence checks of the
  final netlist cover them;
* the ``except`` list of ``signoff/pnc_eco.toml`` names the six removed
  cells of this run, so a different ECO result would need it written again;
* the last-angle and half-cycle read figures of the README first came
  from a probe on the RTL and an STA session. Both now come from committed
  checks (the entry top's last angle monitor and ``make macro-read``),
  which were added after this run and give the same half-cycle figures
  and, over all 14 runs, a worse last angle (118.0 sample periods in
  ``lane3`` against the probe's 86.5 in ``workload``);
* R13a to R13c were run by hand with the stage script of the commits
  named, R13d and R13e through ``make eco-layout``, whose R13d DEF was
  identical (sha256 bb6d32ad...) to the hand run.
