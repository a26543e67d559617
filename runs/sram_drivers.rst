SRAM address pin drivers (R7)
=============================

R6 met the macro's 0.04 ns slew limit on 142 of its 252 switching address
and mask pins. ``checks/sram_pin_slew.tcl`` on its extracted database, run
without the pending list::

    FAIL sram-pin-slew: 110 of 252 switching SRAM address and mask pins over
         0.040 ns at ss, worst 0.0450 ns

Two causes were found. The pockets beside the pins were soft blockages,
which only global placement respects, so legalization, repair and the
clock tree filled their first rows and the driver stage had to legalize
each ``clkinv_16`` into what was left, up to 23.2 um from its pin in R6.
Behind the ``clkinv_16`` stood a ``bufinv_16``, whose output edge into the
inverter's 38 fF input took 0.095 to 0.101 ns. The pin slew follows that
edge more than the distance. Into 8.5 fF at the slow corner, the
``clkinv_16`` tables give up to 0.045 ns behind a 0.1 ns input edge and
0.035 ns behind a 0.04 ns edge, both scaled to the macro's 10 to 90%
measure. Every R6 pin read 0.040 to 0.044 ns on estimated wires. After
routing, the share of pins over the limit rose with the distance beyond
8 um, from 29% of the 140 pins whose driver stood 8 to 10 um away to 6 of
the 7 beyond 14 um. The 14 drivers nearer than 8 um serve top and bottom
pins, and all 14 of those pins missed as well.

The placement stage now turns each pocket beside a macro edge into hard
blockages once global placement is done, cut round the tap cells in its
rows (70 pockets, 1,344 blockages). The driver stage takes them off before
it places the drivers. Each switching pin gets a chain of three cells in a
line from the halo edge: the ``clkinv_16`` that drives the pin, an
``inv_16`` that gives its input an edge of at most 0.075 ns, and a
``buf_8`` that takes the old net. Legalization moved the new cells by at
most 9.3 um, off the tap cells and apart where two pins on a top or bottom
edge stand closer than a cell width. No routing rule was added for the last
connection, whose wire came to 0.55 to 2.44 fF in R7.

The first build of R7 stopped at global route. Repair on global routes had
reached +0.147 ns, and the congestion reroute that closes the incremental
route then took the rotators' sine table paths to -0.208 ns, under the
route stage's floor of -0.1 ns::

    -0.21  u_rotator2.table_phase[0]$_DFFE_PP_  u_rotator2.u_sincos.sin[1]$_DFF_P_
    -0.19  u_rotator1.table_phase[0]$_DFFE_PP_  u_rotator1.u_sincos.cos[3]$_DFF_P_

The cell counts in the east region were within 5% of R6's in every
500 um band, so the new pockets did not crowd the rotators. The route
stage now repairs setup once more on incremental routes when the reroute
ends below the floor, which gave +0.117 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Switching pins over 0.04 ns at ss, extracted
     - 110 of 252
     - 0 of 252
   * - Worst and best pin slew at ss (ns)
     - 0.0450, 0.0390
     - 0.0373, 0.0353
   * - Worst driver distance, centre to pin (um)
     - 23.2
     - 12.5
   * - Driver input edge at ss (ns)
     - 0.095 to 0.101
     - 0.073 to 0.075
   * - Wire on the driver to pin net (fF)
     - 0.54 to 4.49, mean 1.37
     - 0.55 to 2.44, mean 1.24
   * - Setup at global route, core_clk (ns)
     - +0.191
     - +0.117
   * - Flow's worst setup and hold after the ECO, all views (ns)
     - +0.043, +0.070
     - +0.092, +0.085
   * - Slew misses against the SDC's 1.5 ns after the ECO
     - 0
     - 4
   * - core_clk insertion and skew at ss (ns)
     - 4.058, 0.458
     - 4.325, 0.681
   * - Router DRC, overflow, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Placed cells, placed area (mm2)
     - 123,127, 5.71
     - 123,396, 5.71

The distance is taken from the centre of the driver, which stands 8 um
from its pin when the ``clkinv_16`` (11 um wide) abuts the halo edge. The
pin slews rest on the 6.9 fF input capacitance of the macro's typical-only
Liberty view, so at ss and ff they are estimates.

R7 is commit 8e9fd68, built from the placement on. Its floorplan check
passed every rule (worst driver 12.5 um from its pin), the flow report check
was clean, the scan shift simulation passed on all 24 chains, and
``checks/sram_pin_slew.tcl`` passed::

    PASS sram-pin-slew: 0 of 252 switching SRAM address and mask pins over
         0.040 ns at ss, worst 0.0373 ns

A first build of the same driver scripts on R5's netlist gave the same
picture: 0 of 252 pins over, worst 0.0371 ns, driver within 12.5 um, setup
and hold +0.169 and +0.087 ns, and a clock report that passed (core_clk
insertion 3.988 ns, skew 0.527 ns). Sign-off's electrical check on that
build, without the listing that held these pins to the SDC's 1.5 ns, passed
28 of 28, and the smallest slew slack in the design was at one of these
pins::

    u_ring1.u_bank1.u_macro/addr1[8]   0.040000   0.036776   0.003224 (MET)
    PASS  electrical   28 of 28 items passed

The listing and the pending row of the slew check are therefore removed.

Both checks were also run on a bad input. The floorplan check on R5's DEF
with one driver moved 40 um failed ``floorplan-driver-distance`` (worst
49.5 um), and the slew check with one driver swapped to a ``clkinv_1``
failed at 0.177 ns on that pin.

Open items
----------

R7 misses three rules, none on a path through the new cells. R6 met the
first two in the clock report and the flow's ECO report, and sign-off's
electrical check was not run on R6.

The clock report fails core_clk skew at ss (0.681 ns against 0.6). Its
latest sink, ``u_ingest2.out_data[23]``, sits behind ``u_gate[6]`` and nine
levels of the tree builder's buffers, and its earliest is a macro clock pin
at 3.644 ns. The scan_clk skew in shift, through the same tree, is the same
0.681 ns, and both pass at tt (0.387 ns) and ff (0.239 ns). The same
scripts on R5's netlist gave 0.527 ns at ss, so the tree moves by about
0.2 ns between placements that differ this little.

After the ECO, four input pins of the antenna repair's repeaters and load
gates, on two nets over 1 mm long (``net66140`` and ``net54905``), read 1.59
to 1.70 ns against the SDC's 1.5 ns.

Sign-off's electrical check on R7, with its own extraction, passed 25 of 28
items. It failed the SDC's slew at ss in each mode on another net, the scan
enable tree that repair built in ``u_extractor3``::

    fail slew/func/ss_100C_1v60: 70 pins over; worst rebuffer73914/A 1.74 ns
         (at most 1.5), rebuffer73915/A 1.74 ns (at most 1.5)

The flow's own extraction does not see those 70 pins over the limit. No
SRAM pin is among them, and at tt and ff the pin with the smallest slew
slack in the design is ``u_angle_store.u_store0.u_macro/addr1[7]``, at
0.0246 and 0.0192 ns against 0.04 ns. None of the three misses has been
worked on. The rest of sign-off and the at-speed and four-state simulations
were not run on R7.
