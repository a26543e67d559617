Chirp control ECO on R13e (R14a to R14e)
========================================

Release 1.4 mends chirp control, the overflow closing entry and two status
counts in the sequencer, the readout, the register file, the output FIFOs
and the packer. The change is made as a functional ECO on the routed
database of R13e, the signed-off layout of release 1.3: ``eco/rtl14.patch``
on release 1.3's patched copy, the edit list of ``flow/eco_diff.py`` and the
stage ``flow/eco_control.tcl``, run by ``make eco14-layout`` into
``build/eco14``. Every run started from R13e's database (routed DEF sha256
999a8fd9...). No run closed, and release 1.4 is laid out anew instead
(run record Release 1.4 layout).

Edit list
---------

The structural comparison of the release 1.3 ECO (``eco_cones.py``) was
first tried on a one-line change of the readout's closing entry: the second
synthesis rebuilt the readout's and the FIFOs' logic, and 4,105 end points
of the changed units differed in structure, with 6,546 cells in their
cones. ``eco_diff.py`` instead simulates every net of R13e's routed netlist
and of the new synthesis on the same 8,192 random register and port values
(in eight groups whose bits are one with rates from 1/32 to 31/32), takes a
target net from the layout where a layout net carries the same values, and
changes only the register inputs whose values differ. On the one-line
change that gave 63 changed register inputs and 349 cells. Run against
release 1.3's own synthesis, it finds no register input changed, only the
scan outputs that the layout adds. A net that is nearly constant on the
random values is never taken from the layout; the equivalence check of the
final netlist with the patched RTL proves what the simulation suggests.

For the whole patch of commit a34d37f:

.. code-block:: text

   end_points_changed      556   (412 D pins, 144 reset pins of the status copy)
   registers_new           174
   registers_removed        47   (the sequencer's index maximum and its stages)
   cone_cells             1542
   nets_taken_from_layout  958

Trials of the stage
-------------------

The stage was tried on the one-line change before the patch was complete.
Placing each new cell at the mean of its placed neighbours gave -2.0 ns
after routing, on the readout's lost-word sum (35 levels from
``u_sequencer.wr_chirp`` to ``u_readout.lost_words``, which met timing in
R13e with 0.85 ns at ideal clocks). Moving each new cell to the mean of all
its neighbours until the places settled gave -3.05 ns, and placing each
gate at the mean of its loads, from the registers back, -2.0 ns again. The
repair in the closing passes resized 817 cells of the extractors and
rotators to their slew targets and slowed an extractor path that the change
does not touch from +0.64 to -0.70 ns, so the stage now holds every cell of
the start outside the changed units while it repairs.

R14a
----

The whole patch of commit a34d37f, with the placement at the loads and the
repair on the start's parasitics. The stage removed 47 registers, swept
2,115 cells of the old cones (two-output cells and antenna diodes
included), added 1,716 cells and repaired on R13e's parasitics, which leave
the new nets without wires.

.. code-block:: text

   eco control: closing pass 1, setup -3.836, hold -0.005, 358 slew and 35 capacitance misses
   eco control: closing pass 2, setup -3.675, hold 0.021, 27 slew and 5 capacitance misses
   Error: eco control: 5633 router and 20 antenna violations remain

The worst paths after extraction:

.. code-block:: text

   -3.62  u_readout.word[2]                        -> u_readout.overflow_seen
   -1.91  u_out_fifo2.u_wr_delivered_sync.sync_q[3] -> u_readout.event_other[6]
   -1.43  u_sequencer.entry_state[1][1]            -> u_sequencer.st_absent[1]

The stage added 6,225 cells, 4,509 of them by the repair, and the router
ended with 5,633 violations. Two causes were read from the paths: the
overflow decision compares each lane's index with ``word + 505`` and
``word - 519`` behind two adders, and the undelivered sum goes from the
FIFOs' synchronizers through a subtraction and a four-lane sum into the
lost words in one cycle. Commit 8720e08 keeps both limits in registers
beside ``word`` and registers the undelivered sum a cycle earlier; the
out-reset count stays exact (216 and 96 reset phases, four random seeds),
and every bench run passes. The stage now also repairs on estimated wires
of every net, since the start's parasitics leave the new nets without any.

R14b
----

The patch of commit 8720e08, with the repair on estimated wires of every
net. The edit list had 556 changed register inputs, 205 new registers and
1,697 cone cells; the stage swept 2,078 cells and added 1,902. On the
estimates the repair reached -0.054 ns (one endpoint, at
``u_readout.overflow_seen``), after resizing 7,289 cells of the changed
units and inserting 1,098 buffers. The detailed router then ended its first
round with 1,869 violations, most of them shorts and spacing on met1 to
met3 in one place:

.. code-block:: text

   Violations left: 580 Short on met2, 257 Metal Spacing on met3, 247 Short on met3, 239 Short on met1, 192 Short on met4, ...
     151 at ( 3114.26 1292.10 ) - ( 3127.93 1311.67 ): an obstruction takes the tracks
     112 at ( 3113.91 1264.00 ) - ( 3128.39 1280.32 ): an obstruction takes the tracks
      99 at ( 3114.27 1278.47 ) - ( 3127.90 1292.64 ): an obstruction takes the tracks

That is the readout's corner, where the placement at the loads gathers the
new cones in front of the readout's registers, and where the repair's
upsized cells then stand. The run was stopped in its antenna pass, with the
second detailed route at 2,601 violations, so it has no extracted timing.
The next run should spread the new cells over the free sites around each
cone (or weight the placement by timing rather than by the loads alone)
before the repair.

R14c
----

R14b's patch and stage, with each new gate then moved halfway from its
loads' mean to the mean of all its neighbours, to spread the cones out of
the readout's corner. The repair on estimates reached -0.099 ns (two
endpoints, at ``u_readout.overflow_seen``) after resizing 4,911 cells and
inserting 1,245 buffers. The detailed router no longer had one hot spot,
but it did not converge: over 122 iterations in several starts the
violations went down to 86 at best and came back to between 150 and 370
at each new start (171 at the last one). The run was stopped there,
without an extraction. A
stage that ends with the router clean needs fewer new cells in the
readout's neighbourhood, which points back to shorter cones in the RTL.

R14d
----

R14c's patch and stage, with the routing changed. After the edits and the
repair on estimates, the changed cells were legalized, every signal net
except the clock and dont_touch nets lost its wires (123,948 nets; 7,383
kept theirs), and the whole design was routed again as the route stage
does. The global route found 211% demand near (1587, 1131) um, beside the
macro of ring 2 under the sequencer, and gave -6.077 ns on global routes.
The detailed router converged (17,901 violations in its first iteration, 0
at the end), and two closing passes on extracted wires repaired to:

.. code-block:: text

   eco control: on global routes setup -6.077 ns, hold -0.050 ns
   eco control: closing pass 1, setup -5.701, hold -0.048, 470 slew and 121 capacitance misses
   eco control: closing pass 2, setup -1.975, hold 0.018, 142 slew and 44 capacitance misses
   setup_slack_ns  -0.649   (174 end points, TNS -46.70 ns)
   cells_added      8067    (1,902 edit cells)
   slew_misses        68    capacitance_misses 18    router_violations 0

The failing end points were the readout's activation (from
``u_sequencer.wr_chirp`` to ``word``, ``addr_next``, ``act_*``,
``event_count``, up to 40 levels) and the sequencer's entry logic (from
the ingest stages to ``accept_tune``, ``entry_*`` and ``st_absent``). The
slew misses sat on nets with detours of up to 14 times their bounding box
(3,542 um of wire in a box 243 um wide) through the sequencer's and the
readout's neighbourhoods, where the congestion report names the new cones
and the repair's buffers. A global route of R13e itself, with the same
wires cleared and kept, gave -0.003 ns and no such spot, so the spot comes
from the ECO's cells and not from the kept clock wires.

R14e
----

R14d with two free sites kept on each side of every new cell, to spread
the cones, a repair on global routes before the detailed router (as the
route stage has) and up to three closing passes. The spot stayed (222%
near the same place), and the run ended worse:

.. code-block:: text

   eco control: on global routes setup -4.747 ns, hold -0.032 ns
   eco control: repaired on global routes setup -3.164 ns, hold 0.005 ns
   eco control: closing pass 3, setup -2.085, hold 0.047, 75 slew and 13 capacitance misses
   setup_slack_ns  -2.121   cells_added 8230   slew_misses 37   router_violations 0

Conclusion
----------

No run of the stage closed. The sequencer and the readout stand between
the macro columns, the patch's cones there need more room than R13e's
placement leaves beside them, and each repair of the crowded nets added
cells to the same places. The flow of release 1.2 laid the patched RTL
out from its synthesis with 0.119 ns on global routes and no router
violation (run record Release 1.4 layout), so release 1.4 is a new layout
and this stage is kept in the tree, outside the build: ``make eco14-layout``
at commit 4ef93e9 (R14c) and at the commit that adds this section (R14d's
routing with R14e's spreading and repair) runs it on R13e's database.
The ``[frozen]`` table of ``signoff/pnc_eco14.toml`` was never filled and
its sign-off never ran.
