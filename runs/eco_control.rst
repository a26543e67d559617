Chirp control ECO on R13e (R14a to R14c)
========================================

Release 1.4 mends chirp control, the overflow closing entry and two status
counts in the sequencer, the readout, the register file, the output FIFOs
and the packer. The change is made as a functional ECO on the routed
database of R13e, the signed-off layout of release 1.3: ``eco/rtl14.patch``
on release 1.3's patched copy, the edit list of ``flow/eco_diff.py`` and the
stage ``flow/eco_control.tcl``, run by ``make eco14-layout`` into
``build/eco14``. Every run started from R13e's database (routed DEF sha256
999a8fd9...). No run closed, and no layout of release 1.4 is signed
off.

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

Open
----

* No routed layout of release 1.4 meets timing, and none was signed off.
  The overflow decision and the sequencer's closing logic, which the patch
  lengthens, do not reach 9.09 ns with the cones placed among R13e's cells.
  The next steps are to shorten those paths in the RTL (the overflow
  decision per lane from registered terms, the absent marks from the
  registered closing), or to lay release 1.4 out anew from its RTL.
* The ``[frozen]`` table of ``signoff/pnc_eco14.toml`` lists no exceptions
  yet; the swept cells of the old cones need them once a run closes.
* The stage's handling of removed registers in the scan chains (the next
  link takes the removed register's scan input, through the buffers and
  inverter pairs on its output) has not been checked by the scan shift
  simulation, which needs a routed layout.
