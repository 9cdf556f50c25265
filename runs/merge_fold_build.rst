Merge fold build
================

This build repairs the merge's rate behind a watermark that stands directly behind a record which leaves in the cycle it reaches its head. The repair changes the RTL of release 1.2, so the layout was built anew from a clean checkout on 12 threads. The sign-off run failed on the die size, because the floorplan still sized the die from the synthesized area, and on the views, which had not been committed. Every other check passed. The floorplan now takes the frozen outline, and the layout of the repaired RTL has to be built again.

Fault
-----

The merge source took a watermark from its prefetch buffer into the stored watermark (``skip``) only while the record at the head waited. When the head record left in a cycle in which the prefetch buffer's head held a watermark, the watermark moved into the head register and was consumed there one cycle later. The record behind it reached the head one cycle late, and the compare, which sees only the head and the prefetch buffer's head of each source, had nothing to select in the cycle between. The binner link idled for one cycle although the next record was already read ahead.

The case arises whenever a record reaches the head with a watermark right behind it and is the oldest at once, for example A2 behind a waiting A1 with a marker after it in the loopback, or the same sequence in an ingress queue.

Repair
------

The prefetch buffer now pops up to three entries per cycle and shows its last entry as well as its next. As a record moves up to the head, a watermark in the entry right behind it is taken into the stored watermark in the same cycle (``stack``), and a second watermark directly behind the first goes with it. ``skip`` takes such a run of two as well, and a watermark that moves up to the head takes the tag of a watermark directly behind it, which is consumed with it. ``fold`` and ``fold_tag`` replace ``skip`` and the prefetch buffer's tag in the stored watermark's write, and ``mark_ahead`` now stays set until a record from behind the folded watermark reaches the head. The compare is unchanged.

The prefetch buffer's head register gains its last entry as a fourth input, 192 bits wide in each of the four merge sources. Synthesis gives 47,293 cells and 6,517.2 um2 against 44,205 cells and 6,267.0 um2 for release 1.2. A generic synthesis of the merge alone grows from 12,266 to 13,541 cells, 797 of them 2:1 multiplexers.

Tests
-----

Each test fails on commit 4972d98 (the RTL of release 1.2) and passes on commit a32c878 and later.

.. list-table::
   :header-rows: 1

   * - Test
     - 4972d98
     - a32c878
   * - Bench ``order``, phase ``merge_pair``, marker t+20 between A2 and C in the loopback (commit 4617f3b)
     - ``BENCH FAIL order: 1 idle core_clk cycles among the 11 records with bin_ready high: 1 before C``
     - 11 records in 11 consecutive ``core_clk`` cycles
   * - The same with watermark t+20 between A2 and C in the queue of the next die
     - the same failure
     - 11 records in 11 consecutive cycles
   * - Merge unit test, ``behind_test`` with the pattern ``rrwr`` after eight older records, on each of the four sources
     - 11 records in 12 cycles
     - 11 records in 11 cycles

The bench keeps its 12 runs. The mutation check then left one new survivor in the fold, bit 7 of queue 0's fold tag stuck at 0 in the stored watermark's write. The ``order`` run gained a ``merge_fold`` phase (commit 22589ea) in which only the folded watermark lets a loopback record follow the record in front of the watermark. With that mutant applied to a copy of the RTL, the run fails with ``record R 9a99 held after A of die 3 left, although watermark 9a9a of that die behind A covers it``.

``signoff run signoff/pbx.toml --only lock,design,bench,coverage,mutants`` on commit 22589ea passed: 27 of 30 mutants caught over all modules (one more proved equivalent), 20 of 20 control mutants, lines 548 of 550 and branches 217 of 218. The survivors are the three traced before (``runs/bench_and_mutants.rst``). The bench does not reach the tag merge of a watermark that moves up to the head with a second watermark behind it, which the merge unit test reaches. With a record at the head, a watermark reaches the prefetch buffer's head only alone, so ``skip`` takes one watermark in every reachable state: in two seeds of the merge unit test a print in a copy of the RTL counted 4,832 stacks, 936 of them with two watermarks, 52 merged watermark heads and no skip of two.

Read-ahead limit
----------------

A source reads one store entry per cycle and holds at most three entries read ahead of its head. A watermark still takes one read and, until it is folded, one of the three places. When a burst leaves a source's read-ahead with fewer records than the burst needs, the next record is read late. The interface bounds this cost at one cycle for each watermark or map entry in front of a record in its source, and these cases stay within that bound. Read as the time at which the record was written into its store, they lose rate. A probe with the merge unit bench (eight older records, then the pattern on one source, every entry written before ``bin_ready`` rises) gave these counts on both commits:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Records
     - Cycles, 4972d98
     - Cycles, a32c878
   * - ``rrwr``
     - 11
     - 12
     - 11
   * - ``rrwrr``
     - 12
     - 13
     - 13
   * - ``rrwwr``
     - 11
     - 13
     - 13
   * - ``rrwrwr``
     - 12
     - 14
     - 14
   * - ``rrwwrr``
     - 12
     - 14
     - 14

Folding a watermark as it arrives from the store, or a deeper read-ahead, would remove these cycles. Neither was built.

Flow
----

The build ran ``make gds`` on 12 threads in a clean checkout of commit 713e565 (the RTL of a32c878 with ``THREADS`` pinned at 12), in 225 minutes. The commits up to 58b5864, at which the sign-off ran, change only the bench, documents, the clock ECO and ``FINAL_FROM`` (below), so no stage up to ``eco_last`` reads a file that changed. Synthesis gave 47,293 cells and 10,335 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, scan, place
     - 72, 18, 131, 358 s
     - 40 spare groups of 720 cells, a scan enable tree of 429 leaves, 27 branches and 5 trunks over 10,283 ``SE`` pins; 51% utilization placed
   * - cts (build, shift, func)
     - 36, 67, 76 s
     - 4,020 shift and 214 functional hold buffers; setup +24.1 / +20.9 ps
   * - grt (func, shift)
     - 517, 66 s
     - 266 slew buffers on 144 nets and 547 hold buffers; setup +14.0 / +8.0 ps, hold +9.6 ps on the global routes; no overflow
   * - route
     - 2,082 s
     - 0 router violations; setup -6.0 / +4.9 ps (21 CORE endpoints, TNS -58.7 ps), hold +2.1 ps on ``route.spef``
   * - eco (shift, func)
     - 108, 2,170 s
     - 71 setup endpoints repaired by 59 cells resized, 57 of them to a faster flavour, 5 slew and 6 hold buffers; setup +10.7 / +2.0 ps, hold +8.5 ps on ``eco.spef``
   * - eco_slew (split, shift, func)
     - 2,634, 98, 1,093 s
     - 2 clock leaves split, 17 macro clock buffers resized, 32 hold buffers; the split pass's route stopped on DRT-1231 twice (``u_ingest.u_owner_map.owner[213][1]``, then ``g_queue[0]...write_data[46]``) and its continued route ended with 320 violations, the func pass's route with 0; setup +10.6 / -6.8 ps (one RING endpoint), hold +10.0 ps
   * - eco_last
     - 2,046 s
     - 2 slew buffers, 19 setup endpoints repaired by 55 cells swapped to a faster flavour, every signal net routed from its guides with 0 violations; setup +14.2 / +43.0 ps, hold +9.1 ps on ``eco_last.spef``; cell area 8,151.8 um2
   * - eco_clock (edit, repair)
     - 962, 1,017 s (the second run, below)
     - 18 of 42 macro clock pins over 340 ps (340.4 to 355.5 ps) given nine feeds and ``BUFx12f`` macro buffers, the latest macro clock pin at 342.7 ps after the edit; 25 hold buffers, 75 nets routed again with 0 violations; setup +14.2 / +42.7 ps, hold +10.0 ps on ``eco_clock.spef``

The new prefetch paths (``u_merge.g_source[*].u_source`` ``next_data`` through the pop count) were the worst after the route, at -6.0 ps, and the ECO's flavour swaps cleared them. The crossing bounds held at every stage, with the ``path_delay`` group at +24.4 ps after the route and +42.1 ps on ``eco_last``.

On ``eco_last`` the flow's clock report and ``check-clock-tree`` read 355.5 ps of CORE insertion at SS in func and capture, at ``wclk`` of bucket 2's third register file (``g_bucket[2].u_bucket.g_bucket_store.u_store.g_slice[2].u_macro``), against 350 ps. The skew was 46.8 ps (CORE) and 54.5 ps (RING), and the RING insertion 339.5 ps. The clock ECO stage, outside the build since release 1.2 because that layout had no such pin, exists for this case, so commit 59e45e0 makes ``final`` read ``eco_clock`` again. ``make signoff SIGNOFF_ARGS=--record VIEWS_JOBS=6`` in the same checkout, brought to that commit, ran the clock ECO, ``final`` and ``gds`` and then the sign-off.

The clock ECO's edit pass found 18 of the 42 macro clock pins over 340 ps (340.4 to 355.5 ps) and gave them nine feeds. Read back at SS from its own extraction, the latest pin moved from 355.5 to 346.3 ps, but the first register file of bucket 2 moved from 349.6 to 350.2 ps::

   macro clock pin after the edit: 350.2 ps g_bucket\[2\].u_bucket.g_bucket_store.u_store.g_slice\[0\].u_macro/wclk
   macro clock pin after the edit: 349.5 ps g_bucket\[2\].u_bucket.g_bucket_store.u_store.g_slice\[1\].u_macro/wclk
   macro clock pin after the edit: 347.6 ps u_loopback.g_bucket_store.u_store.g_slice\[1\].u_macro/wclk

Every one of the 18 late pins hung on a ``BUFx4_ASAP7_75t_SL`` macro buffer, whose delay into a register file clock pin the feed does not change. The repair pass was stopped. On the edit's database and extraction, nine of those buffers swapped to ``BUFx12f_ASAP7_75t_SL`` in an STA session brought every macro clock pin to 342.7 ps or less (``BUFx16f_ASAP7_75t_SL`` gave the same). Commit 58b5864 makes the edit pass swap the macro buffer of every late pin to ``CLOCK_MACRO_LATE_BUFFER`` (``BUFx12f_ASAP7_75t_SL``) beside its feed, and ``make signoff`` ran again from ``eco_clock``.

The second run's edit pass swapped the 18 macro buffers, legalized them with the nine feeds, routed with 0 violations and read every macro clock pin at 342.7 ps or less. The repair pass added 25 hold buffers and routed 75 nets again with 0 violations. ``check-clock-tree`` on the final layout then read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, latest sink
     - Skew
     - Macro clock pins against the mean flop
   * - ``core_clk``
     - 344.2 ps (a flop)
     - 35.4 ps
     - -12.4 to +16.2 ps
   * - ``ring_clk``
     - 339.3 ps (``rclk`` of bucket 1's second register file)
     - 54.6 ps
     - -9.5 to +27.9 ps

Sign-off
--------

``signoff`` ended ``SIGNOFF FAIL pbx (not signed off): 27 passed; failed: rebuilt, goals`` in 788 s, with five checks having nothing to judge (``frozen``, ``antenna``, ``levels``, ``faults``, ``record``)::

   FAIL  goals        6 of 9 items passed, 0 s
      fail die_area_um2 | 27437 (at most 26874)
      fail die_width_um/max | 209.52 (at most 207.4)
      fail die_height_um/max | 130.95 (at most 129.65)
   FAIL  rebuilt      0 of 19 items passed, 6 s
      fail views/pbx.lef | differs from build/pbx/views/pbx.lef

The floorplan stage divided the routed estimate of the synthesized netlist by 0.54 and derived the die from it at every run. The estimate grew from 13,825.8 to 14,118.5 um2 with the new merge logic, and the die from 207.36 x 129.60 um to 209.52 x 130.95 um, although the outline is frozen. ``check-floorplan`` held only the ratio (1.600) and passed, and CI passed on the same floorplan. ``rebuilt`` compares the committed views with this layout's, and the views are committed only once a layout is final, so it fails until then. The views of this layout are not committed, since its outline is wrong.

Commit f98fe16 takes the die from ``DIE_WIDTH_UM`` and ``DIE_HEIGHT_UM`` (207.36 x 129.60 um) and stops the floorplan when its routed estimate leaves ``UTIL_BAND``. For the RTL of a32c878 the estimate on the frozen core is 55.5%, inside 46% to 56%. ``check-floorplan`` now fails on any die other than the frozen one, and its fault target shows it on the unfaced-macro case, whose die is 209.52 x 130.95 um (``FAIL  die 209.52 x 130.95 um, frozen at 207.36 x 129.60 um``).

The other checks passed on this layout, among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Merge fold build
     - Release 1.2
   * - Setup slack, worst (func and capture at SS)
     - +14.2 ps, ``u_merge.g_source[1].u_source.head_map`` to ``map_write_owners[48]``
     - +9.1 ps
   * - Hold slack, worst (FF)
     - +10.0 ps
     - +8.4 ps
   * - Static IR drop at SS
     - 0.87% (5.47 mV on VDD) at 150.3 mW
     - 0.87% at 149.8 mW
   * - Cell area, utilization
     - 8,158.6 um2, 53.3% of the larger core
     - 7,953.3 um2, 53.6%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Bench, coverage, mutants, equivalence, crossings, gate simulation
     - pass (24 gate runs), 99.6% and 99.5%, 27 of 30 and 20 of 20, pass, pass
     - pass

Of the own checks, ``check-power-sources`` failed, since the committed feed points belong to the frozen die, and ``check-clock-tree`` passed with the figures above. The other own checks and every fault run passed, among them ``sim-netlist-rates`` (1,000 per 1,000 cycles on all three links and a pass-through of 4 ring cycles, on the final netlist of the repaired RTL), ``sim-scan`` and ``check-views``. ``check-floorplan`` ran in the form of that commit, which held only the ratio, and passed. After the sign-off's own placement checks had run, a ``make check-floorplan`` from another checkout, with that checkout's build folder given on the command line, rebuilt this build's floorplan, scan and place databases with the frozen outline. Of the sign-off run's later steps only ``check-placed-faults`` reads the placed database, and it failed on each of its faults as it must.

CI (``.ci/run`` with an empty HOME in a clean clone) passed 13 of 13 on commit 22589ea in 26.6 minutes beside the build, and on commit 3d941ca, with the frozen outline, in 14.9 minutes.

What was not done: the views of this layout were written and compared with its flat timing (smallest margin 0.001 ps at 935 ports in every mode and corner) but not committed, the register files' clock pin slew was not measured on the final layout (60.2 ps at TT on ``eco``'s database, at bucket 2's third register file ``rclk``), and no layout picture was kept. The layout of the current commit, with the frozen outline, has not been built.
