Core reset release per unit group (R6)
======================================

In R4 the worst recovery path ran from the core reset synchronizer to a ring
bank through 33 slew buffers and arrived 8.0 ns after its launching edge::

    Startpoint: u_core_rst_sync.sync_q$_DFF_PN0_
    Endpoint: u_ring1.rd_bank1[0]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)
                                     12.07   data arrival time
                                     12.77   data required time

Its slack moved between +0.18 and +1.35 ns between builds that differed
only in the scan order (R4, R5), and a hand-built upper clock tree on R2's
placement left it 0.535 ns short. One synchronizer released about 30,000
flops across the die, so the RTL now registers the release once more beside
each of 15 unit groups (``rtl/pnc_reset_stage.v``, commit 1143462). Three
builds of that RTL were needed before it routed.

Trial 1 (commit 1143462) stopped at global route with -0.463 ns. The placer
had put all 15 stages beside the synchronizer at the die centre, because the
net that feeds them all pulls them together and their own nets of thousands
of pins weigh little. The group's reset then ran out from the centre again::

    Startpoint: u_ring3_release.stage_q$_DFF_PP0_
    Endpoint: u_ring3.wr_csb[0]$_DFF_PN1_ (recovery check against rising-edge clock core_clk)
       ... 40 load_slew buffers ...
                                     12.74   data arrival time

Trial 2 moved each stage and its test bypass mux to the centre of the flops
that it releases, after global placement and before repair. The group nets
then met, and the synchronizer's net to the stages became the worst path
(-0.14 ns at global route), with 45 buffers on a 2.4 mm route. The buffer
positions showed the cause: they stood in groups of four within 5 um of each
other, with names from four different repair rounds. Each round of repair
buffered the net again over the buffers of the round before.

Trial 3 (commit 462c253, layout R6) gives every stage its own chain of ``buf_12``
repeaters from the synchronizer, one every 350 um along an L, 76 in all,
which repair leaves untouched. The first placement report of the trials also
stopped on a path with no endpoint clock (``core_rst_n`` to an idle bypass
mux input, bound by the reset's ``set_max_delay``), and the report now names
such a path's clock ``none``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - Trial 1
     - Trial 2
     - Trial 3 (R6)
   * - Setup at global route (ns)
     - +0.418
     - -0.463
     - -0.14
     - +0.191
   * - Worst recovery, routed (ns)
     - +1.35
     - not routed
     - not routed
     - +0.40
   * - Setup, routed, ECO (ns)
     - +0.342
     - not routed
     - not routed
     - +0.043
   * - Hold at ff, ECO (ns)
     - +0.112
     - not routed
     - not routed
     - +0.070
   * - Cells
     - 124,480
     - not routed
     - not routed
     - 123,127

The worst setup path of trial 3 is a data path in ``u_extractor1``'s CORDIC
(+0.043 ns), not a reset path. The worst recovery path is now
``u_control_release`` to ``u_sequencer.accept_tune[121]`` (+0.40 ns), inside
the control group, which spans the sequencer and the register file's core
side. R6 was not taken through the whole sign-off on its own.
