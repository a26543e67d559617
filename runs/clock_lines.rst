Repeated clock lines at ss (trial on R9)
========================================

The core_clk distribution behind the branch gates is to be rebuilt from
straight repeated lines. This trial measures the delay per mm and the edge
rate of such lines for the large clock cells of the library, at repeater
spacings of 400 to 1200 um, on met3 (horizontal) and met4 (vertical) under
the tree's double-width, double-spacing rule ``clock_double``.

All figures below come from ``make clock_lines`` at commit a8dd674 on the
databases of the released layout R9 (``6_cts.odb`` and ``9_eco.odb``),
except the rows marked as the fine run, which are the same target with
``CLOCK_LINE_MASTERS=sky130_fd_sc_hd__clkinv_16`` and
``CLOCK_LINE_SPACINGS="800 850 900 950 1000"``.

Trial
-----

``flow/clock_lines.tcl`` reads the tree stage's database and removes the
design's 120,418 cells and 125,396 nets. The die, rows, taps, macros and
power grid stay. Removing the design takes well under a second, so the
lines were not fitted into free channels of the full database.

Horizontal lines run in the bands between the macro rows, which cross the
whole core width (3,423 um), and vertical lines run over the core height
(2,935 um) in the west and east regions. Every line stays at least 25 um
clear of a macro and lies midway between two power stripes (met5 above a
horizontal line, met4 beside a vertical one), so all lines see the grid
alike. Each master and spacing gets one line in each direction, 40 lines of
200 cells in all. The line nets are clock nets on met3 and met4 with the
double rule, and are routed by global and detailed routing. The router
reported no violation.

The lines are extracted with the kit's rules (max for ss, nom for tt and min
for ff) and timed with each line as a clock of its own from its first input.
The first stage starts from an ideal edge and the last drives nothing, so
only the stages between are measured, from one input pin to the next. The
stage delay is the mean of both edges, and the slew is the worse edge at
the next input. Delay per mm divides the delay by the pin-to-pin distance.
The stage delays of one line differ by at most 0.010 ns, so the spacings
that leave room for only one measured stage (1200 um, and 1000 um
vertically) are not skewed by the ideal first edge.

Wire of the routed tree
-----------------------

The lines have no neighbours, while the routed tree runs among signal
wires. ``flow/clock_wire.tcl`` extracts R9's routed layout at the ss rules
and reads the capacitance per um of the tree's nets on the double rule::

    nets	486 on clock_double, 6.4 pins each
    wire_um	218094
    wire_c_ff_per_um	0.1870

The lines alone carry about a third less::

    wire_horizontal	0.1307 fF/um, 0.1845 ohm/um at ss
    wire_vertical	0.1224 fF/um, 0.1710 ohm/um at ss
    tree_factor	1.470 (tree 0.1870 fF/um, lines 0.1273 fF/um at ss)

The lines are therefore timed a second time with every capacitance of their
ss and tt parasitics raised by that factor. These figures are an estimate.
The factor is a mean over the tree, its pin stubs included, and coupling is
counted as capacitance to ground. Routing the lines last into the routed
layout itself was tried while the script was written and gave no usable
figure, because the late lines found few free double-width tracks and ran
long stretches on met1 and met2.

Results
-------

The tables give the slower of the two directions, which is the horizontal
one in every row. The horizontal wires step between two met3 tracks beside
every met4 stripe to pass the grid's via stacks, which adds about 2% of
length, and their resistance per um is 8% above that of the vertical ones.

Lines alone:

.. list-table::
   :header-rows: 1

   * - Master
     - Spacing (um)
     - ss (ns/mm)
     - tt (ns/mm)
     - ff (ns/mm)
     - Slew at ss (ns)
     - Slew at tt (ns)
   * - clkinv_16
     - 400
     - 0.367
     - 0.217
     - 0.154
     - 0.109
     - 0.068
   * - clkinv_16
     - 600
     - 0.301
     - 0.176
     - 0.123
     - 0.139
     - 0.086
   * - clkinv_16
     - 800
     - 0.268
     - 0.157
     - 0.109
     - 0.167
     - 0.102
   * - clkinv_16
     - 1000
     - 0.248
     - 0.145
     - 0.101
     - 0.197
     - 0.117
   * - clkinv_16
     - 1200
     - 0.235
     - 0.137
     - 0.095
     - 0.226
     - 0.135
   * - clkinv_8
     - 400
     - 0.461
     - 0.257
     - 0.174
     - 0.146
     - 0.087
   * - clkinv_8
     - 800
     - 0.369
     - 0.205
     - 0.138
     - 0.242
     - 0.140
   * - clkinv_8
     - 1200
     - 0.341
     - 0.188
     - 0.126
     - 0.340
     - 0.198
   * - clkbuf_16
     - 400
     - 0.760
     - 0.428
     - 0.290
     - 0.124
     - 0.077
   * - clkbuf_16
     - 800
     - 0.484
     - 0.275
     - 0.186
     - 0.198
     - 0.122
   * - clkbuf_16
     - 1200
     - 0.393
     - 0.221
     - 0.150
     - 0.275
     - 0.171
   * - clkbuf_8
     - 400
     - 0.877
     - 0.482
     - 0.319
     - 0.176
     - 0.106
   * - clkbuf_8
     - 800
     - 0.612
     - 0.335
     - 0.222
     - 0.306
     - 0.185
   * - clkbuf_8
     - 1200
     - 0.521
     - 0.285
     - 0.186
     - 0.439
     - 0.267

The report (``build/flow/reports/clock_lines.txt``) holds every spacing of
every master in both directions. Wire and stage of the ``clkinv_16`` lines
at ss:

.. list-table::
   :header-rows: 1

   * - Spacing (um)
     - Wire R, horizontal and vertical (ohm)
     - Wire C, horizontal and vertical (fF)
     - Stage delay, horizontal and vertical (ns)
   * - 400
     - 87, 74
     - 53, 49
     - 0.147, 0.142
   * - 600
     - 116, 97
     - 80, 74
     - 0.181, 0.173
   * - 800
     - 142, 119
     - 106, 97
     - 0.214, 0.202
   * - 1000
     - 169, 142
     - 133, 122
     - 0.249, 0.231
   * - 1200
     - 196, 165
     - 160, 145
     - 0.282, 0.262

The wire's own RC is small against the driver. At 1200 um half the
product of its R and C is 0.016 ns, in a stage of 0.28 ns, so the delay per
mm keeps falling with the spacing and the slew sets the limit. A buffer
stage takes 1.7 to 2.1 times as long as an inverter of the same drive,
because each buffer has two stages inside, and ``clkinv_8`` exceeds 0.25 ns
at ss beyond 800 um even alone.

``clkinv_16`` at the routed tree's wire capacitance:

.. list-table::
   :header-rows: 1

   * - Spacing (um)
     - ss (ns/mm)
     - Slew at ss (ns)
     - Slew at tt (ns)
   * - 400
     - 0.442
     - 0.137
     - 0.084
   * - 600
     - 0.376
     - 0.179
     - 0.106
   * - 800
     - 0.343
     - 0.219
     - 0.130
   * - 850 (fine run)
     - 0.340
     - 0.232
     - 0.139
   * - 900 (fine run)
     - 0.334
     - 0.242
     - 0.145
   * - 950 (fine run)
     - 0.330
     - 0.254
     - 0.152
   * - 1000
     - 0.324
     - 0.259
     - 0.158
   * - 1200
     - 0.312
     - 0.304
     - 0.185

The fine run derives its own factor from its own lines (1.484), so its 800
and 1000 um rows differ from those above by up to 0.002 ns.

Choice
------

The report chooses the shortest delay per mm whose slew at the next input
stays within 0.25 ns at ss and 0.15 ns at tt in both directions, once for
the lines alone and once at the tree's capacitance::

    recommended	clkinv_16 at 1200 um, 0.235 ns/mm at ss (horizontal), slew 0.226 ns at ss and 0.135 ns at tt
    recommended_tree	clkinv_16 at 800 um, 0.343 ns/mm at ss (horizontal), slew 0.219 ns at ss and 0.130 ns at tt

Alone, the lines would allow 1200 um, but at the routed tree's capacitance
1000 um already gives 0.259 ns at ss, and 900 um is the longest spacing
that meets both limits (0.242 ns and 0.145 ns). The lines should use
``clkinv_16`` at 800 um. That costs 3% of delay per mm against 900 um
(0.343 against 0.334 ns/mm at ss) and keeps 0.03 ns of slew margin at ss
for the places where the tree is denser than its mean. A 3 mm line then
takes about 1.03 ns at ss at the tree's capacitance. The tree of R9 already repeats at most every
900 um, which is at that limit.

Run time
--------

``make clock_lines`` took 9.3 s of wall time and 1.2 GB with both reports
made anew. The extraction of
the whole routed layout for the tree's capacitance took 7.1 s of it, and
the lines themselves 1.5 s from reading the database to the report.

Checks
------

The script stops, and the target leaves no report, when a line holds fewer
than three cells, a line net has no wire, the router leaves a violation, a
pin has no arrival or slew at a corner, or the tree's capacitance is
missing. The first was seen once on a bad input::

    $ CLOCK_LINE_SPACINGS="400 1800" make clock_lines
    Error: clock_lines.tcl, 152 clock_lines: a horizontal line at 1800 um holds 2 cells, fewer than three

The router cured four antenna violations on the long vertical ``clkbuf_8``
lines with a gate of ``buf_1`` or ``inv_1`` whose output is open. Two of
them sit on measured stages (``extra_loads`` in the report), and each adds
2.1 or 2.2 fF at ss.

Not checked
-----------

* Neighbours are counted only through the capacitance factor. Coupling
  delay from switching neighbours is not computed.
* Every repeater drives one input. A node of the tree that drives several
  inverters adds 38 fF for each further ``clkinv_16`` input, about as much
  as 200 um of the tree's wire, and must use a shorter stretch.
* The figures carry no derate, and the tt corner at the tree's capacitance
  uses the factor read at the ss rules.
* Lines run only in the channels between the macro rows and in the west
  and east regions, and nothing is checked beyond the router's own rules.
* The estimated wires on which the tree stage balances its taps were not
  compared with the extracted lines.
