Sizing of REF_TAPS at the first synthesis
=========================================

The filter length sets the size of the four extractors, and the plan asked
for the value that brings the placed count nearest 90,000 cells. The first
whole syntheses ran at the slow corner (ss, 1.60 V, 100 C) with the func
constraints at the specification's periods, on the RTL as first integrated.

.. list-table::
   :header-rows: 1

   * - Run
     - REF_TAPS
     - Cells
     - Registers
     - Note
   * - S1
     - 48
     - 141,991
     - 36,455
     - flops with enable as ``edfxtp``
   * - S2
     - 16
     - 109,614
     - 30,167
     - flops with enable as ``edfxtp``
   * - S0
     - 48
     - 163,819
     - 36,079
     - enable flops barred, each enable a mux before a plain flop

The 32 extra taps cost about 1,000 cells each over the four lanes. The
rest of the design is about 93,000 cells, against the plan's 43,000. Most of
the difference is storage: the two estimate banks of every extractor (3,072
flops and a 128-to-1 read mux per lane) and the four output FIFOs (1,136
flops each). Synthesis reports (``FLOW-040``)::

    109614 cells, 30167 of them registers, area 5357983.0
    141991 cells, 36455 of them registers, area 5726777.9

REF_TAPS was therefore set to its lower bound, 16. The first placement at
that value (run P1, First placement on the designed floorplan) held 115,702 cells without
taps, 29% above the plan's 90,000. The count is left as it is, because the
function is whole and the specification allows no padding or cuts. A
single estimate bank guarded by an asserted schedule would save about
4,000 cells per lane. It was not taken, because with lanes up to 16 cycles
apart at 16 taps the next chirp's first estimate can arrive before the
estimator has read the old one. At 16 taps the model's own check still
passes every bound (Reference model, Residual phase noise).
