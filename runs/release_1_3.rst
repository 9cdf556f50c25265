Release 1.3 build
=================

Release 1.3 is the layout of the merge fold RTL (commit a32c878) on the frozen outline. The merge fold build before it (``merge_fold_build.rst``) sized its die from the netlist and failed ``goals``. Commit f98fe16 takes the die from the frozen outline, so the layout was built once more from a clean checkout on 12 threads, and this build ended ``SIGNOFF PASS`` with every own check and fault run passing.

Build
-----

``make gds`` ran in a clean clone of commit 3d941ca, the RTL of a32c878 with the frozen outline and the clock ECO's larger macro buffers. The stages up to ``grt`` ran at that commit. The checkout was then brought to commit 275dc37, which changes only the README and the run records, and ``make gds`` went on from ``route``. After ``make views-update`` the views were committed in 4dfcf52, the checkout was brought to that commit (the models and their records in 24d20f3, the views in 4dfcf52), and ``make signoff SIGNOFF_ARGS=--record VIEWS_JOBS=6`` ran there. Make rebuilt no stage at either step. Synthesis gave 47,293 cells, and the floorplan's routed estimate was 55.5% of the frozen core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, scan, place
     - 54, 15, 117, 307 s
     - die 207.36 x 129.60 um, 40 spare groups of 720 cells, a scan enable tree of 429 leaves, 27 branches and 5 trunks over 10,283 ``SE`` pins
   * - cts (build, shift, func)
     - 32, 72, 82 s
     - 436 leaf buffers, 42 macro clock pins hung on the trees, 4,406 shift and 221 functional hold buffers; setup +15.9 / +17.2 ps, hold +10.0 ps
   * - grt (func, shift)
     - 374, 51 s
     - 276 slew buffers on 142 nets, 396 and 48 hold buffers; setup +10.7 / +54.1 ps, hold +10.0 ps on the global routes; no overflow
   * - route
     - 1,813 s
     - 0 router violations; setup -13.3 / +58.4 ps (32 CORE endpoints, TNS -220.3 ps), hold +5.5 ps on ``route.spef``
   * - eco (shift, func)
     - 73, 1,834 s
     - 5 cells swapped to a faster flavour, 1 slew and 15 hold buffers; setup +8.7 / +56.1 ps, hold +7.4 ps on ``eco.spef``
   * - eco_slew (split, shift, func)
     - 2,091, 87, 970 s
     - 3 clock leaves split, 19 macro clock buffers resized, 32 hold buffers; the split pass's route stopped on DRT-1231 twice and its continued route ended with 603 violations, the func pass's route with 0; setup +8.8 / +56.5 ps, hold +9.9 ps
   * - eco_last
     - 1,989 s
     - 2 slew buffers, 1 cell resized, 2 hold buffers, every signal net routed from its guides with 0 violations; setup +12.2 / +63.3 ps, hold +9.1 ps on ``eco_last.spef``
   * - eco_clock (edit, repair)
     - 904, 1,028 s
     - 2 of 42 macro clock pins over 340 ps (342.0 and 342.1 ps, the loopback's first register file), one feed and two ``BUFx12f`` macro buffers, the latest macro clock pin at 328.5 ps after the edit; 11 hold buffers, routed with 0 violations; setup +11.8 / +63.5 ps, hold +10.1 ps on ``eco_clock.spef``
   * - final, gds
     - 20 s, about 5 minutes
     - cell area 8,155.6 um2, utilization 54.4% of the core

From ``route`` to the GDS the build took 3 hours 25 minutes. The route's worst CORE paths, which the ECO cleared, ended in the merge's prefetch registers, as in the merge fold build. The slew ECO's split pass stopped on ``DRT-1231`` at ``u_merge.g_source[1].u_source.next_data[103]`` and then at ``u_ring.u_sender.g_bucket[0].u_prefetch.next_data[101]``, and its continued route left 603 violations, which the func pass and ``eco_last`` routed away.

Sign-off
--------

``signoff`` ended ``SIGNOFF PASS pbx: 29 passed; not applicable: frozen, antenna, levels, faults, record`` in 697 s. ``goals`` read the die at 207.36 x 129.60 um (26,874 um2), and ``rebuilt`` found the 19 committed views equal to the rebuild::

   PASS  rebuilt      19 of 19 items passed, 7 s
   PASS  slack        60 of 60 items passed, 173 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pbx: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Setup slack, worst (func and capture at SS)
     - +11.8 ps, ``core_reset`` to ``bucket_free[7]``
     - +9.1 ps
   * - Hold slack, worst
     - +9.3 ps (shift at FF, a write pointer synchronizer of bucket 2)
     - +8.4 ps
   * - Static IR drop at SS
     - 1.13% (7.09 mV on VDD) at 150.0 mW
     - 0.87% at 149.8 mW
   * - Clock pin slew at TT
     - 53.4 ps
     - 41.3 ps
   * - Data pin slew, worst
     - 310.9 ps at SS (limit 320 ps)
     - 297.3 ps
   * - Port register skew against the mean
     - 10.9 ps (core), 15.5 ps (ring)
     - 12.8 ps, 16.5 ps
   * - Cell area, utilization
     - 8,155.6 um2, 54.4%
     - 7,953.3 um2, 53.6%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Coverage, mutants
     - 548 of 550 lines, 217 of 218 branches, 27 of 30 and 20 of 20
     - 520 of 520, 203 of 203, 27 of 30 and 20 of 20

The worst setup paths of func and capture (``release_1_3.png``, drawn by ``make picture``) are the CORE reset register into the bucket writer's free count ``bucket_free[7]`` (+11.8 ps), ``bin_data[96]`` (+12.7 ps), and then the merge: ``u_merge.buffer_tag[0]``, the output skid's ``spare_data`` and the prefetch registers of source 3 (+14.0 to +16.0 ps). In shift the ten worst are the ``die_id`` bounds into the sender's prefetch registers (+18.8 to +35.1 ps).

Own checks
----------

``make signoff`` then ran the project's own checks and their faults: ``own checks: 27 passed, 0 open, 0 failed``, in 38.6 minutes for the whole target with the views and ``signoff``. ``check-clock-tree`` read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, latest sink
     - Skew
     - Macro clock pins against the mean flop
   * - ``core_clk``
     - 328.6 ps (``wclk`` of bucket 1's third register file)
     - 44.1 ps
     - -5.3 to +27.8 ps
   * - ``ring_clk``
     - 307.5 ps (``rclk`` of bucket 1's second register file)
     - 44.2 ps
     - +3.4 to +33.8 ps

``check-routed-layout`` read 54.4% utilization of the core and the frozen die of 207.36 x 129.60 um, ``check-slvt`` 695 SLVT cells of 56,518 (1.2%), and ``check-power-sources`` found the committed feed points equal to those of the final DEF. ``sim-netlist-rates`` ran the workload on the final netlist at 1,000 transfers per 1,000 cycles on all three links with a pass-through of 4 ring cycles. ``sim-scan`` shifted all 12 chains (1,482 shift cycles, 10,363 scan flops, the 80 spares off the chains). ``check-views`` held the committed models to the flat timing at 30,534 figures, with the smallest margin 0.001 ps. Every fault run failed on its fault as it must.

``signoff run signoff/pbx.toml --release --out build/signoff/release`` on the same build, with ``signoff/pending`` empty, ended ``SIGNOFF PASS pbx: 30 passed; not applicable: frozen, antenna, levels, faults`` in 11.1 minutes. CI (``.ci/run`` with an empty HOME in a clean clone of commit 4dfcf52) passed 13 of 13 in 15.9 minutes beside the sign-off run. On commit f6fa577, which adds this record and the README's figures, it passed 13 of 13 in 14.3 minutes.

Not run or not measured on this build: the clock slew at the register file clock pins, which ``signoff`` does not judge (the slew ECO's split pass read 60.1 to 76.3 ps at SS at 19 of them on ``eco``'s database and resized their buffers, and no later stage measured them), and ``scripts/exception_table.py`` (``signoff`` counted 12 exceptions over 12,706 endpoints, as on release 1.2).
