Floorplan
=========

The block is laid out flat in sky130hd around an array of 14 SRAM macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 by 416.54 um, 0.2845 mm2
each). The samples enter on the west edge, are written into the chirp rings
in the middle of the die and leave, rotated, through the output FIFOs on the
east edge. The west region holds the four ingest lanes and extractors, the
array holds the rings and angle stores with the estimator in the slot beside
the angle stores, and the east region holds the rotators, FIFOs and packer.
The figures below are those of the current netlist; the floorplan script
derives all of them again from each new netlist.

Outline
-------

The core is sized for 55% utilization with the macros counted. Cell area is
taken after the scan flops have replaced the plain flops, because the swap
follows the floorplan and adds a fifth to a third to the area of each flop.
The floorplan check takes the utilization on the scan stage's DEF for the
same reason. The figures below are those of the floorplan stage of run
R12i, the layout of release 1.2 (``build/flow/reports/floorplan.txt``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cell area, scan flops counted
     - 1.376 mm2
   * - Macro area
     - 3.984 mm2
   * - Core area at 55%
     - 9.75 mm2
   * - Core height
     - 2934.88 um (1,079 rows)
   * - Core width
     - 3323.04 um
   * - Aspect ratio
     - 1.13
   * - Die
     - 3343.28 by 2956.64 um, core 10.12 um and 10.88 um from its edges

The height is fixed by the array and its channels: a north channel of
100 um, five macro rows with four channels of 150 um, and a south strip of at
least 150 um, 2932.7 um in all before rounding to whole rows. The width then
follows from the area. The array takes 2209.3 um of it, and what remains goes
to the west and east regions, each with its least width (800 um and 300 um)
and the rest shared by their cell areas (0.832 mm2 west, 0.351 mm2 east).
This gives a west region of 809.5 um and an east region of 304.0 um. Should
the width exceed 1.3 times the height, the script holds the aspect ratio and
makes the core taller, which widens the south strip.

Macro array
-----------

The macros stand in five rows of three columns. Columns start at x =
819.72, 1582.86 and 2346.00 um, so each vertical gap is 80.04 um wide. The
middle column is mirrored (``MY``), so that each gap faces the same port of
both of its neighbours.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - y (um)
     - West column (R0)
     - Middle column (MY)
     - East column (R0)
   * - 0
     - 2427.06 to 2843.60
     - ``u_ring0.u_bank0``
     - ``u_ring0.u_bank1``
     - ``u_ring0.u_bank2``
   * - 1
     - 1861.26 to 2277.80
     - ``u_ring1.u_bank0``
     - ``u_ring1.u_bank1``
     - ``u_ring1.u_bank2``
   * - 2
     - 1295.46 to 1712.00
     - estimator slot
     - ``u_angle_store.u_store0``
     - ``u_angle_store.u_store1``
   * - 3
     - 729.66 to 1146.20
     - ``u_ring2.u_bank0``
     - ``u_ring2.u_bank1``
     - ``u_ring2.u_bank2``
   * - 4
     - 163.86 to 580.40
     - ``u_ring3.u_bank0``
     - ``u_ring3.u_bank1``
     - ``u_ring3.u_bank2``

Every macro instance is ``u_macro`` below the names in the table. The top
edge of each row lies 0.8 um above a multiple of 6.9 um (2843.60 is 412 times
6.9 plus 0.8), which keeps the macro pins routable, so the row pitch is
rounded to 82 times 6.9 um (565.8 um) and the horizontal channels are
149.26 um high.

The macro's pins, read from its LEF and confirmed against the placed
instances, lie on all four edges. The table gives them for R0; in the middle
column left and right change places.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins (R0)
     - Position along the edge
   * - Bottom
     - ``addr0[1:0]``, ``wmask0``, ``din0``, ``dout0``
     - x = 80 to 530 um
   * - Bottom, right corner
     - ``addr1[8:7]``
     - x = 616 um
   * - Left
     - ``csb0``, ``clk0``, ``web0``, ``addr0[8:2]``
     - y = 40 to 50 um and 141 to 184 um
   * - Top
     - ``dout1``, ``addr1[1:0]``, ``clk1``
     - x = 143 to 531 um, 592 to 599 um and 654 um
   * - Right
     - ``addr1[6:2]``, ``csb1``
     - y = 68 to 97 um and 396 um
   * - Supply
     - ``vccd1``, ``vssd1``
     - met4 columns 1.4 to 6.5 um inside each side edge, met3 rings

Port 0 (write) therefore faces the west region in the west column and the
east gap in the middle column, and port 1 (read) faces the west gap and the
east region. The west gap serves the read ports of the west and middle
columns, and the east gap the write ports of the middle and east columns. In
the angle row both stores have their write ports in the east gap, next to
each other. Read data leaves each macro at its top edge, so every flop
behind a ``dout1`` pin is placed on the row just above that pin after global
placement, because the macro drives at most 28 fF.

Drivers of the address and mask pins
------------------------------------

The macro's address and mask pins have a slew limit of 0.04 ns, measured
from 10% to 90%, which is the edge of the macro's own timing tables. At the
slow corner the strongest inverter of the library, ``clkinv_16``, meets it
only right beside the pin and only behind a sharp input edge. Into the
pin's 6.9 fF and a short wire its output edge takes about 0.035 ns behind a
0.04 ns input edge and up to 0.045 ns behind a 0.1 ns one. The floorplan
keeps a pocket of 30 um beside each group of such pins, found from the LEF
pin shapes of each placed macro. Pins further than 50 um apart along an edge
get pockets of their own, which makes five pockets a macro: ``addr0[8:2]``
and ``addr1[6:2]`` on the side edges, ``addr1[1:0]`` on the top edge, and
``addr0[1:0]`` with ``wmask0`` and, apart, ``addr1[8:7]`` on the bottom
edge. ``build/flow/reports/driver_pockets.txt`` lists each pocket with its
pins.

A pocket is a soft placement blockage during global placement. The
placement stage then replaces each pocket by hard blockages, cut round the
tap cells in its rows, so that legalization, repair and the clock tree leave
it empty. The drivers are placed by their own stage after the clock tree
(``flow/sram_drivers.tcl``, database ``6_1_drivers``), which first removes
those blockages. Each switching address pin is cut from its net and driven
by a chain of three cells in a line from the halo edge:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Purpose
   * - ``clkinv_16``
     - just outside the 2 um halo, on the pin's row (side pins) or in the
       first row (top and bottom pins)
     - drives the pin
   * - ``inv_16``
     - behind it
     - gives the ``clkinv_16`` an input edge of at most 0.075 ns
   * - ``buf_8``
     - behind that, within the pocket
     - takes the old net and its slow edges

The new cells are fixed and kept from later repair. ``wmask0[3:0]`` is tied
on every macro and never switches, so those 56 pins get no driver. The stage
fails if a driver stands over 30 um from its pin, and
``build/flow/reports/sram_drivers.txt`` gives each pin's distance and slew.
In run R7 every one of the 252 switching pins meets 0.04 ns after routing,
worst 0.0373 ns at ss on extracted wires, with each driver's centre within
12.5 um of its pin (the run record SRAM address pin drivers). Pins that miss
0.04 ns after routing are listed in ``signoff/pending`` with their figure.

Regions
-------

Regions guide global placement and are taken off before repair, because new
buffers join no region and a region that holds cells is closed to all other
cells. They are set from the instance names of the netlist.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Area
   * - ``lane0`` to ``lane3``
     - ``u_ingestN``, ``u_extractorN``
     - West region, one band a lane, north to south, beside the ring row of
       the lane. Bands meet at the channel middles and, for lanes 1 and 2,
       at the middle of the angle row
   * - ``ring0`` to ``ring3``
     - ``u_ringN``
     - The ring's row with half of each channel beside it, across the array
       and 40 um beyond its west and east edges
   * - ``output0`` to ``output3``
     - ``u_rotatorN``, ``u_out_fifoN``
     - East region, the band of the lane's ring row
   * - ``clock_core``
     - ``u_occ_core``, ``u_core_rst_sync``
     - 100 by 100 um at the east end of the estimator slot, next to the die
       centre
   * - ``estimator``
     - ``u_estimator``
     - The estimator slot of the angle row, around ``clock_core``
   * - ``stream``
     - ``u_packer``, ``u_readout``, ``u_occ_out``, ``u_out_rst_sync``
     - East region, the band of the angle row
   * - ``registers``
     - ``u_regs``, ``u_reg_clk_mux``, ``u_reg_rst_sync``, ``u_sequencer``
     - South strip, below the middle of the ring 3 channel

The sequencer exchanges 299 nets with the register file (the settings and
the status counters), 213 with the ingest lanes and 104 with the readout.
It shares the south strip with the register file, so the register nets stay
short. Left without a region, it settled where the west gap meets the
channel below the angle row, the register nets ran up the 80 um gap, and
the global route overflowed there (run R14n). The ingest and readout nets
then rise through the west and east regions, which are far wider than a gap.

The array part of the angle row stays free for the angle stores and the
cells of the top level. The crossings of the vertical gaps
with the horizontal channels carry soft blockages, because the placer would
fill them and routes to four macros meet there.

The 15 release stages of the core reset join no region. The placer put them
beside the synchronizer that feeds them all, at the die centre, so after
global placement each stage and its test bypass mux are moved to the centre
of the flops that they release. Each stage is then fed from the synchronizer
through its own chain of ``buf_12`` repeaters, one every 350 um along an L
from the synchronizer, which repair leaves untouched. Repair had otherwise
buffered that net again in every round over the buffers of the last one
(a trial build of run R6, 45 buffers on a 2.4 mm route).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - West
     - ``smpN_data``, ``smpN_valid``, ``smpN_start``, ``smpN_txid``
     - In order, beside the ring row of lane N
   * - West
     - ``core_clk``, ``core_rst_n``
     - Middle of the angle row
   * - East
     - ``m_axis_*``
     - In order, from the middle of ring row 2 to the middle of ring row 1
   * - East
     - ``out_clk``, ``out_rst_n``
     - Middle of the angle row
   * - South
     - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - From 400 um west of the die middle to 100 um east of it
   * - South
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - 100 to 200 um east of the die middle
   * - South
     - ``scan_in[k]``, ``scan_out[k]``
     - Pair k at the middle of the k-th of 24 equal spans, 9.2 um apart

Pins are on met3 on the west and east edges and on met2 on the south edge.

Power grid
----------

Signals are routed on met1 to met4, and met5 carries only supply. The grid
has met1 rails on the cell rows, met4 straps of 1.6 um at a pitch of 100 um
in the cell rows, and met5 straps of 3.2 um at a pitch of 50 um over the
whole die, macros included. met4 straps stop at the macro halos, because the
macros block met4. Each met5 strap that crosses a macro meets the macro's
met4 supply columns, and vias join them there (``vccd1`` to ``VDD``,
``vssd1`` to ``VSS``). The met5 straps are the block's supply pins.

The static drop is estimated for 320 mW (70 mW in the macros at 5 mW each,
and 250 mW for the cells, which leaves margin over the expected figure) at
1.8 V, 178 mA spread over 10.1 mm2, or 17.6 uA per 1,000 um2. The worst case
feeds each met5 strap only at its two ends on the die edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Sheet resistance (ohm/sq)
     - Span fed from both ends
     - Drop
   * - met5, 3.2 um every 50 um
     - 0.0285
     - 3443 um
     - 12 mV
   * - met4, 1.6 um every 100 um
     - 0.047
     - 50 um between met5 straps
     - 0.02 mV
   * - met1 rails, 0.48 um
     - 0.125
     - 100 um between met4 straps
     - 0.02 mV

A strap of resistance r per um that carries i per um over a span L fed at
both ends drops i r L^2 / 8. The total, about 12 mV or 0.7% of 1.8 V, stays
well below the specification's 3% and leaves most of it to the chip's own
grid. Fed over the whole length of its met5 pins, as sign-off feeds a block,
the drop is smaller still. Each macro draws 2.8 mA through 16 via arrays (8
met5 straps over each of its two ``vccd1`` columns).

Flow
----

``make`` runs the stages below, each reading the database of the one before
and writing its own database and DEF to ``build/flow/results``. A stage runs
again when the content of one of its inputs changes; file dates alone do not
rerun it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Synthesis
     - see ``tools/``
     - ``build/flow/synth/pnc.v``
   * - Floorplan, macros, regions, pockets, pins
     - ``flow/floorplan.tcl``
     - ``2_floorplan``
   * - Taps and power grid
     - ``flow/pdn.tcl``
     - ``3_pdn``
   * - Scan flop swap
     - ``flow/scan_swap.tcl``
     - ``4_scan``
   * - Placement and repair at the slow corner
     - ``flow/place.tcl``
     - ``5_place``
   * - Scan stitching by location
     - ``flow/scan_stitch.tcl``
     - ``5_1_stitch``
   * - Trunks, clock tree, repair
     - ``flow/cts.tcl``
     - ``6_cts``
   * - Drivers of the SRAM address pins
     - ``flow/sram_drivers.tcl``
     - ``6_1_drivers``
   * - Global route, repair, antennas, detailed route
     - ``flow/route.tcl``
     - ``7_route``
   * - Fill, checks, extraction
     - ``flow/finish.tcl``
     - ``8_final``
   * - ECO round on extracted parasitics
     - ``flow/eco.tcl``
     - ``9_eco``

The scan swap replaces every flop by its scan twin (``sdfxtp``, ``sdfrtp``,
``sedfxtp`` and their sizes) with ``SCE`` on ``scan_en`` and ``SCD`` on the
flop's own output until the chains are stitched, so that no input is left
open. Flops clocked straight from a clock port, which are the clock
controllers' own, stay as they are because they must run while ``scan_en``
moves. The enable flops of the branch gates, found as the flops that drive a
gate's ``GATE`` pin, stay plain as well. They hold 0 in both test modes, and a
1 shifted into one would open its gate while the mux changes. The floorplan
check fails if a scan flop drives a gate's enable.

The chains are stitched by location after global placement
(``flow/scan_stitch.tcl``). Each of the 24 chains takes an equal share of the
scan flops. The out_clk flops open one chain and the reg_clk flops another,
and both chains go on in core_clk behind a lock-up latch on the launching
clock, so every chain ends on a core_clk flop. Outside shift the scan outputs
are timed on core_clk, which is then the clock of every flop that drives
them, and both joins are crossings into core_clk that the func constraints
already bound. A synchronizer's first flop is always followed by its second,
so no chain ends on it.

From the clock tree on, the shift and capture constraints are timed beside
func, each mode at the slow and the fast corner. After the tree, setup is
repaired in func mode, whose paths the test modes share, and hold in all
three modes, which gives the scan inputs their hold buffers and the register
port its margin in capture mode. Repair on global routes keeps to func mode,
because the test modes' hold on those estimates cost 0.7 ns of func setup in
run R4's first attempt. The ECO round times and repairs all three modes on the
extracted parasitics. Once it has routed, it extracts the layout as sign-off
does, in OpenROAD with the kit's resistance for each contact and via, and
repairs again any net that is still over a slew or capacitance limit on
those wires. The capture mode is read ahead of shift, because a port
budget counts from the mean arrival over every timed view that has its clock,
and in shift ``scan_clk`` reaches every register.

Placement keeps a site free on either side of ``conb_1`` and ``and2_0``,
because each of them beside some cells (``o21ai_0`` and ``o21ai_1`` for
``and2_0``) puts nitride poly cuts closer than rule npc.2 allows.
