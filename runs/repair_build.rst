Repair build
============

This build repairs three faults of release 1.1: entry flits lost after a ring reset, idle binner cycles behind a watermark in the merge, and crossing bounds longer than the launching clock's period. Each fault first got a test that fails on the release 1.1 sources (commit 9bae1ca) and passes on the repair (commit ecb2222). The repair changes RTL and constraints, so the layout was built anew from a clean checkout of ecb2222 on 8 threads.

Ring stop after a ring reset
----------------------------

Either reset resets both sides of every two-clock store, and the store's flush runs only after both resets have ended. The receiver treated a queue as stopped only from a CORE reset (``core_flush``), and the ring reset cleared that flag. R1 takes flits from the 3rd ``ring_clk`` edge after ``ring_rst_n`` rises, while the ingress queues are ready again from about the 12th. An entry flit for this die in between counted as an overflow: ``ring_error`` rose and stayed high, a watermark earned no credit, and a map configuration entry was never written.

The receiver now treats a queue as stopped from either reset until its store is ready (``store_flush``). Such an entry is dropped without ``ring_error`` and a dropped record or watermark returns its credit. The interface states when the ring stop takes entries again. Counted with every synchronizer resolving late, the flush reaches RUN at the 18th edge and the receiver's stop clears at the 19th, so the interface gives the 19th edge and the adapters send from it.

The ``ring_reset`` run gained a restart phase. Each trial holds ``ring_rst_n`` low for 10 ring cycles, sends a credit configuration at edge 3 and one entry flit from ``die_id + 1`` at edge k, a watermark or a map configuration entry, for every k from 1 to 21 at three ``core_clk`` phases:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - 9bae1ca
     - ``BENCH FAIL 137 errors``, for example ``ring_error set after a watermark captured at edge 3`` and ``1 credits back to die 2 for 2 watermarks, the first captured at edge 4 and discarded``, at every edge from 3 to 11
   * - ecb2222
     - pass; entries written from edge 13 (phases 0.1 and 0.45) and 14 (phase 0.8), ``ring_error`` low at every edge

Merge rate behind a watermark
-----------------------------

The pairwise compare used the entry behind an advancing head only when that entry was a record. A watermark there counted only after it had reached the head and been stored, one cycle later. Separately, a watermark behind a record that waited at the head moved into the head when the record left and held it for one cycle before the record behind it.

The compare now counts a watermark behind another source's advancing head as stored in the next cycle (``buffer_covers``). A watermark behind a record that waits at the head is taken from the prefetch into the stored watermark (``skip``), and the leaving record's tag no longer overwrites that later one (``mark_ahead``). The ``order`` run gained the two inputs of the rate rule as a phase of its own:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - 9bae1ca
     - ``2 idle core_clk cycles among the 10 records with bin_ready high: 1 before A 1 before B``, and ``1 before A 1 before C`` on the second input
   * - ecb2222
     - 10 records on 10 consecutive cycles, C in the cycle after A

A watermark that reaches a head in the same cycle as the record in front of it leaves still takes that head for one cycle, so a record behind such a watermark leaves one cycle late. Reading the merge source shows it; no run measures it. Taking the record behind the watermark in the same cycle would need a second compare per pair against the prefetch's next entry, on the merge's setup paths.

Crossing bounds
---------------

The crossing loop of the common constraints bounded every path into a synchronizer's first stage by the capturing period, capped at 1000 ps. The bucket write pointers and flush states and the ingress queue read pointers and flush states are launched on ``core_clk`` (888.888 ps) and got 1000 ps. A Gray pointer stays coherent only while its bits arrive within one launching period, and ``-ignore_clock_latency`` leaves out the launching tree's skew. Each crossing is now bounded to the launching period, at most one ring period, less the 80 ps skew target: 808.9 ps from ``core_clk``, 920 ps from ``ring_clk`` and ``scan_clk``.

The new own check ``check-crossing-bounds`` reads the bound that the timer applies to every crossing endpoint of the synthesized netlist in each mode:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Result
   * - 9bae1ca
     - ``FAIL``, 120 endpoints over the limit at 1000 ps: the 57 ``core_clk`` pointers into ``ring_clk`` stages and both grant stages in func and capture, and the grant stages in shift
   * - ecb2222
     - ``PASS``, 240 crossing endpoints, 0 over the limit, 0 without a bound

Flow
----

The build ran ``make gds`` on 8 threads in a clean checkout of ecb2222. Its stages up to ``eco_last`` read no file that later commits changed. The RTL adds four flops (``mark_ahead``), so the scan enable tree serves 10,283 ``SE`` pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, scan, place
     - 58, 17, 83, 258 s
     - 40 spare groups of 720 cells, a scan enable tree of 429 leaves, 27 branches and 5 trunks; 51.9% utilization placed
   * - cts (build, shift, func)
     - 31, 67, 70 s
     - CORE 44.7 ps and RING 62.2 ps of skew at the tree stage; 4,607 shift and 235 functional hold buffers; setup +10.7 / +35.2 ps
   * - grt (func, shift)
     - 393, 57 s
     - 291 slew buffers on 149 nets; setup +9.8 / +43.3 ps, hold +10.0 ps on the global routes; no overflow
   * - route
     - 2,955 s
     - 0 router violations; setup -17.2 / +14.4 ps (6 CORE endpoints in the merge compare and heads), hold +5.6 ps on ``route.spef``
   * - eco (shift, func)
     - 85, 2,729 s
     - 57 setup endpoints repaired by 12 cells resized, 11 of them to a faster flavour; setup +8.3 / +21.4 ps, hold +7.7 ps on ``eco.spef``
   * - eco_slew (split, shift, func)
     - 2,626, 97, 2,470 s
     - 4 clock leaves split, 16 macro clock buffers resized, 2 slew and 42 hold buffers, 595 nets routed again; one DRT-1231 stop in each of the split and func passes, whose continued routes ended with 86 and 25 violations; setup +8.3 / +24.8 ps, hold +10.0 ps
   * - eco_last
     - 2,730 s
     - one slew buffer, 2 cells to a faster flavour, every signal net routed from its guides with 0 violations; setup +9.1 / +19.2 ps, hold +8.4 ps on ``eco_last.spef``; 54% utilization
   * - eco_clock, edit pass (stopped)
     - about 1,200 s
     - no register file clock pin over 340 ps (0 of 42), so nothing to edit; its route stopped on DRT-1231 at ``u_ring.u_sender.g_bucket[1].u_prefetch.last_valid`` and was still iterating (95, then 57 violations) when the build was stopped

The worst route paths ran from the merge's registered tags (``buffer_tag``) and ``head_map`` through the new watermark compare into ``u_merge.u_compare.older`` and the prefetch heads. An ``INVx1`` drove 13.1 fF there with 203 ps of slew, and the ECO's resizing cleared them. The crossing bounds held with margin at every stage: the ``path_delay`` group read +44.8 to +53.2 ps.

The clock ECO had nothing to edit on this layout, and its route over the whole die stopped on a pin that no edit touched, as the slew ECO's routes did. Commit ce92c41 therefore takes ``eco_clock`` out of the build (``FINAL_FROM`` is ``eco_last``), and the checkout was brought to that commit before ``final`` ran. No stage up to ``eco_last`` reads a file that changed.

Sign-off
--------

``final`` and ``gds`` read ``eco_last`` in 6 minutes, and ``make views VIEWS_JOBS=6`` compared 30,534 figures at all 935 ports in 9 mode-corners in 3.4 minutes and passed, with a smallest margin of 0.001 ps. The abstract was unchanged and the 18 models were committed (26e0e7a). ``make signoff SIGNOFF_ARGS=--record VIEWS_JOBS=6`` in the same checkout, brought to that commit, found every stage up to date, wrote the views again and ran ``signoff``::

   PASS  slack        60 of 60 items passed, 144 s
   PASS  clocks       21 of 21 items passed, 667 s
   PASS  crossings    11 of 11 items passed, 77 s
   SIGNOFF PASS pbx: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Release 1.1 against the repair build, ``signoff`` and own checks
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Repair build
   * - Setup slack, worst mode and corner
     - +10.6 ps
     - +9.1 ps (func and capture at SS, ``u_merge.g_source[2].u_source.head_data[1]`` to ``u_merge.u_compare.older[5]``)
   * - Hold slack, worst mode and corner
     - +9.8 ps
     - +8.4 ps (FF, a sender prefetch register's scan input)
   * - CORE / RING insertion at SS (limit 350 ps)
     - 344.9 / 323.9 ps
     - 334.8 / 315.8 ps
   * - CORE / RING skew at SS (limit 80 ps)
     - 58.8 / 61.7 ps
     - 55.2 / 55.6 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 43.8 ps
     - 41.3 ps
   * - Port register skew, core / ring, SS
     - 35.1 / 36.6 ps
     - 12.8 / 16.5 ps
   * - Static IR drop at SS
     - 1.04%
     - 0.87% (VDD), 0.84% (VSS)
   * - Cell area
     - 8,014.5 um2
     - 7,953.3 um2
   * - Power at SS on the workload
     - 150.0 mW
     - 149.8 mW
   * - Timed and excepted endpoints
     - 78,376 and 12,706
     - 78,404 and 12,706
   * - Utilization, SLVT share
     - 53.9%, 1.4%
     - 53.6%, 1.5%
   * - Scan enable, latest ``SE`` arrival and worst slew at SS
     - 538.2 ps, 154.3 ps
     - 535.0 ps, 152.3 ps over 10,283 pins

The worst setup paths of func and capture all end in the merge (``repair_build.png``, drawn by ``make picture``): at the pairwise compare registers ``u_merge.u_compare.older`` (+9.1 to +17.7 ps), at ``u_merge.buffer_tag[22]`` and at two bucket write registers (``bucket_data``). In shift the ten worst are the ``die_id`` bounds into the sender's prefetch registers (+53.2 to +57.6 ps). The crossing bounds of 808.9 and 920 ps are met: the flow's ``path_delay`` group, which holds them with the asynchronous inputs' 888 ps bound, reads +53.2 ps at worst, on a ``die_id`` path.

``signoff run signoff/pbx.toml --release --out build/signoff/release`` on the same build, with ``signoff/pending`` empty, ended ``SIGNOFF PASS pbx: 30 passed`` in 835 s. CI (``.ci/run`` with an empty HOME in a clean clone of commit 542ba44) passed 13 of 13 in 17.9 minutes.

All 27 own checks and fault runs passed after the sign-off run (``own checks: 27 passed, 0 open, 0 failed``), among them ``check-crossing-bounds`` on the synthesized netlist and its fault, ``check-clock-tree`` (figures above), ``sim-scan`` (10,363 scan flops on 12 chains, the 80 spares off the chains) and ``sim-netlist-rates`` (1,000 per 1,000 cycles on all three links and a pass-through of 4 ring cycles on the final netlist). The sign-off run took 702 s and the whole ``make signoff`` 40.5 minutes on the built layout.

Not run on this build: ``make model`` (the Murphi models, which do not model the merge source's new watermark step), the clock slew at the register file clock pins, which ``signoff`` does not judge, and an exception table by ``scripts/exception_table.py``; ``signoff`` counted 12 exceptions over 12,706 endpoints, as on release 1.1.
