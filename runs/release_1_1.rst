Release 1.1 build
=================

Release 1.1 adds three things to the layout of release 1.0 and leaves the RTL as it was: 40 groups of spare cells for metal-only changes, a planned scan enable tree that the shift constraints now time, and timing models that bound the signed-off flat timing at every port. ``make signoff SIGNOFF_ARGS=--record`` ran on 8 threads in a clean checkout of commit 2bd3080. The run stopped in the slew ECO and was continued after three fixes of the ECO stages, each at a commit whose inputs to the earlier stages are unchanged. When this record was written the continued run was in the slew ECO's func pass, so the build has no final layout and no sign-off verdict, and release 1.1 is not signed off.

Course of the run
-----------------

The stages up to ``eco`` ran once, from the clean checkout. The place stage reported::

   spare cells: 40 groups, 720 cells, 111.4 um2, ties aside
   scan enable tree: 10279 SE pins, 322 leaves, 21 branches, one root

At global routing the design matched the release 1.0 build within 1 ps (setup +9.9 / +11.6 ps, hold +10.0 ps in func). The detailed route left ring setup at -27.9 ps, the ECO repaired it to +10.0 ps on its estimate, and after the ECO's full route ``eco.spef`` read::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk             12.0        0.0        0        3.4        0.0        0
   ring_clk             -3.5       -9.7        4        9.0        0.0        0

No later stage repaired setup, so ``eco_last`` now repairs setup at SS and functional hold at FF on the slew ECO's extraction (commit 4ebfb2d). The slew ECO's split pass also listed 19 scan enable leaves over the slew limit (``scan_enable_leaf_49/Y`` at 364.6 ps, limit 320). The tree is constant in the functional constraints, so no ``repair_design`` of the flow had seen it, and ``eco_last`` now frees ``test_mode`` and ``scan_en`` for its slew repair (commit 71ea027). The split pass then stopped in its incremental detailed route::

   [ERROR DRT-1231] Pin u_ingest.stage2_entry\[142\]$_DFF_P_/SE does not have access point

That net had not been touched by the pass. As in the ECO stage, the split pass now routes every signal net from its guides, and the later passes fall back to that when their incremental route stops so (commits ac6340c and 30d166e). The clean checkout was brought to commit 30d166e, and ``make signoff`` was started again from the split pass. That pass routed with 0 violations. The shift pass read the scan enable tree over the slew limit in 30 places, the root net worst (454.0 ps at the branch inputs), because no stage had repaired the tree's slew yet. The func pass's incremental route stopped with DRT-1231 on the same ``SE`` pin as before, and its fallback routed every net.

The next steps follow from this. ``eco_last`` should route every net from its guides at once, as the split pass does, since the incremental route failed on that pin both times that it was tried. The scan enable tree should be repaired for slew where it is built, with ``scan_en`` freed, and not only in ``eco_last``: its ``BUFx2_ASAP7_75t_R`` leaves and single root are too weak for 32 loads and 21 branches across the die, while its hold slack of +194.1 ps at FF leaves room for larger buffers. The build then has to run again from the place stage.


Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, scan, place
     - 56, 21, 106, 288 s
     - 40 spare groups, the scan enable tree; 51.4% utilization placed
   * - cts (build, shift, func)
     - 34, 68, 74 s
     - CORE 53.3 ps and RING 54.2 ps of skew at the tree stage; 4,824 shift and 238 functional hold buffers
   * - grt (func, shift)
     - 475, 76 s
     - setup +9.9 / +11.6 ps, hold +10.0 ps (func, estimate from the global routes)
   * - route
     - 3,074 s
     - 0 router violations; setup -17.1 / -27.9 ps, hold +3.7 ps on ``route.spef``
   * - eco (shift, func)
     - 107, 2,831 s
     - 167 shift hold buffers; setup +12.0 / -3.5 ps, hold +3.4 ps on ``eco.spef``
   * - eco_slew, split pass, first run
     - about 50 min
     - 5 clock leaves split, 16 macro clock buffers resized, 52 hold buffers, 470 nets routed again; stopped with DRT-1231
   * - eco_slew, split pass, continued run
     - 2,908 s
     - every signal net routed from its guides, 0 router violations, extracted into ``eco_slew_split.spef``
   * - eco_slew, shift pass
     - 447 s
     - worst setup -2.2 ps and hold +1.6 ps in the session before its repair, 66 hold buffers, shift hold +10.0 ps after it; 30 nets of the scan enable tree over the slew limit (branch inputs up to 454.0 ps, ``SE`` pins up to 384.5 ps)
   * - eco_slew, func pass
     - not ended
     - the incremental route stopped again with DRT-1231 on ``u_ingest.stage2_entry[142]/SE`` after 20 minutes, and the fallback routed every net from its guides

Spare cells and scan enable
---------------------------

The place stage laid the 40 spare groups before global placement (720 cells, 111.4 um2 without the tie cells, 1.4% of the cell area) and built the scan enable tree after it. After the ECO stage the design held 54,513 cells at 53.7% utilization (7,967.3 um2 of cells), against 53,028 and 53.2% in the final layout of release 1.0.

The final layout, ``build/pbx/spare_cells.txt`` and ``check-chains`` on it do not exist yet for this build. ``make report-scan-enable`` was run on its ECO stage and on the release 1.0 layout with the shift constraints of this release, and ``doc/dft_controller_note.rst`` gives both. The release 1.0 net (17 levels, 200 buffers from ``repair_design``) reached its nearest ``SE`` pin 21.7 ps after the port at FF and would have missed hold by 21.1 ps. The planned tree reaches every ``SE`` pin between 231.0 ps (FF) and 649.8 ps (SS), with +194.1 ps of hold and +5,028.5 ps of setup slack, but its ``BUFx2_ASAP7_75t_R`` leaves give up to 381.5 ps of slew at an ``SE`` pin, which ``eco_last`` must repair.

Sign-off
--------

No ``signoff`` run of the routed layout of this build has ended. ``signoff run signoff/pbx.toml --early`` on its placed database passed ``lock``, ``placement``, ``exceptions``, ``constrained`` and ``sdc``.

Worst paths at the ECO stage
----------------------------

.. image:: release_1_1_eco.png

``make picture`` drew the routed ECO stage of this build (``eco.odb``, ``eco.spef``, SS): the 40 spare groups outlined in magenta, and the ten worst setup paths of func and capture in white and of shift in cyan, pin to pin. func and capture give the same ten paths, the bucket reads of ``g_bucket[2]`` into the sender's prefetch (``u_ring.u_sender.g_bucket[2].u_prefetch.keep_data[415]`` at -3.5 ps, then -2.6 and -1.9 ps), which run along the south edge of the bucket row. In shift the ten worst are the ``die_id`` bounds into the same registers (+13.1 to +19.0 ps). This is the layout before the slew ECO and ``eco_last``, not the final one.

Timing exceptions
-----------------

``signoff`` counts the endpoints that each exception covers in its timing audit of each mode (``timing/MODE/SS/audit.tsv``, the ``covers`` lines). ``scripts/exception_table.py`` reads those lines and takes each reason from the comment above the exception, or above the block that holds it, in ``constraints/pbx_common.sdc``. The table comes from ``signoff run signoff/pbx.toml --early`` on the placed database of this build (commit 2bd3080), which read 78,376 timed endpoints, 12 exceptions and 12,706 excepted endpoints. The crossing loop (lines 152 and 154) issues one bound and one hold exception for each ordered pair of clocks, so its rows repeat with the clocks that they join. On the release 1.0 build the same script gives 4,310, 4,310 and 4,080, the 12,700 of ``runs/signoff.csv``. Shift gains six counts: the two ``scan_en`` synchronizers under their own bound (line 162), and one more endpoint under both the bound and the hold exception of ``scan_clk`` into ``core_clk`` and into ``ring_clk``, which the timed ``scan_en`` reaches inside the controllers.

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

None has run on this build's routed layout. CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 12 of 12 on commit 2bd3080 in 19.4 minutes, with its flow through placement, ``check-placed``, ``signoff --early`` and the fault runs, among them the new ``check-chains`` fault (a spare flop stitched into a chain). Its ``check-placed`` passed in every mode with the 160 open spare flop outputs listed apart.

Not checked
-----------

The register files have a typical Liberty and an abstract only, so every path through them is an estimate. ``signoff``'s ``antenna`` check has nothing to judge, because the kit has no antenna rules. The spare cells are not exercised by any simulation, since their outputs are open. The timing models were compared with the flat timing at a load of 4 fF on each output only.
