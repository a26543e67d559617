Half-cycle macro read and dead cells on R12i and R13e
=====================================================

Two own checks were added after release 1.3 and run on the routed databases
of R12i (routed DEF sha256 743c181b...) and R13e (999a8fd9...), the release
builds of 436ac56 and 2c04ae3. Neither layout was changed.

Half-cycle macro read
---------------------

A macro gives its read data after the falling edge of its clock, and the
data is captured on the next rising edge (specification, Rotator), so the
read has half a core_clk period. ``make macro-read``
(``checks/macro_read.tcl``) times it on ``9_eco.odb`` with the ECO round's
slow and fast SPEF, the func and capture constraints, and the ss and ff
cell libraries with the run-time SRAM Liberty, the kit's typical view. The
constraints carry the 5% derates and the SRAM's 10%. Every macro reads on
port 1 (``dout1``, clocked by ``clk1``), and ``dout0`` has no load. For each
read port the check takes every flop that the read data reaches, the worst
setup at ss and hold at ff in each mode, and the skew at ss and ff between
``clk1`` and those flops' clock pins. Skew is taken as the clock report
takes it, from the latest arrival of the rising edge without derates.

The check fails on negative slack, on a skew above 0.6 ns, on a macro
without a timed read path, on a capture flop that the read data reaches
but no timed path does, on a count of macros other than 14, and on a
missing or empty input. Shift is left out. There ``scan_en`` holds every
flop on its scan input, so no flop takes the read data, and the scan
flop's D check, which has no condition on SCE, would only time a path that
never captures, at half of scan_clk's 40 ns.

.. list-table:: Half-cycle read, func and capture alike
   :header-rows: 1

   * - Figure
     - R12i
     - R13e
   * - Worst setup at ss
     - +3.038 ns, ``u_ring3.u_bank0`` to ``u_ring3.capture0[22]``
     - +3.038 ns, the same path
   * - Worst hold at ff
     - +4.781 ns, ``u_ring3.u_bank2``
     - +4.780 ns, ``u_ring3.u_bank2``
   * - Worst skew, macro clock pin to its capture flops, at ss
     - 0.247 ns, ``u_ring2.u_bank2``
     - 0.246 ns, ``u_ring2.u_bank2``
   * - Worst skew at ff
     - 0.069 ns
     - 0.068 ns
   * - Capture flops per macro
     - 32
     - 32

The worst path launches on the falling edge, which the tree passes more
slowly than the rising edge. In the path below the OCC's clock mux takes
0.750 ns for the launching falling edge (late derate) against 0.401 ns for
the capturing rising edge (early derate). Without derates the falling edge
reaches the 14 macro clock pins 0.02 to 0.18 ns later after its own edge
than the rising edge does, which the slack includes::

    4.546    4.546   clock core_clk (fall edge)
    0.750    5.798 v u_occ_core.u_mux.u_cell/X (sky130_fd_sc_hd__mux2_8)
    0.004    8.690 v u_ring3.u_bank0.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.491    9.181 v u_ring3.u_bank0.u_macro/dout1[22] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.001   12.644 ^ u_ring3.capture0[22]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   -0.270   12.374   clock uncertainty
    0.271   12.645   clock reconvergence pessimism
   -0.426   12.219   library setup time
             3.038   slack (MET)

The figures rest on the macro's typical view and are estimates. With
core_clk at 2.0 ns in a copy of the func constraints (``SDC=`` on the
command line) the check failed on R12i with setup -0.507 ns at
``u_ring3.u_bank0`` and every macro negative in func. On a results folder
without ``9_eco_fast.spef`` it failed before reading the database.

Dead cells
----------

``make dead-cells`` (``checks/dead_cells.py``) reads the routed netlist
``9_eco_netlist.v`` with the cell and SRAM abstracts, which give each
cell's class and pin directions. The netlist holds the antenna diodes.
``9_eco.v`` holds them as well, with the fill, tap and decap cells, and
gives the same counts. The rules are these:

* only cells of class CORE with an output pin are judged. The SRAM is a
  block, and the tap, fill and decap cells and the antenna diodes have no
  output;
* a load is an input pin of any instance other than an antenna diode (class
  CORE ANTENNACELL), or an output port;
* a cell is dead when none of its outputs reaches a load. An output left
  open counts as unloaded, so a tie cell with one output in use, or a flop
  whose Q is used and whose Q_N is open, is not dead;
* a cell with every output open is a load placed on purpose, such as the
  inverters and buffers that the routing stage's antenna repair adds
  (``antload``), and is counted apart;
* the fan-in figure adds, over and over, every cell whose loads are all
  dead cells.

The script fails on a netlist that cannot be read, is empty or holds no
instance, on text that it cannot parse, and on a cell or pin that the
abstracts lack. An empty file, a file with the comma between two
connections removed (``line 135821: expected ',', found '.'``) and one with
a stray character each failed.

.. list-table:: Dead cells
   :header-rows: 1

   * - Figure
     - R12i
     - R13e
     - Difference
   * - Dead cells
     - 31
     - 57
     - +26
   * - of which drive antenna diodes only
     - 0
     - 26
     - +26
   * - of which drive a net without any load
     - 31
     - 31
     - 0
   * - Dead cells with their fan-in
     - 154
     - 213
     - +59
   * - Cells with every output open, not counted
     - 321
     - 321
     - 0

The 59 of the release 1.3 notes is the difference in the fan-in figure.
Every cell of R12i's 154 is among R13e's 213. The 59 new ones are 26 cells
that drive only diodes (22 ``load_slew`` buffers, 19 of them ``buf_12``,
two ``rebuffer`` cells and two ``and4_4`` of ``u_out_fifo0``), which in
R12i drove the entry enables of release 1.2 to the leaf gates' GATE pins,
and 33 that drive only those (two more ``load_slew`` buffers and 31 cells
of the enables' decode in the four FIFOs). Counted as the check counts,
R13e has 57 dead cells, 26 more than R12i.

R12i's 31 are decode cells of ``u_out_fifo1`` to ``u_out_fifo3`` and one
buffer of ``u_sequencer`` whose nets already have no load in the
synthesized netlist (``u_out_fifo1._1475_`` drives ``_2990_``, whose only
pin there is that output), with 123 more cells in their fan-in. They have
stood since release 1.2.

A scan input counts as a load, so a flop that only the scan chain reads is
not dead. The same script on R12i's synthesized netlist, before scan, gives
33 dead cells, the 31 above and the flops ``u_estimator.est_done`` and
``u_regs.set_update``, and 427 with their fan-in. Among those are 270 more
flops: entry bits 132 to 141 of all eight entries of ``u_out_fifo1`` to
``u_out_fifo3`` and ``wr_chirp`` and ``wr_txid`` of ``u_rotator1`` to
``u_rotator3``, which in the layout are read only by dead cells and along
the scan chains.

Not checked: the power that the dead cells take, and whether synthesis
leaves them in earlier releases.

On the clean build of commit a0103c2 (run record Entry write ECO on R12i,
section Clean build), ``make macro-read dead-cells`` and the same targets
with the ECO's flags, run from commit 047bc7e on that build, gave the same
figures: setup +3.038 ns, hold +4.781 ns (R13e +4.780 ns) and skew 0.247 ns
(R13e 0.246 ns), and 31 and 57 dead cells with 154 and 213 in their
fan-in.
