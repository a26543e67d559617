Keithro-PNC integration
=======================

Keithro-PNC is placed in the chip as one hard block, ``pnc``, in sky130hd.
Its 14 SRAM macros, 141,329 standard cells besides taps and fill, and
4,786 antenna diodes (run R14q) run from one 1.8 V supply, VDD and VSS. Signals are routed
on met1 to met4, and met5 carries only the supply. The four sample lanes and core_clk enter on the west
edge, the output stream and out_clk leave on the east edge, and the register
port and the test pins are on the south edge. The north edge has no pins.
The block works in three modes (func, shift and capture). The protocols at
its ports are specified in the Keithro-PNC interface document, and the
function, clocking and resets in the Keithro-PNC specification.

These notes are those of release 1.4, layout R14q, which the flow of
release 1.2, with the changes of release 1.4 to its floorplan regions,
clock tree and closing round, laid out anew from release 1.4's RTL (run
records Release 1.4 layout and Release 1.4 layout with the time-out
bound). Release 1.4 mends chirp control, the member time-out, the lane
clock branch's last ring write, the overflow closing entry, the status
copy under a register reset and LOST_WORDS at an out reset, and stores
each word of an output FIFO entry as it arrives (release 1.3). Its die is
8.3 um wider than that of R12i, the layout of release 1.2, and its pins
stand where the section Outline and pins gives them.

Figures that are read from the layout name the run that gave them. The
die, the pins, the clock insertion and skew and the figures of the
sections Release 1.4 and Sign-off are those of R14q, from the sign-off
build of commit e6080f4. The tables of the controllers' own flops, mean
clock arrival, port timing, supply straps, scan chains and hand-off views
in the later sections are those of R12i, built from the layout inputs of
commit 5e1cbb5, whose RTL and flow differ from R14q's as the section
Release 1.4 states; R14q's own figures for those items are the ones that
section gives.

Release 1.4
-----------

R14q is laid out with the same power grid, scan and routing scripts as
R12i, on release 1.4's RTL. Its floorplan places the sequencer in the
south strip beside the register file, its tree stage delays leaf gates
whose flops come early and splits a tap whose net drives more than 24
cells, and its closing round balances the core_clk tree on the extracted
wires of the finished layout before it repairs setup, hold, slew and
capacitance. The stream, the register map and the test
sequence are those of release 1.2, with the rules that the interface
document states for release 1.4. Among them, a lane that joins a chirp
``W`` cycles after its opening may leave at most ``min(176, 255 - W)``
cycles without a word among its 1,024 words (interface, Sample input).

.. list-table:: Release 1.4 at the block's boundary, R14q (R12i in brackets)
   :header-rows: 1

   * - Item
     - Release 1.4
   * - Outline
     - die 3351.56 by 2956.64 um (3343.28 by 2956.64), core 10.12 um
       inside the west and east edges and 10.88 um inside the south and
       north edges, as before
   * - Pins
     - on the same edges, layers and shapes, in the same order; positions
       as the section Outline and pins gives them (the east edge's pins
       8.3 um further east, the west edge's groups and the south edge's
       register port moved along their edges)
   * - Per-mode constraints
     - unchanged
   * - Clock insertion at ss, latest sink (``checks/clock_report.tcl``)
     - core_clk 3.946 ns at ``u_sequencer.wr_word_index[34]`` (3.891),
       out_clk 2.012 ns (2.124)
   * - Skew at ss, macro clock pins included
     - core_clk 0.403 ns and scan_clk 0.403 ns (0.582, 0.584), out_clk
       0.115 ns (0.283), reg_clk 0.085 ns (0.074)
   * - Clock-pin transition at tt (sign-off ``clocks``)
     - 136.11 ps (147.93), limit 150 ps
   * - Setup and hold (sign-off ``slack``)
     - setup +0.106 ns at ss in func and capture, +2.005 ns in shift;
       hold +0.075 ns at ff in func and shift, +0.067 ns in capture
       (+0.268 ns, +0.060 ns)
   * - Static IR drop (sign-off ``ir``)
     - 0.101% (0.094% VDD, 0.101% VSS)
   * - Power under the workload at tt (sign-off ``power``)
     - 205.3 mW of standard cells, 21.95 mW between frames (189.8 mW,
       22.1 mW), ``make idle-power``; 351.2 mW with the macros
   * - Placed cells, standard-cell area (sign-off)
     - 146,115 placed cells, fill, taps and diodes counted as sign-off
       counts them; 1.719 mm2 (1.648)
   * - Synthesized cells
     - 109,712 (107,525)
   * - Antenna (sign-off ``antenna``)
     - clean (clean)

The views of R14q are written by ``make r14-views`` into
``build/r14/views/``, and their check passed on R14q (559 pins and 908
shapes in the LEF and the GDS alike, each mode's constraints read back
alone, and the func and capture models at ss and ff timed against the
routed design within 0.010 ns).

Outline and pins
----------------

The die is 3351.56 by 2956.64 um (run R14q). The core lies 10.12 um inside
the west and east edges and 10.88 um inside the south and north edges. Every
signal pin is one rectangle that touches the die edge. The pins on the west
and east edges are on met3 (0.8 by 0.3 um), and those on the south edge on
met2 (0.14 by 0.485 um, and 0.14 by 0.49 um for the scan pins). Pins of one
group stand at a pitch of 1.36 um on met3 and 0.92 um on met2.

Positions in the table are pin centres, measured in um from the die's lower
left corner along the edge (y on the west and east edges, x on the south
edge). A bus runs from bit 0 at the lower position to its top bit at the
higher one. Each sample lane is one group in the order data, valid, start
and txid.

.. list-table:: Signal pins (run R14q, written by ``checks/pin_table.py``)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - West
     - met3
     - ``smp0_data[31:0]``, ``smp0_valid``, ``smp0_start``, ``smp0_txid[1:0]``
     - y = 2490.50 to 2538.10
   * - West
     - met3
     - ``smp1_data[31:0]``, ``smp1_valid``, ``smp1_start``, ``smp1_txid[1:0]``
     - y = 1883.94 to 1931.54
   * - West
     - met3
     - ``core_clk``, ``core_rst_n``
     - y = 1503.14, 1504.50
   * - West
     - met3
     - ``smp2_data[31:0]``, ``smp2_valid``, ``smp2_start``, ``smp2_txid[1:0]``
     - y = 730.66 to 778.26
   * - West
     - met3
     - ``smp3_data[31:0]``, ``smp3_valid``, ``smp3_start``, ``smp3_txid[1:0]``
     - y = 188.02 to 235.62
   * - East
     - met3
     - ``out_clk``, ``out_rst_n``
     - y = 1484.10, 1485.46
   * - East
     - met3
     - ``m_axis_tdata[255:0]``
     - y = 1486.82 to 1833.62
   * - East
     - met3
     - ``m_axis_tvalid``, ``m_axis_tlast``
     - y = 1834.98, 1836.34
   * - East
     - met3
     - ``m_axis_tuser[13:0]``
     - y = 1837.70 to 1855.38
   * - East
     - met3
     - ``m_axis_tready``
     - y = 1856.74
   * - South
     - met2
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``
     - x = 1279.03 to 1281.79
   * - South
     - met2
     - ``reg_addr[15:0]``
     - x = 1282.71 to 1296.51
   * - South
     - met2
     - ``reg_wdata[31:0]``
     - x = 1297.43 to 1325.95
   * - South
     - met2
     - ``reg_ack``
     - x = 1326.87
   * - South
     - met2
     - ``reg_rdata[31:0]``
     - x = 1327.79 to 1356.31
   * - South
     - met2
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - x = 1873.35, 1874.27, 1875.19
   * - South
     - met2
     - ``scan_in[k]``, k = 0 to 23
     - x = 79.81 to 3272.21, in index order, 138.46 to 138.92 apart
   * - South
     - met2
     - ``scan_out[k]``, k = 0 to 23
     - 9.20 um east of ``scan_in[k]``

Each scan pair stands at the middle of one of 24 equal spans of the core
width, and the chains are joined to the pairs in the order of the mean x
position of their cells. The pin placement and its reasons are given in the
Floorplan document, section Pins.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Edge
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Drives
   * - ``core_clk``
     - west
     - 9.091 (110 MHz)
     - 0.27
     - 0.05
     - every unit except those below, through the controller ``u_occ_core``
   * - ``out_clk``
     - east
     - 10.0 (100 MHz)
     - 0.30
     - 0.05
     - FIFO read sides and packer, through the controller ``u_occ_out``
   * - ``reg_clk``
     - south
     - 40.0 (25 MHz)
     - 1.0
     - 0.05
     - register file in func mode, through ``u_reg_clk_mux``
   * - ``scan_clk``
     - south
     - 40.0 (25 MHz)
     - 1.0
     - 0.05
     - every flop in shift mode, the register file in capture mode

The three functional clocks are asynchronous to each other and to
scan_clk. The jitter of each clock at its pin must fit within the
uncertainty that the block is timed with. core_clk and out_clk must run at
their functional periods in shift and capture mode as well, because each
clock controller steps on its own port clock and makes the capture pulses
from it.

The insertion delay and skew at each corner are measured by
``checks/clock_report.tcl`` (``make clock_report``) on the routed layout.
It extracts the layout at the corner (the kit's maximum RC rules at ss,
nominal at tt and minimum at ff), propagates the mode's clocks from the port
at time zero, and takes the late arrival of the rising edge at every register
clock pin behind a branch gate or the register clock mux, without the 5% OCV
derates of timing. The 28 SRAM clock pins, the seven enable flops of the
controllers and the two scan lock-up latches count among those sinks.
In the core_clk tree the leaf clock gates (``sky130_fd_sc_hd__sdlclkp_4``)
stand below the branch gates and are part of that tree. The flops behind a
leaf gate are sinks like any other, and the report gives the 3,922 leaf
gates' own clock pins apart from them. At ss these pins see the clock 3.155
to 3.584 ns after the port (run R14q). Insertion is the latest arrival, and skew is the latest less the earliest
arrival over the whole domain. The corners are ss (100 C, 1.60 V), tt
(25 C, 1.80 V) and ff (-40 C, 1.95 V).

.. list-table:: Insertion delay and skew (run R14q, commit e6080f4)
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Insertion (ns)
     - Skew (ns)
   * - core_clk
     - func
     - ss
     - 29,540
     - 3.543
     - 3.788
     - 3.946
     - 0.403
   * - core_clk
     - func
     - tt
     - 29,540
     - 1.984
     - 2.102
     - 2.219
     - 0.235
   * - core_clk
     - func
     - ff
     - 29,540
     - 1.349
     - 1.428
     - 1.516
     - 0.168
   * - out_clk
     - func
     - ss
     - 664
     - 1.897
     - 1.981
     - 2.012
     - 0.115
   * - out_clk
     - func
     - tt
     - 664
     - 1.033
     - 1.095
     - 1.118
     - 0.085
   * - out_clk
     - func
     - ff
     - 664
     - 0.697
     - 0.743
     - 0.760
     - 0.063
   * - reg_clk
     - func
     - ss
     - 498
     - 1.825
     - 1.898
     - 1.910
     - 0.085
   * - reg_clk
     - func
     - tt
     - 498
     - 1.022
     - 1.070
     - 1.079
     - 0.056
   * - reg_clk
     - func
     - ff
     - 498
     - 0.684
     - 0.717
     - 0.725
     - 0.040
   * - scan_clk
     - shift
     - ss
     - 30,702
     - 4.181
     - 4.424
     - 4.584
     - 0.403
   * - scan_clk
     - shift
     - tt
     - 30,702
     - 2.341
     - 2.461
     - 2.579
     - 0.238
   * - scan_clk
     - shift
     - ff
     - 30,702
     - 1.561
     - 1.666
     - 1.756
     - 0.195

The specification limits insertion at ss to 4.0 ns on core_clk and 3.5 ns on
out_clk, and skew to 0.6 ns in every domain at every corner. Every clock
meets these limits at every corner. The latest core_clk sink at ss is
``u_sequencer.wr_word_index[34]`` at 3.946 ns, 0.054 ns inside the limit,
and the earliest is the read clock pin of ``u_ring1.u_bank2`` at 3.543 ns.
The largest skew is 0.403 ns, on core_clk in func and on scan_clk in shift
at ss. In
capture mode core_clk and out_clk reach their flops through the same trees
as in func mode, and scan_clk reaches the register file through the branch
of ``u_reg_clk_mux`` that it takes in shift.

Each functional clock pin also drives the ten flops of its controller
directly, which are not sinks of the balanced tree. In shift mode core_clk
and out_clk reach only these flops.

.. list-table:: Arrival at the controllers' own flops (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - 0.600
     - 0.349
     - 0.242
   * - out_clk
     - 0.421
     - 0.241
     - 0.167

The slowest clock-pin transition at tt is 147.93 ps in every mode, at
``u_rotator2.ic_high[0]``, and none of the 30,495 clock pins of func mode
exceeds the limit of 150 ps (sign-off ``clocks`` on run R12i).

Port budgets
------------

A port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. At each corner the timer takes the mean
over the rising-edge registers of the clock (the macros and clock gates left
out), midway between early and late arrival, and the constraints refer every
input and output delay to a register whose arrival lies nearest that mean
(``at_mean_arrival`` in ``constraints/ports.sdc`` and
``constraints/scan.sdc``). The table gives that mean as sign-off's
``clocks`` check reports it on run R12i. Its figures lie within 0.05 ns of the
mean column of the clock table, which takes the late arrival without derates.

.. list-table:: Mean clock arrival at the registers (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Clock
     - Mode
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - func
     - 3.625
     - 2.041
     - 1.394
   * - core_clk
     - capture
     - 3.620
     - 2.038
     - 1.393
   * - out_clk
     - func
     - 1.905
     - 1.057
     - 0.720
   * - out_clk
     - capture
     - 1.855
     - 1.032
     - 0.705
   * - reg_clk
     - func
     - 1.487
     - 0.854
     - 0.591
   * - scan_clk
     - capture
     - 4.228
     - 2.336
     - 1.567
   * - scan_clk
     - shift
     - 4.323
     - 2.439
     - 1.655

An input delay of 4.1 ns on core_clk thus lets the data reach the pin 4.1 ns
after the clock edge reaches the block's average register, which at ss is
3.625 ns after the edge at the core_clk pin (run R12i). A neighbour whose
tree matches the block's insertion launches near that mean, so its
clock-to-output delay and its wire to the pin must fit within 4.1 ns. The
minimum delays of 0.0 ns mean that an input may change from that mean
arrival on, and that an output holds its value at least until it. The
registers on port paths lie within 0.32 ns of the mean in every mode and at
every corner of run R12i (0.318 ns at worst, on scan_clk in shift at ss, and
0.250 ns on out_clk in func at ss), so the budgets hold at each of them
within that margin. These figures change
with every layout, since they follow the clock tree.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``smpN_data``, ``smpN_valid``, ``smpN_start``, ``smpN_txid``
     - core_clk
     - func, capture
     - 0.0, 4.1
     -
   * - ``m_axis_tready``
     - out_clk
     - func, capture
     - 0.0, 4.5
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - out_clk
     - func, capture
     -
     - 0.0, 4.5
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk in func, scan_clk in capture
     - func, capture
     - 0.0, 20.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk in func, scan_clk in capture
     - func, capture
     -
     - 0.0, 20.0
   * - ``scan_in``
     - core_clk
     - func, capture
     - 0.0, 2.0
     -
   * - ``scan_out``
     - core_clk
     - func, capture
     -
     - 0.0, 2.0
   * - ``scan_in`` and every other input above
     - scan_clk
     - shift
     - 0.0, 10.0
     -
   * - ``scan_out`` and every other output above
     - scan_clk
     - shift
     -
     - 0.0, 10.0

In func and capture mode the chains stand still, and the short budget of the
scan pins on core_clk only bounds the paths from and to the south edge. In
shift mode the tester drives and strobes every data pin on scan_clk.
``test_mode`` and ``scan_en`` have no budget. Each is constant within a
mode, and ``scan_en`` changes only as the test sequence below allows.

Every input is timed with a ``sky130_fd_sc_hd__buf_4`` driving it, every
output into 10 fF, and every net within a transition of 1.5 ns. A weaker
driver or a larger load at the chip level must be timed at that level. The
budgets and these electrical settings are the limits that sign-off judges
(``signoff/pnc.limits.toml`` and ``signoff/pnc.toml``).

Resets
------

``core_rst_n``, ``out_rst_n`` and ``reg_rst_n`` are active low. Each is
asserted asynchronously and released through a two-flop synchronizer on
the always-enabled branch of its own domain, and each clock controller
releases its own flops through a synchronizer of the same reset on its port
clock. The chip can therefore drive a reset from any source, with no timing
relation to the clocks. The path from each reset pin to its synchronizers is
bounded at 9 ns in func mode.

The core reset reaches about 30,000 flops, so its release passes one more
register stage beside each of 15 unit groups, as the specification describes
in its section Resets. The 15 stage flops sit on the always-enabled branch
of core_clk and take the synchronizer's output in the same cycle. Every
group therefore leaves reset on the third core_clk edge after
``core_rst_n`` rises, one edge later than behind the synchronizer alone.
Assertion stays asynchronous through every stage.

.. list-table:: Reset ports
   :header-rows: 1

   * - Port
     - Edge
     - Domain
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - west
     - core_clk
     - 16 core_clk cycles (145.5 ns)
     - ingest lanes, extractors, estimator, rotators, FIFO write sides,
       sequencer, settings copy and status counters
   * - ``out_rst_n``
     - east
     - out_clk
     - 16 out_clk cycles (160 ns)
     - FIFO read sides, packer
   * - ``reg_rst_n``
     - south
     - reg_clk
     - 4 reg_clk cycles (160 ns)
     - register file, whose settings return to their reset values

The minimum low time counts cycles of a running clock, so the domain's
clock must run while its reset is low and when it is released. A reset of
one domain alone is completed by handshakes with the other stream side, as
the specification describes in its section Resets, so the other clocks must
run as well. What the ports show during a reset is specified in the
Keithro-PNC interface document.

With ``test_mode`` high the synchronizers and the core reset stages are
bypassed, and a reset acts on its flops directly. The tester holds all
three resets high during shift. In capture it moves a reset only while
``scan_clk`` is low and no capture pulse is due, and the path from the pin
is then bounded at 20 ns. After a test every flop holds pattern data, so
``test_mode`` must be low and all three resets applied at their minimum
lengths before the block is used.

Supply and power grid
---------------------

VDD and VSS are brought out on met5 only, as horizontal straps 3.2 um wide
that cross the whole die from the west edge to the east edge. The straps of
one net are 50 um apart, and VDD and VSS alternate every 25 um. The SRAM
supplies (``vccd1``, ``vssd1``) are joined to VDD and VSS inside the block.
Within the block, met4 straps join met5 to the met1 rails of the cell rows,
and met5 meets each macro's met4 supply columns through vias. The Floorplan
document, section Power grid, derives the grid.

.. list-table:: Supply straps on met5 (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Net
     - Straps
     - Lowest centre (um)
     - Highest centre (um)
     - Pitch (um)
   * - VDD
     - 58
     - y = 60.88
     - y = 2910.88
     - 50.0
   * - VSS
     - 59
     - y = 35.88
     - y = 2935.88
     - 50.0

met5 is the top metal of the kit, and the straps cover the block, so the
chip's grid cannot reach them from above. It must join every strap at both
its west and its east end, with met5 of the same net that continues the
strap beyond the die edge onto the chip's grid.

Sign-off judges the static drop with the supply taken as ideal over the
whole length of every met5 strap, since a block is fed over its pins on
their highest layer. It uses the power of the sustained workload at the
typical corner, with 5 mW added for each SRAM macro as the specification
assumes (``signoff/pnc.limits.toml``). The whole sign-off of run R12i gave
0.070% on VDD and 0.079% on VSS, against a limit of 3% per rail, and
335.8 mW for the sustained workload, 189.8 mW of it in the standard cells
(the total less the macros' 146.0 mW). Between frames the standard cells
take 22.1 mW, 11.6% of their power under load (``make idle-power``).

In the chip each strap is fed at its two ends only. The Floorplan document
estimates that case, for a strap of resistance r per um that carries i per
um over its length L, as i r L^2 / 8. With the 335.8 mW of run R12i spread
over the core it gives about 12 mV (0.7%) along a met5 strap of 3343.28 um
(the die width), and the met4 straps and met1 rails add less than
0.1 mV. The chip's own drop up to the strap ends adds to this, and the two
levels share the IR-drop limit.

Routing and keep-outs
---------------------

The block's signals use met1 to met4 over its whole area, and met5 holds
only the supply straps, as the Floorplan document specifies in its section
Power grid. No chip wire can therefore cross the block on any layer. The
chip's wires reach each pin from outside the die edge on the pin's own
layer, met3 on the west and east edges and met2 on the south edge.

The keep-outs around the SRAM macros lie inside the block, and they concern
the chip team only for an ECO in the block. Each macro has a halo of 2 um
in which no cell, tap or met4 strap is placed. Beside each group of its
address and mask pins, a pocket reaching 30 um from the macro edge holds the
pin drivers. Each of the 252 switching pins is driven by a chain of three
cells in a line from the halo edge (a ``clkinv_16`` that drives the pin, an
``inv_16`` behind it and a ``buf_8`` that takes the old net), which are
fixed and must not be moved or resized. There are five pockets a macro, 70
in all, listed with their pins in ``build/flow/reports/driver_pockets.txt``.

During layout each pocket is a soft blockage in global placement and is
then held by hard blockages until the driver stage, which removes them
before it places the chains. Repair after that stage may use what the
chains leave, so the routed database holds no blockage over the pockets,
and only the fixed drivers keep an ECO's new cells away from the pins.
The crossings of the macro array's vertical gaps with its horizontal
channels carry soft placement blockages. The router uses the space above
pockets and crossings.

In run R12i the farthest driver stands 12.5 um from its pin (floorplan
check), and all 252 switching pins meet the macro's 0.04 ns transition at
ss, the worst at 0.0374 ns (``checks/sram_pin_slew.tcl``). The pin
transitions rest on the macro's typical-only Liberty view, so they are
estimates. The macro array and the pockets are given in the Floorplan
document, sections Macro array and Drivers of the address and mask pins.

Test interface
--------------

The block has 24 scan chains, which hold all 30,466 scan flops of the
core_clk, out_clk and reg_clk domains (run R12i). The chains are stitched
by location after placement, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The 27 flops that are kept plain are in no chain. They are
the 20 flops that the two clock controllers run straight from the port
clocks and the seven enable flops of the branch gates
(``u_occ_core.en_q[0]`` to ``en_q[5]`` and ``u_occ_out.en_q``), which the
specification keeps out of the chains in its section Clock controllers. The
order of the flops in every chain (chain, position counted from 0 at
``scan_in``, instance and functional clock) is written by the stitching
stage to ``build/flow/results/scan_chains.txt``, from which the patterns
are made. The stitching report (``build/flow/reports/scan_stitch.txt``)
numbers the chains in the order of its plan instead and gives the port of
each.

.. list-table:: Scan chains (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Chain
     - Flops
     - Functional clocks, from scan_in
   * - 0 to 7
     - 1,270 each
     - core_clk
   * - 8 to 15, 17 to 20, 22, 23
     - 1,269 each
     - core_clk
   * - 16
     - 1,270
     - reg_clk (495 flops), lock-up latch ``scan_lockup_16``, core_clk
       (775 flops)
   * - 21
     - 1,270
     - out_clk (645 flops), lock-up latch ``scan_lockup_21``, core_clk
       (625 flops)

The out_clk and reg_clk domains each open a chain of their own, which
continues in core_clk behind a lock-up latch. Every chain therefore ends on
a core_clk flop, and every scan output is timed on core_clk outside shift.
In shift mode every chain runs on scan_clk, and one load and unload of all
chains takes 1,270 scan_clk cycles (50.8 us at 25 MHz). The two lock-up
latches are ``sky130_fd_sc_hd__dlxtn_2`` cells, transparent while their
clock is low, on the clock of the flop before them. Each holds that flop's
bit for half a cycle, so that a later clock edge in the next domain cannot
take the new bit, and neither adds a shift cycle. In run R12i
``scan_lockup_16`` lies between positions 494 and 495 of chain 16, and
``scan_lockup_21`` between positions 644 and 645 of chain 21.

Each clock controller contains a clock mux that selects its port clock or
scan_clk and a clock gate for each branch after the mux. It keeps every
gate closed while the mux changes, as the specification describes in its
section Clock controllers. The tester supplies only the slow clock,
scan_clk, and the controllers make the capture pulses from core_clk and
out_clk, which must run throughout. ``scan_en`` may change at any phase of
those clocks, because each controller synchronizes it. The tester applies a
pattern as follows:

1. Enter test mode with all three resets low and ``scan_en`` high. Raise
   ``test_mode``, release the resets, and hold ``scan_clk`` low for 200 ns
   while the controllers move their muxes to scan_clk.
2. Shift with ``test_mode`` and ``scan_en`` high and the resets high, for
   1,270 cycles of scan_clk. ``scan_in`` is driven and ``scan_out`` strobed
   within the shift budgets of Port budgets, which load the next pattern and
   unload the last result.
3. With ``scan_clk`` low, lower ``scan_en`` and hold ``scan_clk`` low for
   200 ns. In that time each controller closes its gates, moves its mux to
   the port clock and passes one launch and one capture edge to every
   branch, one functional period apart. Capture ends within 73 ns on
   core_clk and 80 ns on out_clk.
4. Give one ``scan_clk`` pulse, which captures the register file, and
   return ``scan_clk`` low. The register file thus captures after the
   functional pulses.
5. With ``scan_clk`` low, raise ``scan_en`` and hold ``scan_clk`` low for
   200 ns, while each controller moves its mux back to scan_clk with the
   gates closed and then opens them for shift. Continue at step 2.

The pulses of the two controllers are not aligned with each other, since
their clocks are asynchronous. The first flop after a crossing between
core_clk and out_clk, and every flop that reads it one pulse later,
therefore captures a value that depends on the phase of the two port
clocks, and the tester must mask those bits. The bits of flops that read a
macro must be masked as well, because the shift changes the macro
contents. The at-speed simulation (``tests/atspeed``) runs this sequence on
the RTL and on the routed netlist with the layout's delays at ss and ff, and
checks the pulse counts, the launch to capture period of every branch and
the captured values at several phases of ``scan_en``. Its netlist run on
run R12i passed at ss and at ff, each with 8 patterns, 114,452 branch clock
edges and 233,472 captured bits of 29,184 flops compared, none of them
wrong. All 19,800 flops behind leaf gates are among those compared.

Hand-off views
--------------

The block is delivered as the views that ``make views`` writes from the
routed database into ``build/flow/views/``: the merged GDS, an abstract LEF,
the routed netlist with and without supply connections, SPEF at ss, tt and
ff, the constraints of func, shift and capture, and Liberty models of func
and capture at ss and ff. The README lists the files. The figures below are
those of run R12i (commit 5e1cbb5), whose views and checks ``make signoff``
made from its routed database.

The abstract holds every pin of the outline given under Outline and pins,
the supply pins ``VDD`` and ``VSS`` as the met5 straps, and obstructions
over the whole die on li1 to met4, so the chip's met5 straps can join the
block's straps anywhere above it. The constraints are those of the timer
after the clock tree, with propagated clocks. Each input and output delay
is referred to a register clock pin inside the block (``-reference_pin``),
as Port budgets describes, so the constraints serve flat timing with the
routed netlist and its SPEF. They keep the ``set_driving_cell`` lines of
the slow library, which a session with the fast library alone must leave
out.

Each model is one cell, ``pnc``, written in a session that loaded only its
corner's library and the SRAM's typical view, from its mode's constraints
without the driving cells. It holds setup and hold arcs from each input to
its clock, clock-to-output arcs, and the earliest and latest clock
insertion at each clock pin, all without on-chip variation. The chip must
apply its own derates to it. The SRAM paths in the models rest on the
macro's typical view and are estimates. No typical-corner model is written.

The insertion in the models is the arrival at the block's register clock
pins for a clock edge without slew at the port. It therefore lies below the
figures under Clocks, which count the ``buf_4`` that drives each port in the
constraints (3.665 against 3.891 ns for the latest core_clk arrival at ss).

.. list-table:: Clock insertion in the models, rising edge (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Clock
     - Modes
     - ss, earliest and latest (ns)
     - ff, earliest and latest (ns)
   * - core_clk
     - func, capture
     - 0.363, 3.665
     - 0.157, 1.441
   * - out_clk
     - func, capture
     - 0.187, 1.924
     - 0.081, 0.716
   * - reg_clk
     - func
     - 1.195, 1.268
     - 0.476, 0.510
   * - scan_clk
     - capture
     - 3.555, 3.629
     - 1.316, 1.351

The earliest core_clk and out_clk arrivals are those of the clock
controllers' own flops, which the port clocks drive directly.

Paths that the block bounds by an exception, rather than by a clock, reach
the models only as plain setup arcs against the port's clock. These are the
three reset releases, which the block bounds at 9 ns in func and 20 ns in
capture, and ``scan_in[16]`` and ``scan_in[21]``, whose chains start on
reg_clk and out_clk rather than core_clk. Their model slacks are up to
6.74 ns looser than the block's own (see the table below), so these ports
must be timed with the block's constraints, flat, and not through the
models. The falling edges of the three resets, which assert them, have no
arc in the func models.

Checks
~~~~~~

``make views-check`` runs three checks on the views. Each was seen to fail
on a changed input, as the run record Hand-off views of R5 shows.

.. list-table:: View checks (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Check
     - Compares
     - Result
   * - ``checks/view_pins.py``
     - The abstract's pin names, layers and rectangles, its size and the
       layer of its supply pins against the pin shapes, labels, drawn metal
       and boundary of the GDS, and its obstructions (the whole die on met1
       to met4, none on met5)
     - 559 pins and 908 shapes in both, no difference
   * - ``checks/view_constraints.tcl``
     - Each mode's constraints read alone on the routed database at ss and
       ff: no file sourced, every clock propagated, every exception under
       a reason of its source, written back unchanged, and the same worst
       setup and hold slacks as in the session with every mode loaded
     - 10, 10 and 12 exceptions (func, shift, capture), no line changed,
       slacks equal within 0.1 ps
   * - ``checks/view_timing.tcl``
     - Setup and hold slack of the rising and the falling edge at every
       data port, and the earliest and latest insertion at every clock pin,
       timed through the model and through the routed design with the
       corner's SPEF, under the same constraints and derates, with each
       budget counted from the clock at the port
     - 2,176 port checks and 12 insertion values a model within 10 ps,
       the tolerance being a fifth of the 50 ps hold uncertainty

The model check times both sides without driving cells and with the budgets
moved to the clock pin, because the model has no register pin to refer to.
Its slacks are therefore not the block's sign-off slacks. The differences
below are the model's slack less the routed design's, worst over both edges
of every port in the group. Ports that have no timed path on either side
(``reg_addr[0]``, ``reg_addr[1]``, ``test_mode`` and ``scan_en``) are not
compared.

.. list-table:: Model against routed design, worst difference in ps (run R12i, commit 5e1cbb5)
   :header-rows: 1

   * - Ports
     - Check
     - func ss
     - func ff
     - capture ss
     - capture ff
   * - ``smpN_*`` (144)
     - setup, hold
     - within 0.1
     - within 0.1
     - within 0.1
     - within 0.1
   * - ``m_axis_*`` (273)
     - setup, hold
     - -3.5, -4.8
     - -2.4, -1.7
     - -3.5, -4.8
     - -2.4, -1.7
   * - ``reg_*`` (81)
     - setup, hold
     - -2.5, -4.3
     - -4.5, -1.8
     - -4.6, -9.4
     - -4.5, -2.1
   * - ``scan_in``, ``scan_out`` on core_clk (46)
     - setup, hold
     - -4.8, -8.3
     - -1.9, -2.7
     - -4.8, -8.3
     - -1.9, -2.7
   * - Clock pins
     - early, late insertion
     - 0.0, 0.0
     - +0.1, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - Resets (3)
     - setup, by exception
     - +6,743
     - +2,356
     - +3,425
     - +1,280
   * - ``scan_in[16]``, ``scan_in[21]``
     - setup, by exception
     - +1,813
     - +671
     - +3,445
     - +1,282

Sign-off
--------

The whole sign-off of run R14q (``signoff run signoff/pnc14.toml
--record``, which ``make signoff`` of commit e6080f4 ran) gave SIGNOFF
PASS, with 29 checks passed: setup and hold in every mode and corner
(worst +0.106 ns setup at ss and +0.067 ns hold at ff), the clock-pin
transitions and port skew of Clocks and Port budgets, the transition,
capacitance and fanout of every pin, antennas, the static drop, DRC and
LVS. The command with its release bars (``signoff run signoff/pnc14.toml
--release``) then passed on the same build with 30 checks.
``signoff/pending`` lists nothing.

The project's own checks ran on the same build after the command, and all
passed: the clock report at ss, tt and ff, the floorplan check, the SRAM
pin transitions, the view checks, the scan shift simulation, the at-speed
runs on the RTL and on the routed netlist at ss and ff, the four-state
simulation, the idle power report, the equivalence of the folded netlist,
the clock-gating checks, the half-cycle macro read and the dead cell
count.

The clock-pin transition at tt is 136.11 ps on R14q, 14 ps inside the
limit of 150 ps.

The SRAM paths and pin transitions rest on the macro's typical-only view
and are estimates at ss and ff. The block has no metal fill. The chip's
fill step fills it, and the block's timing counts no fill capacitance.
