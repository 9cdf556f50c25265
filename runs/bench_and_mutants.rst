Bench and mutants
=================

The first run of the top-level bench on the integrated RTL failed 11 of its 12 runs. Two faults were reported: flits from die 1, 2 and 3 addressed to their own die, and ``bin_ready`` acting a cycle late.

::

   BENCH FAIL 207.150 ns workload: flit of kind 1 to die 1 from this die: ...0001fef200000015
   BENCH FAIL 2013.935 ns stall: bin_data carries tag feec that no owner expects here

A trace showed the sender's destination computed from ``die_id`` 0 while the port held 1. The bench assigned its outputs to the design inside static class methods, and Verilator did not re-evaluate the design's continuous assignments after such writes. The bench now copies every driven input to the design from module-level code every 10 ps. All 12 runs then passed, on the RTL and under ``signoff run --only lock,design,bench``:

::

   PASS  bench        17 of 17 items passed, 27 s
   figures: bench_prim_per_kcycle=1000 bench_bin_per_kcycle=1000 bench_ring_per_kcycle=1000 bench_pass_cycles=4

The first mutation run then caught 23 of 30 mutants over all modules, short of the 26 needed, with five survivors among the 20 control mutants. The survivors showed that the bench did not check the clock controllers' shift and capture clocking at the ports, nor random maps, reserved entries at a queue head or ``prim_ready`` through a ring reset. The bench gained those checks in its ``scan``, ``map`` and ``ring_reset`` runs, and the next run passed:

::

   PASS  bench        17 of 17 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 436 s

That run left four survivors. The next section gives the three that still survive, with the reasons found when each was traced to the ports.

Coverage and the protocol-model cases
-------------------------------------

The first coverage run over the twelve runs reached 99.21% of the RTL's lines (504 of 508) and 99.00% of its branches (199 of 201), above the 90% bar. It missed two points::

   rtl/pbx_async_fifo.sv:208     pbx_async_fifo      elsif  if (write_state_seen == STOP) begin
   rtl/pbx_credit_counter.sv:26  pbx_credit_counter  if     end else if (sum[7]) begin

No run returned more credits than a sender had spent, so the counter never reached the 127 at which the interface stops it. The ``stall`` run now stalls the receiver of the next die, returns a credit field of 127 to a counter that holds 64, offers 147 records for that die and checks that exactly 127 entry flits leave for it.

The FIFO arc cannot be reached from a reset, and it is excluded in ``signoff/pbx.toml``. Only a power-up state with the read side in CLEAR and the write side running takes the read side from CLEAR back to STOP. After a reset the write side leaves RELEASE only once it has seen the read side in RELEASE, so the read side never sees the write side stop while it clears. Simulation starts from zeros, and the scan chains that could load such a state do not exist in the RTL.

Two counterexamples of the protocol models (``doc/protocol_models.rst``, Findings, and the design review rows R7 and S1) became bench cases, and the credit limit became a third.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - Case
     - Run
     - Check
     - Measured
   * - CORE reset with the only new watermark of an idle die on the ring
     - ``markers``
     - The next die's watermark for the coming record is delivered, then sent again in the middle of a 24-cycle CORE reset and dropped. The die models refresh every 256 core cycles (228 ring cycles). The first local record after the reset must not leave before that die's refresh is sent, and must leave within 48 core cycles of it.
     - Accepted 47 core cycles after the dropped watermark, on ``bin_data`` 268 cycles after it, 12 cycles after the refresh
   * - Idle refresh with ``prim_ready`` low
     - ``refresh``
     - The link is held by the full bucket of one die whose receiver keeps its credits. The bench drops every flit for a second die from 200 to 330 core cycles after the last transfer, as that die's CORE reset would. The refresh with the last tag must reach the second die again within 288 core cycles of the dropped one while ``prim_ready`` stays low, and the block must drain once the credits come back.
     - Refresh dropped 272 cycles after the last transfer, sent again 256 cycles later, drained
   * - Credit counter stops at 127
     - ``stall``
     - Exactly 127 entry flits for 64 credits plus a field of 127
     - 127

Each new check fails on a deliberate fault in ``tests/cases``, a copy of one RTL module with one rule broken. ``tb/test_bench_faults.py`` builds the bench with the fault in place of the module, runs the one run, and passes only when that run ends in ``BENCH FAIL`` with the expected message. A missing tool, a failed build or a time-out fails the test. It takes about a minute::

   python3 -m pytest -p no:cacheprovider tb/test_bench_faults.py

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Failure printed
   * - ``pbx_credit_counter_wrap.sv``, the counter wraps past 127
     - ``stall``
     - ``63 entry flits to die 1 with its counter stopped at 127 and entries waiting``
   * - ``pbx_watermark_store_kept.sv``, stored watermarks survive a CORE reset
     - ``markers``
     - ``record 066a left before die 3 sent a watermark again``
   * - ``pbx_bucket_writer_ready_refresh.sv``, no refresh while a bucket lacks room
     - ``refresh``
     - ``die 3 got no refresh 00fa after its CORE reset, with prim_ready low``

The function checks ran with the commands below, each with its own ``--out`` folder::

   signoff run signoff/pbx.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/pbx.toml --only design,bench,goals

``make signoff-function`` now runs coverage as well, so CI holds both bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines covered
     - 99.21% (504 of 508)
     - 100% (506 of 506, one point excluded)
   * - Branches covered
     - 99.00% (199 of 201)
     - 100% (200 of 200)
   * - Mutants caught, all
     - 29 of 30, one proved equivalent
     - 29 of 30, one proved equivalent
   * - Mutants caught, control
     - 18 of 20
     - 18 of 20
   * - ``bench_prim_per_kcycle``, ``bench_bin_per_kcycle``, ``bench_ring_per_kcycle``
     - 1000, 1000, 1000
     - 1000, 1000, 1000
   * - ``bench_max_pass_cycles``
     - 4
     - 4
   * - Twelve runs one after another, same build
     - 5.2 s
     - 5.0 s (``signoff`` reports 2.2 s of simulation, and its bench check takes 24 s with the build)

The mutation draw is unchanged, so the new checks catch no further drawn mutant. The tile-bounds mutant of the first run (``pbx_tile_bounds.sv`` line 21, bit 2 of ``first`` inverted in ``first > 15``) is now proved equivalent by ``signoff`` and replaced, since ``first > 15`` depends only on bits 9 to 4.

Survivors
~~~~~~~~~

Three mutants survive. No input that the interface allows can kill any of them, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``pbx_merge_compare.sv`` line 34, ``a_minus_b[TOP-1:0] != '0`` stuck at 1 in ``earlier``, loopback head against queue 0 head
     - ``earlier`` then reads ``a_minus_b[15]`` alone, which differs from the design only for a difference of exactly 0x8000. The result is used only when both compared entries are records, so the mutant acts only on a loopback record and a queue 0 record whose tags are exactly 2^15 apart. Two live tags are always less than 2^15 apart (interface document, Tags), because otherwise neither is later and no order exists. Equal tags, named as the cause in the first run, give a difference of 0 and do not change ``earlier``.
   * - ``pbx_occ.sv`` line 90, ``!pll_enable`` stuck at 1 in the scan grant of the CORE controller
     - ``pll_enable`` is high together with ``shift_pll`` for one PLL cycle only, on a switch into shift from functional mode or from a running capture pulse pair, because ``pll_free`` drops with ``shift_pll``. The mutant raises the grant one PLL cycle early. The PLL gate takes ``pll_enable`` low at the same edge, and the grant still passes two ``scan_clk`` flops before the scan gate opens, so the pulses never overlap. The only change at the ports is that shift starts one ``scan_clk`` period earlier when a ``scan_clk`` rising edge falls in that PLL cycle. The interface fixes no latency from ``scan_en`` to the first shift pulse. The bench switches modes at a falling edge of ``scan_clk``, so the PLL cycle that the mutant gains ends before the next rising edge, and a sweep of the ``scan`` run over core periods of 0.880 to 0.910 ns gave identical port traces with and without the mutant. A PLL clock that stops just after the switch does tell them apart, since the mutant then passes ``scan_clk`` and the design passes nothing. The interface asks for ``scan_clk`` in shift, so a check there would fail the design, not the mutant (see the last section).
   * - ``pbx_receiver.sv`` line 192, reset value of ``pause`` 1 instead of 0
     - Equivalent. The same reset clears ``offer_valid``, so in every cycle in which the two ``pause`` values differ ``fill_valid`` is 0 in both, and at the next edge without reset the mutant counts down to 0. Formally, ``pause_mutant == pause || (pause_mutant == 1 && pause == 0 && !offer_valid)`` holds after every edge and implies equal ``fill_valid``. The bounded proof in ``signoff`` found no difference in 7 time frames and stopped at its frame limit. The first run's reason, a first credit fill moved by one cycle, does not occur.

Still missed
~~~~~~~~~~~~

- The latency from ``scan_en`` to the first shift pulse is not checked, and the bench enters shift at one phase of ``scan_clk`` only. The interface now gives the third or fourth ``scan_clk`` edge, which both the design and the scan grant mutant meet.
- The peer die's CORE reset in the ``refresh`` case is modelled by the bench, which drops that die's flits and returns their credits. No second block takes part.

The tag window edge, the PLL clock needed for a mode change and ``tb/test_bench_faults.py`` in ``make ci``, listed here before, are now covered (see the last section and the interface, Clocks and test modes).

Scan run on the netlist with chains
-----------------------------------

The ``scan`` run failed in ``gatesim`` on the routed netlist from every start, while it passed on the RTL and the synthesized netlist::

   BENCH FAIL 1530.319 ns scan: bin_data carries an entry of kind 2, tag d3e5
   BENCH FAIL 1535.202 ns scan: ring_out after scan_clk edge 7 of shift is 0200000000000000, expected e02c9820001c001d
   BENCH FAIL 1676.560 ns scan: ring_out after capture trigger 1 is ffffffffffffff77, expected 8630410e00140039 from the trigger before

The run expected flits to pass one ring stage per ``scan_clk`` edge, entries to leave on ``bin_data`` in shift and the first capture trigger to give the flit held before the shift. That holds only without chains. On the routed netlist, shift moves the chains, so every register holds scan data until the next reset, and the interface gives no functional behaviour in shift. In shift the run now checks only that the CORE outputs and ``ring_out`` move just after ``scan_clk`` rising edges and never at the PLL rate. In capture it checks that ``ring_out`` and the CORE outputs move at most twice per trigger and only in the 10 ns after it. It counts binner handshakes for its notes but judges no transfer, no flit and no ``bin_valid`` rule from the first shift edge until the closing reset. The stimulus and timing are unchanged, and the run then passed on both netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``gatesim`` items
     - 23 of 24, ``final/test=scan`` failed
     - 24 of 24
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all
     - 29 of 30, one proved equivalent
     - 28 of 30, one proved equivalent
   * - Mutants caught, control
     - 18 of 20
     - 15 of 20
   * - Bench figures
     - 1000, 1000, 1000, 4
     - 1000, 1000, 1000, 4

Four controller mutants that the old content checks caught now survive, because with the flit unjudged no port shows them. They are mutant 5 (``pbx_occ.sv`` line 62, ``scan_en_pll`` stuck at 0 in the ring controller, so the ring side never shifts), 99 and 100 (``pbx_occ.sv`` lines 75 and 69, the ring controller keeps pulsing between triggers) and 104 (``pbx_sync_bit.sv`` line 12, the ring controller's ``scan_en`` synchronizer stuck at 1, so capture passes ``scan_clk``). The run no longer checks that ``scan_clk`` reaches the flops in shift, that a capture trigger gives any pulse at all, or that exactly two pulses reach the ring stages when ``ring_in_flit`` holds steady between triggers. Extra pulses could still be seen by changing ``ring_in_flit`` after the 10 ns window, where a correct controller passes no clock and no output may move. The control draw is one mutant above its 70% bar.

Shift and capture clocking without content checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``scan`` run now checks that each controller passes a clock when it should and none when it should not, still without judging what the outputs carry. Three checks were added:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Shift clocking
     - Over the 11 judged ``scan_clk`` edges of the first shift, ``ring_out`` and the CORE outputs must each move at least 4 times. Without chains the flits and binner entries move, with chains the scan data does.
   * - No clock after the pulse pair
     - ``ring_in_flit`` is changed at the end of each trigger's 10 ns window. A later pulse moves ``ring_out`` before the next trigger, which is an error. The CORE inputs are left as they were.
   * - Pulses in capture
     - ``ring_out`` must move for every trigger from the second on, because each trigger loads a new flit and brings the one loaded before it to the output.

The counts seen in shift were:

.. list-table::
   :header-rows: 1

   * - Model
     - ``ring_out`` moves
     - CORE output moves
   * - RTL
     - 9
     - 11
   * - Synthesized netlist
     - 9
     - 11
   * - Routed netlist with chains
     - 11
     - 11

``tb/test_bench_faults.py`` runs ``scan`` on three faulty controllers in ``tests/cases`` (no shift, a pulse count that wraps in capture, no capture pulses) and passes only when the matching check fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``gatesim`` items
     - 24 of 24
     - 24 of 24
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all
     - 28 of 30, one proved equivalent
     - 29 of 30, one proved equivalent
   * - Mutants caught, control
     - 15 of 20
     - 18 of 20
   * - Bench figures
     - 1000, 1000, 1000, 4
     - 1000, 1000, 1000, 4

Mutants 5, 99, 100 and 104 are now caught by ``scan``. Mutant 104 does not pass ``scan_clk`` in capture, as first thought, but no clock at all, because the pins close the scan gate directly and the stuck synchronizer keeps the PLL gate shut. The check for pulses in capture catches it. The survivors are the three given under Survivors above.

The checks count moves only, so a controller that passes one pulse per trigger instead of two, or that loses the first trigger, is not seen. The CORE outputs are not required to move in capture, because a trigger need not bring a binner transfer.

Capture content, a stopped CORE clock, the tag window and the resets
--------------------------------------------------------------------

Capture content
~~~~~~~~~~~~~~~

A controller that gives one PLL pulse per trigger (``tests/cases/pbx_occ_one_pulse.sv``) was not caught on the netlist with chains. Shift leaves different scan data in R1 and R2, so a single pulse still moves ``ring_out`` once per trigger, and the CORE outputs need not move in capture at all. On the RTL the old run failed that controller only by chance, because its shift held one flit long enough to leave the same value in R1, R2 and R3::

   BENCH FAIL 1717.510 ns scan: ring_out did not move for capture trigger 2

The ``scan`` run now enters capture from functional mode before the first shift. Every register then holds a known state, on the RTL and on a netlist with chains alike. 60 loopback records wait behind a stalled binner, and a pass-through flit whose credit and hungry fields belong to other dies is held on ``ring_in_flit``, so that no stage may change it. With ``bin_ready`` high from the first of four triggers, each trigger must take exactly two records off the binner link, which ``bin_data`` shows by carrying the record two places further on. ``ring_out`` must carry the flit held for the trigger before, because two pulses move a flit from R1 through R2 to R3 and one pulse leaves it in R2. The capture after the shift judges ``ring_out`` the same way from its second trigger on, since R1 and R2 take the held flit whatever scan data they held. The CORE outputs after a shift are still judged by their moves only.

Unloading the chains after capture was considered and not used. The chain order comes from placement (``build/pbx/scan_chains.txt``), which a bench written from the interface does not have, and one unload of the longest chain (886 flops at 10 ns) adds about 9 us to the run, or about 25 s to each gatesim run at the netlist's 350 ns per second.

::

   BENCH FAIL 1561.088 ns scan: capture trigger 1 took 1 records off the binner link, two core_clk pulses take 2
   BENCH FAIL 1556.534 ns scan: ring_out after capture trigger 2 is e02c982000160cdd, two ring_clk pulses give the flit of the trigger before, 45232b1d0014ccfa

A stopped CORE clock
~~~~~~~~~~~~~~~~~~~~

The scan grant mutant of the CORE controller (``pbx_occ.sv`` line 90, ``!pll_enable`` stuck at 1) raises the grant at the PLL edge that closes the PLL gate instead of one edge later. The ``scan`` run now enters shift from functional mode with ``core_clk`` stopped low three edges after the mode pins change, ``bin_ready`` high and records waiting. The CORE outputs (``bin_data``, ``bin_valid``, ``prim_ready`` and ``scan_core_out``) must not move for the next 8 ``scan_clk`` periods, and once ``core_clk`` runs again they must move in at least 4 of the next 10. The design's outputs stayed still and then moved in 8 of 10 periods. With the mutant they moved in 6 of the 8 periods.

The three-edge bound is the bench's reading of the specification. The mode pins pass a two-flop synchronizer, and the break-before-make handover needs one edge to close the PLL gate and a later one to grant ``scan_clk``, so no correct controller is in shift after three edges. The interface states that a controller whose PLL clock stops outside shift passes no ``scan_clk``, but it gives no minimum number of edges for the change.

The tag wrap and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The random streams start 200 to 299 tags before 0000, so every run crosses the wrap, but no run held records of all four sources across it at once or live tags at the limit of the window. The ``order`` run has two directed phases:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Phase
     - Stimulus and check
   * - Wrap
     - 16 records from fff8 to 0007, from the four sources in turn, queue behind a stalled binner until all have arrived. Once released, all 16 must leave in draw order, and none may leave while ``bin_ready`` is low.
   * - Window
     - A ring reset first makes the stored watermarks of the three remote sources invalid, so that no stale watermark lies outside the window. Die 3 ahead sends a record, the local link covers the next 32767 tags with markers, and die 1 ahead sends a record 32767 tags later, while die 2 ahead holds back its first watermark. Neither record may leave before that watermark. Once it is released, the older record must leave first.

Two tags exactly 2^15 apart have no order under the interface's rule, so 32767 is the widest legal distance. A compare that reverses the order at 32767 (``tests/cases/pbx_merge_compare_window.sv``) fails the window phase::

   BENCH FAIL 5896.148 ns order: records 0ae9 and 8ae8, 32767 tags apart, left out of draw order

The wrap phase relies on the scoreboard's draw-order check, which the window fault shows failing.

Resets
~~~~~~

The requirements ask for each reset alone, in mid-traffic, and with an access in the first cycle after it ends. The runs that cover each are listed below. Two checks were added.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Reset
     - Alone
     - In mid-traffic
     - First cycle after the release
   * - ``core_rst_n``
     - ``refresh``, with the links idle and no marker for 400 cycles after it, and ``overflow``
     - ``core_reset`` (five, at five phases of ``core_clk``) and ``credit_hungry``, with the queues full
     - The post-reset marker is offered from the first ``core_clk`` edge after the release and taken at the edge at which ``prim_ready`` rises. New: one reset in ``core_reset`` keeps ``bin_ready`` high from the reset on.
   * - ``ring_rst_n``
     - ``stall``, ``overflow`` and ``order``, once the links are quiet
     - ``ring_reset`` (seven, three of them with the binner stalled)
     - The waiting record or marker is taken when ``prim_ready`` rises. New: every pass-through flit launched in the 8 ``ring_clk`` cycles after any ring reset is judged, and one reset in ``ring_reset`` puts a pass-through flit in every slot from the release on.

Before, the slots of those 8 cycles were not judged. Now each flit must either pass unchanged or leave as an idle flit, and none may be dropped once an earlier one has passed. In the slot-filled reset the first flit kept was launched 2 ``ring_clk`` cycles after the release, and in the other ring resets 2 to 8 cycles after it. A west stage that drops the flit of the second cycle after the release (``tests/cases/pbx_ring_stage_r1_late_drop.sv``) fails::

   BENCH FAIL 748.150 ns ring_reset: pass-through flit launched 3 ring_clk cycles after the ring reset dropped after an earlier one passed

The two-clock stores' reset change (bb16a08) was run through the bench as soon as it landed. Its first run failed ``map``, with a record missing at two remote dies. The same failure appears on the RTL before the change when the run is started as die 0 or 2 (``+die=0``), so it came from the bench. The die models put rewrites of the current map into their queues, and those generated while a new map was being written still carried the old owners and set part of the map back. The bench now mixes no map entries in while it writes a map. All 12 runs then passed as each of the four dies, on the RTL before and after the change.

Faults and figures
~~~~~~~~~~~~~~~~~~

``tb/test_bench_faults.py`` runs four new faults, and all 10 fail as they must (about 3 minutes):

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Failure printed
   * - ``pbx_occ_one_pulse.sv``, one PLL pulse per trigger
     - ``scan``
     - ``took 1 records off the binner link``
   * - ``pbx_occ_early_grant.sv``, the scan grant does not wait for the PLL gate
     - ``scan``
     - ``with core_clk stopped three edges into shift``
   * - ``pbx_merge_compare_window.sv``, tags 32767 apart compared the wrong way round
     - ``order``
     - ``32767 tags apart, left out of draw order``
   * - ``pbx_ring_stage_r1_late_drop.sv``, a flit dropped two cycles after a ring reset
     - ``ring_reset``
     - ``dropped after an earlier one passed``

``credit_hungry`` now prints ``FIGURE pass_cycles`` too, so ``bench_max_pass_cycles`` covers the run with the ring full of pass-through flits. The bench was run with::

   signoff run signoff/pbx.toml --only bench,mutants

on the RTL at bb16a08 (after the store reset change), and once more on the RTL before it (6fd9fcf) to compare with the earlier draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, RTL 6fd9fcf
     - After, RTL bb16a08
   * - ``bench`` items
     - 17 of 17
     - 17 of 17, 20 s
     - 17 of 17, 28 s
   * - Mutants caught, all
     - 29 of 30, one proved equivalent
     - 28 of 30, one proved equivalent
     - 27 of 30, one proved equivalent
   * - Mutants caught, control
     - 18 of 20
     - 19 of 20
     - 18 of 20
   * - Mutants run time
     - 436 s
     - 276 s
     - 306 s
   * - Bench figures
     - 1000, 1000, 1000, 4
     - 1000, 1000, 1000, 4
     - 1000, 1000, 1000, 4
   * - Twelve runs one after another, RTL
     - 5.0 s
     - 3.3 s
     - 4.4 s

The scan grant mutant of the CORE controller (number 102 in the draw at bb16a08, 103 before it) is now caught by ``scan``. On the earlier draw, mutant 7 (``pbx_sender.sv`` line 103) was counted as caught by ``map``, and it now survives. Its failure came from the bench's map rewrites described under Resets: the mutant moved the timing so that a stale rewrite landed, and the run failed with records missing at the remote dies, as the old bench does on the unmodified design as die 0 or 2. With the rewrites held back it passes, so the earlier catch was not a real one, and the earlier figure of 29 of 30 was one too high. The store reset change moved the draw, and two of its new mutants survive along with three of the earlier ones:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it yet
   * - 0, ``pbx_merge_compare.sv`` line 34
     - As under Survivors above: it acts only on tags exactly 2^15 apart, which is not legal.
   * - 7, ``pbx_sender.sv`` line 103, bit 1 of ``record_servable`` stuck at 0 in ``eligible``
     - With a record servable only in bucket 1, a watermark at the head of another bucket may take the slot before it has waited 64 cycles. The bench checks the content and order of every watermark but not the interface's rule that a watermark yields the slot to a servable record. A check needs the moment at which a record reaches a bucket head with a credit, which the bench can bound only loosely across the store's synchronizers.
   * - 29, ``pbx_async_fifo.sv`` line 219, ``read_reset_history[3]`` stuck at 1 in queue 2
     - It shortens the store's own hold of a reset pulse shorter than 8 cycles. The interface requires every reset to last 8 cycles of both clocks, so no legal reset is short enough to show it.
   * - 108, ``pbx_receiver.sv`` line 192, reset value of ``pause``
     - Equivalent, as under Survivors above.
   * - 109, ``pbx_prefetch.sv`` line 55, reset value of ``head_valid`` 1 in merge source 1
     - Not yet traced. The bench sees no difference at the ports in any run.

The 12 runs were repeated on the final netlist of the first full pass with the build command that ``signoff``'s gatesim left beside its log, each from three random starts and from all ones. All 48 passed (7 to 28 s each), so the capture content checks, the stopped ``core_clk`` and the judged slots after a ring reset hold with chains. That netlist predates bb16a08, and ``signoff``'s own gatesim has not run on the new bench.

Still missed after this change:

- A one-pulse CORE controller is caught only in the capture from functional mode. After a shift the CORE registers hold scan data, and no CORE output content is judged in capture.
- The three-edge bound for a mode change is not in the interface. A controller that met the interface with a longer or shorter synchronizer would need a different bound.
- A lost first trigger, noted as unseen in the section before, is now caught by the binner check of that trigger, since no record leaves. ``ring_out`` alone could not show it, because the first trigger brings the held flit either way.

Ring restart and merge rate
---------------------------

The RTL of ecb2222 changes the receiver and the merge, and the bench gained a restart phase in ``ring_reset`` and a rate phase in ``order`` (commit 5dee701, both described in ``runs/repair_build.rst``). ``signoff run signoff/pbx.toml --only lock,design,bench,coverage,mutants`` on commit 8655941, in CI, passed: lines and branches 100% (520 and 203 points), 27 of 30 mutants caught over all modules (one more proved equivalent) and 20 of 20 control mutants. The three survivors are mutants 0, 7 and 29 of the table above, for the reasons given there. The control draw no longer holds mutants 108 and 109, and the new lines of the receiver (``store_flush``) and the merge (``skip``, ``mark_ahead``, ``buffer_watermark``) gave no survivor in this draw. Control mutant 91, the reset of ``store_flush`` stuck at 0, is caught by ``core_reset``.

The RTL of a32c878 changes the merge source and the prefetch buffer, and the bench gained the ``merge_pair`` and ``merge_fold`` phases in ``order`` (``runs/merge_fold_build.rst``). ``signoff run signoff/pbx.toml --only lock,design,bench,coverage,mutants`` on commit 4617f3b caught 26 of 30 mutants over all modules and 20 of 20 control mutants. The new survivor was bit 7 of queue 0's fold tag stuck at 0 in the stored watermark's write, and ``merge_fold`` was written for it. On commit 22589ea the same run caught 27 of 30 (one more proved equivalent) and 20 of 20, with lines at 548 of 550 and branches at 217 of 218. The three survivors are mutants 0, 8 and 29 of this draw: 0 and 29 as in the table above, and 8 is mutant 7 of the table above (``pbx_sender.sv``, now line 105, after the prefetch's new pop count port). The two lines that the bench does not reach are the tag merge of a watermark that moves up to the head with a second watermark behind it (``pbx_merge_source.sv`` lines 142 and 143). The merge unit test reaches it (52 times in two seeds, counted with a print added to a copy of the RTL).
