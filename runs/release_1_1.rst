Release 1.1 build
=================

Release 1.1 adds three things to the layout of release 1.0 and leaves the RTL as it was: 40 groups of spare cells for metal-only changes, a planned scan enable tree that the shift constraints now time, and timing models that bound the signed-off flat timing at every port. Two clean builds were run. The first, from commit 2bd3080, found the scan enable tree too weak for the slew limit and the ECO stages' incremental routes stopping on a pin without an access point, and had no final layout when it was stopped. The second, ``make signoff SIGNOFF_ARGS=--record`` on 8 threads in a clean checkout of commit 6b06fc0, built the layout through ``eco_last``. Its sign-off ended ``SIGNOFF PASS`` with setup +2.4 ps and hold +8.9 ps, but the own check ``check-clock-tree`` failed on the CORE tree's insertion (354.1 ps against 350 ps). The clock ECO stage that followed (commit 723b950) gave the three late register file clock pins a feed of their own on the routed database. ``make signoff SIGNOFF_ARGS=--record`` in the same checkout, brought to commit c2a60c8, then ran ``eco_clock``, the views and the sign-off. It ended ``SIGNOFF PASS`` (29 checks passed, five with nothing to judge) with setup +10.6 ps and hold +9.8 ps, every own check and fault run passed (25 of 25), and ``signoff run --release`` passed on the same build. ``runs/signoff.csv`` holds that run's figures.

First build
-----------

The first build's place stage built a tree of ``BUFx2_ASAP7_75t_R`` leaves with up to 32 ``SE`` pins each, under 21 ``BUFx8_ASAP7_75t_R`` branches and one ``BUFx12_ASAP7_75t_R`` root. The functional constraints hold ``scan_en`` constant and the resizer leaves a constant net alone, so no stage repaired it. On the slew ECO's split extraction 30 of its nets were over the 320 ps limit, the root net worst at 454.0 ps at the branch inputs, and the ``SE`` pins up to 384.5 ps. The slew ECO's incremental route stopped twice on the same pin::

   [ERROR DRT-1231] Pin u_ingest.stage2_entry\[142\]$_DFF_P_/SE does not have access point

The net on that pin had not been touched. Its fallback, a route of every signal net from its guides, took 48 minutes a pass. The build was stopped in the func pass of the slew ECO, with no final layout.

Fixes
-----

Commit 6b06fc0 changes the place stage and the ECO stages:

- The tree's leaves are ``BUFx4_ASAP7_75t_R`` with up to 24 ``SE`` pins each, and a level of ``BUFx12_ASAP7_75t_R`` trunk buffers, each over up to 6 branches, stands between the branches and a ``BUFx16f_ASAP7_75t_R`` root. The place stage built 429 leaves, 27 branches and 5 trunks, and at placement the tree's worst ``SE`` slew read 144.2 ps at SS (a run-time copy of ``scripts/report_scan_enable.tcl`` that estimates placement parasitics in place of reading a SPEF).
- The ``repair_design`` of the global route stage, of the ECO's func pass and of the slew ECO's split pass free ``test_mode`` and ``scan_en``, so that the tree is sized on the wires of each stage.
- A routed ECO whose incremental route stops with DRT-1231 reads the pin from the router's log, unroutes every net of that pin's cell and routes again, and after three stops routes every signal net.

During the build, commit 76e0358 (comment and notes in 9bc9141) made ``eco_last`` route every signal net from its guides, because the split pass's continued route held 268 shorts to its last iteration (below). The checkout was brought to that commit before ``eco_last`` started, and no earlier stage reads the changed file.

Course of the second build
--------------------------

The place stage reported::

   spare cells: 40 groups, 720 cells, 111.4 um2, ties aside
   scan enable tree: 10279 SE pins, 429 leaves, 27 branches, 5 trunks, one root

The global route stage's ``repair_design`` found 114 slew violations with its 20% margin, the scan enable tree's nets among them, and inserted 219 buffers. Setup read +10.0 / +18.0 ps (CORE / RING) on the global routes, against +9.9 / +11.6 ps in the first build. The detailed route left -0.8 / -8.4 ps on ``route.spef`` (first build -17.1 / -27.9 ps), and after the ECO's full route ``eco.spef`` read::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk              5.7        0.0        0        7.7        0.0        0
   ring_clk              9.3        0.0        0        8.6        0.0        0

The slew ECO's split pass split 3 clock leaves, resized 16 macro clock buffers, added 39 hold buffers and unrouted 205 nets. Its incremental route stopped once::

   [ERROR DRT-1231] Pin u_ring.u_sender.g_bucket\[2\].u_prefetch.head_data\[163\]$_DFFE_PP_/SE does not have access point
   detailed route stopped on u_ring.u_sender.g_bucket\[2\].u_prefetch.head_data\[163\]$_DFFE_PP_/SE (DRT-1231), 5 nets of its cell unrouted, attempt 1

The second attempt ran to the end, but from its 4th iteration to its last it held 268 violations, shorts on M2 to M6 between nets all over the core, clock nets among them. The func pass, a new session on that database, read 265 of them in its first iteration and had cleared every one by its 5th. A route that goes on in the session of a stopped one therefore cannot be trusted to end clean, and ``eco_last``, after which nothing is routed, now routes every signal net from its guides.

eco_last repaired setup on ``eco_slew.spef`` (16 endpoints, 3 cells swapped to a faster flavour, no hold miss), changed 8 nets, routed every signal net from its guides with 0 violations and read on ``eco_last.spef``::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk              9.9        0.0        0        9.0        0.0        0
   ring_clk              2.4        0.0        0        8.9        0.0        0

The full route cost the RING paths about 8 ps against the repair's 10 ps margin. The worst path ends at the ring's local injection register ``u_ring.local_entry[0]``.

Once the views were built, the run was stopped, the abstract and the 18 models of this layout were committed (b0eddf3), and the checkout was brought to that commit. ``make signoff SIGNOFF_ARGS=--record`` then found every stage up to date, wrote the views again in 817 s and ran ``signoff`` and the own checks. That first sign-off run ended ``SIGNOFF PASS`` with setup +2.4 ps and hold +8.9 ps, and its own checks failed twice (below).

Clock ECO
---------

``check-clock-tree`` failed on the layout of ``eco_last`` with 354.1 ps of CORE insertion at SS against 350 ps (below). The three late pins were register file clock pins, whose macro clock buffers hung on ``clknet_5_19__leaf_core_clock_root`` with 11 leaf buffers. That net ran 40 by 47 um from one ``BUFx16f_ASAP7_75t_SL`` and gave its far loads 104 ps of slew and an arrival 34 ps after its driver's output. Commit 723b950 adds the ``eco_clock`` stage after ``eco_last``. It gives every macro clock buffer whose pin lies within 10 ps of the budget a feed of its own, a ``BUFx12_ASAP7_75t_SL`` beside the feed net's driver on that driver's input net, routes the changed clock nets, and repairs setup and hold again in a second session. The checkout was brought to commit c2a60c8 (723b950 and the views of this layout) before the stage ran, and no earlier stage reads a file that changed.

.. list-table:: ``eco_last.spef`` against ``eco_clock_edit.spef``, SS
   :header-rows: 1

   * - Figure
     - eco_last
     - eco_clock edit pass
   * - Arrival at the three register file clock pins
     - 350.3 to 354.1 ps
     - 316.5 to 318.5 ps
   * - Slew at their macro clock buffers' inputs
     - 99.7 to 104.3 ps
     - 21.9 to 22.5 ps
   * - Arrival at the 11 leaf buffers on the net
     - 273.7 to 284.8 ps
     - 264.8 to 272.4 ps
   * - Latest register file clock pin
     - 354.1 ps
     - 338.8 ps

The leaf buffers, freed of three loads and routed again, clocked their 275 flops up to 20 ps earlier, which left one functional hold path at -11.6 ps at FF and 42 endpoints inside the hold margin. That path runs between two prefetch registers of ``u_merge.g_source[2]`` into a scan input, and its launch register hangs on ``clkbuf_leaf_263``, whose arrival moved from 284.7 to 264.9 ps at SS. The repair pass inserted 41 hold buffers, swapped two cells to a faster flavour and routed 189 nets. Both routes ended with 0 violations. ``eco_clock.spef`` read::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk             10.6        0.0        0        9.8        0.0        0
   ring_clk             33.9        0.0        0       10.1        0.0        0

The repair's two swaps took the worst RING path from +2.2 ps after the edit to +33.9 ps. ``check-clock-tree`` on ``eco_clock.odb`` and ``eco_clock.spef`` passed with 344.9 ps of CORE insertion, a flop now, and 58.8 ps of skew.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, scan, place
     - 61, 21, 140, 329 s
     - 40 spare groups, the scan enable tree of 463 buffers; 52% utilization placed
   * - cts (build, shift, func)
     - 49, 80, 90 s
     - CORE 53.3 ps and RING 54.2 ps of skew at the tree stage; 4,819 shift and 238 functional hold buffers
   * - grt (func, shift)
     - 597, 71 s
     - 219 slew buffers; setup +10.0 / +18.0 ps, hold +10.0 ps (func, on the global routes); no overflow
   * - route
     - 3,344 s
     - 0 router violations; setup -0.8 / -8.4 ps, hold +3.9 ps on ``route.spef``
   * - eco (shift, func)
     - 263, 3,397 s
     - 117 shift hold buffers, 33 setup endpoints repaired; setup +5.7 / +9.3 ps, hold +7.7 ps on ``eco.spef``
   * - eco_slew (split, shift, func)
     - 2,043, 94, 1,531 s
     - 3 clock leaves split, 16 macro clock buffers resized, 39, 28 and 24 hold buffers; one DRT-1231 stop in the split pass, 268 router violations left by it and cleared by the func pass's route; setup +5.7 / +11.0 ps, hold +10.0 ps
   * - eco_last
     - 3,256 s
     - every signal net routed from its guides, 0 router violations; setup +9.9 / +2.4 ps, hold +8.9 ps on ``eco_last.spef``
   * - final, gds, views (first sign-off run)
     - 30, 12, 817 s
     - spare list of 720 cells and 120 tie cells; the views compared at 30,534 figures and passed
   * - eco_clock (edit, repair)
     - 1,708, 1,915 s
     - one feed buffer for three macro clock buffers, 41 hold buffers, 2 cells swapped, 0 router violations; setup +10.6 / +33.9 ps, hold +9.8 ps on ``eco_clock.spef``
   * - final, gds, views (release sign-off run)
     - 39, 14, 930 s
     - the views compared at 30,534 figures and passed, smallest margin 0.001 ps

Results
-------

.. list-table:: Release 1.0 against release 1.1, ``signoff`` and own checks of each release build, and the first release 1.1 sign-off run (layout of ``eco_last``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1, first run
     - Release 1.1
   * - Setup slack, worst mode and corner
     - +7.1 ps
     - +2.4 ps
     - +10.6 ps
   * - Hold slack, worst mode and corner
     - +10.0 ps
     - +8.9 ps
     - +9.8 ps
   * - CORE / RING insertion at SS (limit 350 ps)
     - 335.8 / 328.6 ps
     - 354.1 / 324.7 ps
     - 344.9 / 323.9 ps
   * - CORE / RING skew at SS (limit 80 ps)
     - 49.3 / 64.3 ps
     - 68.2 / 61.9 ps
     - 58.8 / 61.7 ps
   * - Cell area
     - 7,853.7 um2
     - 8,011.2 um2
     - 8,014.5 um2
   * - Power at SS on the workload
     - 149.6 mW
     - 150.0 mW
     - 150.0 mW
   * - Timed and excepted endpoints
     - 68,091 and 12,700
     - 78,376 and 12,706
     - 78,376 and 12,706
   * - Scan enable, worst ``SE`` slew at SS
     - 249.0 ps (untimed then)
     - 154.3 ps
     - 154.3 ps
   * - Spare cells
     - none
     - 720 in 40 groups
     - 720 in 40 groups

The endpoints timed rise by 10,285 because ``scan_en`` now reaches every ``SE`` pin in shift (10,279 pins), and the excepted ones by 6 (see below).

Spare cells and scan enable
---------------------------

The place stage laid the 40 spare groups before global placement (720 cells, 111.4 um2 without the tie cells, 1.4% of the cell area) and built the scan enable tree after it. ``final`` wrote ``build/pbx/spare_cells.txt`` with every spare's name, cell, place and orientation: 80 each of ``INVx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, 40 each of ``INVx4``, ``BUFx2``, ``BUFx4``, ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``, ``AO22x1``, ``DFFHQNx1`` and ``DFFASRHQNx1``, and their 40 ``TIEHIx1`` and 80 ``TIELOx1`` cells, all LVT.

``make report-scan-enable`` on the final layout of the release sign-off run gave 463 buffers on 5 levels, the latest ``SE`` arrival 538.2 ps after the pin at SS and the earliest 188.9 ps at FF, the worst ``SE`` slew 154.3 ps at SS (90.7 ps at FF), setup slack +5,135.9 ps and hold slack +139.3 ps. The first sign-off run's layout read 537.9 ps, 188.8 ps, the same slews, +5,136.6 ps and +138.6 ps. ``doc/dft_controller_note.rst`` compares these with the release 1.0 net and with the first build's tree.

Worst paths
-----------

.. image:: release_1_1.png

``make picture`` drew the final layout of the release sign-off run (``final.odb``, ``final.spef``, SS): the 40 spare groups outlined in magenta, and the ten worst setup paths of func and capture in white and of shift in cyan, pin to pin. func and capture give the same ten paths, all in the merge band. Five end at the merge's pairwise compare registers (``u_merge.u_compare.older``, +10.6 to +15.9 ps), four at the head registers of merge source 2 (+14.2 to +16.5 ps) and one at an output register (``bin_data[169]``, +15.4 ps). In the first run's layout the worst three had ended at the ring's local injection registers (``u_ring.local_entry[0]`` at +2.4 ps), whose paths cross the ring band twice. The clock ECO's setup repair swapped two of their cells to a faster flavour, and the worst RING path now reads +33.9 ps. In shift the ten worst are the ``die_id`` bounds into the sender's prefetch and credit registers of ``g_bucket[2]`` (+49.5 to +55.1 ps).

Timing exceptions
-----------------

``signoff`` counts the endpoints that each exception covers in its timing audit of each mode (``timing/MODE/SS/audit.tsv``, the ``covers`` lines). ``scripts/exception_table.py`` reads those lines and takes each reason from the comment above the exception, or above the block that holds it, in ``constraints/pbx_common.sdc``. The table comes from the ``signoff`` run of the release build, which read 78,376 timed endpoints, 12 exceptions and 12,706 excepted endpoints (``runs/signoff.csv``). ``signoff run --early`` on the first build's placed database gave the same table. The crossing loop (lines 152 and 154) issues one bound and one hold exception for each ordered pair of clocks, so its rows repeat with the clocks that they join. On the release 1.0 build the same script gives 4,310, 4,310 and 4,080, the 12,700 of ``runs/signoff.csv``. Shift gains six counts: the two ``scan_en`` synchronizers under their own bound (line 162), and one more endpoint under both the bound and the hold exception of ``scan_clk`` into ``core_clk`` and into ``ring_clk``, which the timed ``scan_en`` reaches inside the controllers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Line
     - Exception
     - Clocks
     - Endpoints
     - Reason
   * - func
     - ``pbx_common.sdc:120``
     - ``set_max_delay``
     - from the ports
     - 2034
     - Asynchronous and static inputs, bounded to the shorter fast period and without hold
   * - func
     - ``pbx_common.sdc:122``
     - ``set_false_path``
     - from the ports
     - 2034
     - Asynchronous and static inputs, bounded to the shorter fast period and without hold
   * - func
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - ring_clk to core_clk
     - 57
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - ring_clk to core_clk
     - 57
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - scan_clk to core_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - scan_clk to core_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - core_clk to ring_clk
     - 60
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - core_clk to ring_clk
     - 60
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - scan_clk to ring_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - scan_clk to ring_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - core_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - core_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - ring_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - func
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - ring_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:120``
     - ``set_max_delay``
     - from the ports
     - 2034
     - Asynchronous and static inputs, bounded to the shorter fast period and without hold
   * - capture
     - ``pbx_common.sdc:122``
     - ``set_false_path``
     - from the ports
     - 2034
     - Asynchronous and static inputs, bounded to the shorter fast period and without hold
   * - capture
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - ring_clk to core_clk
     - 57
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - ring_clk to core_clk
     - 57
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - scan_clk to core_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - scan_clk to core_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - core_clk to ring_clk
     - 60
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - core_clk to ring_clk
     - 60
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - scan_clk to ring_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - scan_clk to ring_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - core_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - core_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - ring_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - capture
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - ring_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:120``
     - ``set_max_delay``
     - from the ports
     - 2034
     - Asynchronous and static inputs, bounded to the shorter fast period and without hold
   * - shift
     - ``pbx_common.sdc:122``
     - ``set_false_path``
     - from the ports
     - 2034
     - Asynchronous and static inputs, bounded to the shorter fast period and without hold
   * - shift
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - ring_clk to core_clk
     - 0
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - ring_clk to core_clk
     - 0
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - scan_clk to core_clk
     - 3
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - scan_clk to core_clk
     - 3
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - core_clk to ring_clk
     - 0
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - core_clk to ring_clk
     - 0
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - scan_clk to ring_clk
     - 3
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - scan_clk to ring_clk
     - 3
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - core_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - core_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:152``
     - ``set_max_delay``
     - ring_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:154``
     - ``set_false_path``
     - ring_clk to scan_clk
     - 1
     - Crossing into a synchronizer, bounded and without hold
   * - shift
     - ``pbx_common.sdc:162``
     - ``set_max_delay``
     - from the ports
     - 2
     - scan_en is timed on scan_clk while shifting and also enters both controllers' synchronizers on their PLL clocks. The tester may change it 4 ns after a scan_clk edge, so that bound is the input delay and one ring period.

Endpoints covered: func 4310, capture 4310, shift 4086, 12706 in all

Own checks
----------

In the first sign-off run (layout of ``eco_last``) the own checks ran after ``signoff`` in the same ``make signoff``. ``check-floorplan``, ``check-placed``, ``check-chains`` (the 720 spares off chain with the reason 'spare'), ``check-routed-layout`` (53.8% utilization), ``check-slvt`` (787 of 54,824 cells, 1.4%) and ``check-power-sources`` passed. ``check-clock-tree`` failed in func and capture::

   FAIL  func core_clk: insertion 354.1 ps (limit 350), skew 68.2 ps (limit 80) over 7207 sinks, 108.6 ps at the controller output

The latest CORE sink is the clock pin ``wclk`` of the loopback bucket's first register file (``u_loopback.g_bucket_store.u_store.g_slice[0].u_macro``), 48.4 ps after the mean sink, while the latest flop lies 9.4 ps lower. The release 1.0 layout read 335.8 ps. The RING tree reads 324.7 ps and 61.9 ps of skew. An OpenSTA session on ``final.odb`` and ``final.spef`` at SS (a run-time script, not committed) gave the arrival at every register file clock pin and at the input of its macro clock buffer. Three CORE pins are over 350 ps: that ``wclk`` at 354.1 ps, the same macro's ``rclk`` at 353.6 ps and ``g_queue[2]`` slice 2's ``rclk`` at 350.3 ps. Their buffers, ``clock_macro_buffer_36``, ``37`` and ``35`` (``BUFx4_ASAP7_75t_SL``), hang on ``clknet_5_19__leaf_core_clock_root`` with 11 leaf buffers, and see 99.7 to 104.3 ps of slew at their inputs, against 22.5 to 67.7 ps at every other macro clock buffer. Each of them then takes about 69 ps to its pin. The miss was listed in ``signoff/pending``, and the clock ECO above is its fix. ``report-scan-enable``, ``check-abstract``, ``check-views``, ``occ``, ``occ-netlist`` and ``sim-reset`` passed. ``sim-scan`` shifted every chain as listed but failed its netlist comparison::

   netlist: 10359 scan flops, 80 not listed, 0 listed stages that are not scan flops
     spare_0_1_3_sdfhx1
   FAIL: the chain list and the netlist's scan flops differ

The 80 spare ``SDFHx1`` flops are scan flops that belong on no chain, and ``tests/sim/check_scan.py`` did not know them. It now sets apart the flops named as spares and fails when one of them is on a chain. Its comparison, run again on this run's simulation output (``build/sim/scan``), passed with "10359 scan flops, 80 spares off the chains, 0 not listed". With ``spare_0_1_3_sdfhx1`` written in place of the last stage of ``ring3`` in a copy of the chain list, it failed with "1 spare scan flops on a chain". ``sim-netlist-rates`` and every fault run passed, so the run ended with 23 own checks and fault runs passed and 2 failed (``check-clock-tree`` and ``sim-scan``)::

   own checks: 23 passed, 0 open, 2 failed

``signoff run signoff/pbx.toml --release`` passed on the first run's build too (30 checks). ``signoff`` does not read the own checks, so its release bar said nothing about the CORE insertion miss.

The release sign-off run (layout of ``eco_clock``, commit c2a60c8) ended ``SIGNOFF PASS`` (29 checks passed, five with nothing to judge) in 1,214 s, and every own check and fault run passed::

   own checks: 25 passed, 0 open, 0 failed

``check-clock-tree`` read 344.9 ps of CORE insertion (the latest sink is now a flop, and the register file clock pins lie 2.6 to 33.6 ps after the mean flop) and 323.9 ps of RING insertion, with 58.8 and 61.7 ps of skew. ``sim-scan`` shifted a pattern through all 12 chains of the final netlist and read "10359 scan flops, 80 spares off the chains, 0 not listed". ``check-routed-layout`` read 53.9% utilization and ``check-slvt`` 790 of 54,866 cells (1.4%). ``signoff run signoff/pbx.toml --release --out build/signoff/release`` then ran on the same build with ``signoff/pending`` empty and passed (30 checks, ``record`` among them, since this run's figures are in ``runs/signoff.csv``).

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 12 of 12 on commit 6b06fc0 in 19.7 minutes, on commit ec403e9 in 25.3 minutes, on commit c2a60c8 in 25.3 minutes (beside the release sign-off run) and on commit 077150d in 15.8 minutes.

Not checked
-----------

The register files have a typical Liberty and an abstract only, so every path through them is an estimate. ``signoff``'s ``antenna`` check has nothing to judge, because the kit has no antenna rules. The spare cells are not exercised by any simulation, since their outputs are open. The timing models were compared with the flat timing at a load of 4 fF on each output only. The retry of a stopped incremental route in the same session is left in the slew ECO, although on this build it left shorts that only the next pass's new session cleared. ``signoff``'s ``clocks`` check judges the slew at the flops' clock pins only. At TT the ``rclk`` pin of ``g_bucket[2]`` slice 2 reads 62.2 ps (an estimate, from the register file's typical-only pin capacitance), over the 60 ps that the flops are held to, behind ``clock_macro_buffer_17`` (``BUFx16f_ASAP7_75t_SL``) 34 um from the pin. It read the same on the layout before the clock ECO, and every other register file clock pin reads 48.8 ps or less (an OpenSTA session at TT on ``final.odb`` and ``final.spef``, a run-time script, not committed). A buffer at the pin would cure it, and was not tried.
