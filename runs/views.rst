Hand-off views of R5
====================

``make views views-check`` was run on the routed database of R5, rebuilt
from the scripts of commit 5f4ad99, with the layout stages taken as built.
It wrote every view in 2 minutes 15 seconds on four threads from an empty
views folder, and every check passed. The abstract and the GDS held the
same 559 pins and 908 shapes, the constraints of func, shift and capture
read back with 10, 10 and 12 exceptions and no line changed, and each
model met the routed design within 10 ps at 2,176 port checks and 12
insertion values. The latest core_clk insertion at ss was 3.749 ns in the
model. Keithro-PNC integration, section Hand-off views, gives the same
figures for the released layout.

The first model check compared the worse of the two data edges at each
port. A copy of the ss func model whose rising-edge setup table at
``smp1_data[3]`` was raised by 50 ps passed it, because the falling edge
bound that port. The check now compares each edge apart, and the same copy
fails::

    FAIL view timing: 1 port checks differ by more than 0.010 ns or are
    missing, such as smp1_data[3] rise setup: layout 6.553 ns, model 6.503 ns

Split by edge, the falling edge of ``core_rst_n`` showed a check in the
layout and none in the models. In func it is the reset bound that ends at
the test-mode bypass mux of the core reset (``_3019_/A1``), which the case
analysis leaves unused. Such one-sided checks on paths bound by an
exception are listed in the report and not failed, while a one-sided check
on a port's own clock fails. The comparison of the clock insertion at each
clock pin was added at the same time.

Each check was also run on changed inputs, and each failed as listed.

.. list-table::
   :header-rows: 1

   * - Input
     - Check and message
   * - One pin renamed, one moved by 0.1 um, one moved to met4 in the LEF
     - pins: ``LEF only: smp0_data[0] met3 0.000 2472.770 0.800 2473.070``
       and the like
   * - Drawn met3 removed under the ``smp0_data[0]`` pin in the GDS
     - pins: ``GDS met3 pin area without drawn metal``
   * - The met3 obstruction removed, or the met5 one kept, in the LEF
     - pins: ``no obstruction over the whole die on met3``, ``1
       obstructions on met5``
   * - The ss func model in place of the ff one
     - model: 2,167 port checks differ, such as ``m_axis_tdata[0] rise
       setup: layout 3.932 ns, model 1.440 ns``
   * - The latest rising insertion of out_clk raised by 20 ps
     - model: ``out_clk rise late: layout 1.889 ns, model 1.909 ns``
   * - The func constraints without the derates, on the model side
     - model: 658 port checks differ, since the model holds no derates
   * - The reset bound's reasons deleted from the func view
     - constraints: ``1 of 10 exceptions ... have no reason``
   * - The reasons of the core and stream crossings deleted
     - constraints: ``2 reasons of ... are missing``
   * - ``source /opt/signoff/sdc.tcl`` added, or a budget given by
       ``at_mean_arrival``
     - constraints: ``reads another file``, and ``does not read alone:
       invalid command name "at_mean_arrival"``
   * - A set_propagated_clock line removed
     - constraints: ``out_clk not propagated``
   * - The m_axis_tready budget changed from 4.5 to 4.0 ns
     - constraints: ``reads back with 2 lines unlike the timer's written
       file``
   * - A source exception without a comment, and a written file without one
       hold false path
     - the reasons step stops: ``has no reason`` and ``is missing from``

The func constraints were also read by OpenSTA 3.1.0 with ``pnc.v`` and
the SPEF, without a warning. At ss it gave a worst setup slack of +0.342 ns
and hold of +0.432 ns, against +0.342 and +0.431 ns in the layout's own
timer. At ff, with the driving cells left out, it gave +3.516 and
+0.112 ns, against +3.553 and +0.112 ns with them in the layout's timer.

Two traps that the models are written to avoid did not show on this
layout. A ff model written with both corners loaded and ``-corner fast``
passed the check within 3 ps, and without ``-corner`` the timer refused to
write it. A ss model written from the constraints with the driving cells
was identical to the one written without them. The models are still
written one corner a session and without the driving cells.

Not run: the views of the reset change that follows R5, since its layout
was not routed at the time, and any timing of the models in a chip.
