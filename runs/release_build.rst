Release build
=============

``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads in a clean checkout of commit b90d318, which was then brought to commit c51b254 (the hand-off views of this build) and to commit 5afe395 (the last slew ECO stage). No later commit changes an input of the stages up to ``eco_slew``, so the layout is that of a clean checkout of 5afe395. The verdict of ``signoff`` is ``SIGNOFF PASS`` (29 checks passed, five with nothing to judge), every one of the 22 own checks and fault runs passed, and ``signoff run signoff/pbx.toml --release`` passed as well (30 passed). ``runs/signoff.csv`` holds the figures of this run.

Course of the run
-----------------

The first ``make signoff`` (checkout b90d318) built the layout to GDS and the views in 11,040 s. The views differed from the committed ones, which came from the closure pass, so the run was stopped once ``signoff`` had reported ``rebuilt``. The new views were committed (c51b254) and ``make signoff`` ran again. It found every stage up to date and read ``SIGNOFF FAIL`` with one failing check::

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst _56799_/A 0.3206 ns (at most 0.32)

The net is ``_10001_``, the output of the scan flop ``u_ingest.stage4_entry[167]`` (``SDFHx1``, whose larger sizes the flow does not use), with three loads. It read 315.7 ps on ``eco.spef`` and 320.6 ps on ``eco_slew_split.spef``, so the split pass's route moved it by 5 ps after the pass had repaired slew without a margin. Every own check passed on that layout. The new stage ``eco_last`` (5afe395) reads ``eco_slew.spef``, buffers each net within 5% of its slew or capacitance limit and routes only the changed nets. Here it inserted one buffer on that net and routed two nets with 0 violations in 1,302 s. The views written from it equal the committed ones within ``signoff``'s tolerance, so ``make signoff`` ran once more in the same checkout and passed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth to eco
     - 53, 16, 131, 346, 196, 342, 3,039, 2,658 s
     - equal to the closure pass: setup +7.1 / +16.7 ps at SS, hold +8.0 ps at FF on ``eco.spef``
   * - eco_slew, split pass
     - 1,221 s
     - RING leaves 67, 69 and 97 split into 2, 2 and 3 leaves (spans 23.2/7.7, 11.3/9.0 and 6.1/9.9/5.3 um), 16 macro clock buffers upsized, 1 slew buffer and 47 hold buffers, 722 nets routed again, 0 router violations
   * - eco_slew, shift and func passes
     - 72 and 1,179 s
     - shift hold -2.9 to +10.0 ps with 35 buffers, no functional hold miss, 0 router violations
   * - eco_last
     - 1,302 s
     - one buffer, two nets routed again, no slew or capacitance miss on ``eco_last.spef``
   * - final, gds, views
     - 18, 11, 318 s
     - 53,028 cells, 53.2% utilization, SLVT 1.6%

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure pass
     - Release build
   * - Setup slack, worst
     - +7.1 ps
     - +7.1 ps (func and capture at SS)
   * - Hold slack, worst
     - +8.0 ps
     - +10.0 ps (FF)
   * - Clock pin slew at TT
     - 81.0 ps on 27 pins
     - 37.6 ps, no pin over 60
   * - Data pin slew at SS
     - 432.6 ps on 5 pins
     - 315.5 ps, no pin over 320
   * - Port register skew, core / ring at SS
     - 35.4 ps
     - 28.7 / 22.6 ps
   * - Insertion and skew, CORE at SS (``check-clock-tree``)
     - 336.2 / 49.8 ps
     - 335.8 / 49.3 ps
   * - Insertion and skew, RING at SS (``check-clock-tree``)
     - 326.7 / 62.9 ps
     - 328.6 / 64.3 ps
   * - Static IR drop at SS
     - 0.87% (5.5 mV)
     - 0.87% VDD, 0.84% VSS (5.5 mV, 149.6 mW)
   * - Verdict
     - ``SIGNOFF FAIL``, 27 passed
     - ``SIGNOFF PASS``, 29 passed

The ten worst setup paths at SS are the same in func and capture. Five run from ``u_merge.buffer_tag`` and the heads to ``u_merge.u_compare.older[*]`` (+7.1, +9.2, +11.3, +12.3, +12.6 ps), the merge's 16-bit modular tag compares. Five run from ``u_ring.u_sender.g_bucket[2].u_prefetch.head_data[16]`` to ``u_ring.local_entry[*]`` (+17.1, +20.1, +21.6, +22.0, +23.8 ps), the sender's 3:1 flit mux. In shift, the worst are the ``die_id`` bounds (+45.5 ps).

Own checks
----------

All 22 passed in the last ``make signoff``: the layout checks (53.2% utilization, SLVT 1.6%), ``check-clock-tree`` (figures above), ``occ``, ``occ-netlist``, ``sim-reset``, ``sim-scan``, ``sim-netlist-rates`` (``FIGURE`` lines of 1,000 per 1,000 cycles on all three links and a pass-through of 4 ring cycles), and each fault run, which failed on its bad input as it must.

Not checked
-----------

The register files have a typical Liberty and an abstract only, so every path through them is an estimate. ``signoff``'s ``antenna`` check has nothing to judge, because the kit has no antenna rules.
