ECO slew report against sign-off (R9)
=====================================

The flow's electrical report after the ECO round of R9 (commit fdc8691)
showed two inputs over the SDC's 1.5 ns slew limit::

    antbuf81927/A                           1.50    1.59   -0.09 (VIOLATED)
    antload716/A                            1.50    1.58   -0.08 (VIOLATED)

Sign-off's electrical check on the same DEF passed 28 of 28 items. Both
sides hold the same pins to the same 1.5 ns limit at ss with the maximum RC
rules, in every mode. They differed in the parasitics, in two ways.

Both pins sit on ``net55219``. Its driver ``load_slew55219`` (``buf_8``)
stands 1.14 mm south of ``antbuf81927`` (``buf_6``), and the round's
antenna repair added ``antload716`` to it, an ``inv_2`` with an open output
735 um to the west. The round times shift and capture in scenes that
``define_scene`` ties to parasitics read under a name. After the round the
new SPEF was read again under the same names, which never reaches scenes
that were defined earlier, so shift and capture kept the finish stage's
parasitics, and the estimates of the repair on every net that the round
had changed. func read the new files by corner and was right. The script
of the round, rerun with a report per scene, gave at ``antbuf81927/A``:

.. list-table::
   :header-rows: 1

   * - Scene
     - Slew at ``antbuf81927/A`` (ns)
   * - func at ss
     - 1.206
   * - capture at ss
     - 1.586
   * - shift at ss
     - 1.586

The flow's extraction was also lighter than sign-off's. The technology LEF
gives the cut layers no resistance, so every contact and via counted as
0 ohm, while sign-off sets the kit's typical resistance per cut (mcon
9.3 ohm, via 4.5, via2 and via3 3.41, via4 0.38, from the kit's R+C deck).
The router's extractor with those values still gave less than OpenROAD's,
which sign-off runs. At the same pin, in the router's timer at ss:

.. list-table::
   :header-rows: 1

   * - Parasitics of ``net55219``
     - Slew (ns)
   * - Router's extraction, as released
     - 1.206
   * - Router's extraction with the kit's cut resistances
     - 1.241
   * - Sign-off's extraction
     - 1.293

OpenROAD's timer on sign-off's SPEF gives 1.290 ns there.

Fix
---

The ECO round now extracts its saved DEF in OpenROAD (``flow/extract.tcl``)
with the kit's cut resistances, the maximum rules for ss and the minimum for
ff, one corner a session and both at once. Both SPEFs are identical to
sign-off's apart from the date line. Every scene then reads them by its own
name. A net that is still over a slew or capacitance limit on those wires
is repaired on them (``repair_design`` with the usual 10% slew margin),
legalized, routed and extracted again, in at most two closing passes. The
flow report check now also fails on slew and capacitance misses after the
round.

R9 needed no closing pass, so its DEF is byte-identical to the released
one. To try the pass, a scratch copy of the round lowered the limit to
1.25 ns after the first extraction. Three pins were then over
(``antbuf81927/A`` at 1.293 ns), and one pass resized 7 cells and put
13 buffers on 11 nets, after which no pin was over, ``antbuf81927/A`` read
0.361 ns, and the router and antenna checks stayed clean. The flow report
check failed on the released ECO report (``flow-slew: slew_misses 2``) and
passed on the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 as released
     - R9 with the new round
   * - Slew misses in the flow's report after the round
     - 2
     - 0
   * - Slew at ``antbuf81927/A``, flow's report (ns)
     - 1.586
     - 1.293
   * - Worst setup and hold, flow, all modes (ns)
     - +0.353, +0.073
     - +0.489, +0.068
   * - Worst setup and hold, sign-off (ns)
     - +0.490, +0.070
     - not rerun (same DEF)
   * - Sign-off's electrical check
     - 28 of 28 passed
     - 28 of 28 passed
   * - Run time of the ECO stage, four threads
     - 1 min 56 s
     - 2 min 48 s to 3 min 28 s

The released round's time comes from a rerun of its script on the same
inputs. Of the new round's time, the two extractions take 62 s side by side
(1.0 GB each), against 13 s for the router's. Sign-off's electrical check
(``signoff run signoff/pnc.toml --only electrical -j 4``) took 14 minutes,
and the slew at every SRAM address pin is still the design's smallest
slack (``u_ring1.u_bank0.u_macro/addr1[1]``, 0.0374 ns against 0.04).

Not checked
-----------

Only the electrical check of sign-off was rerun. The rest of R9's whole
sign-off stands, since the DEF is unchanged. The hand-off views were not
rebuilt, so their ss and ff SPEFs are still the released ones. The finish
stage, the views' typical SPEF, the clock report and the clock power report
still use the router's extractor without cut resistances, so their figures
can sit a few percent under sign-off's on long nets. The closing pass has
run only in the trial above.
