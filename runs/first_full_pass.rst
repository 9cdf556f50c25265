First full pass
===============

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 5808441 (flow and RTL), on 8 threads. The bench, its scan run and the documents were brought to commit 0bf4eea in that checkout while the layout was built. Those commits touch no input of the flow, so no stage was built again. It built the layout to GDS in 7,183 s, ran ``signoff run signoff/pbx.toml`` in 735 s and then the project's own checks. ``signoff`` judged every check in func, shift and capture at SS, TT and FF. The verdict is ``SIGNOFF FAIL``: 26 checks passed, ``ir`` and ``clocks`` failed, and six had nothing to judge. Every miss is listed in ``signoff/pending``.

.. image:: final.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, scan, place
     - 60, 9, 126, 281 s
     - 45,196 cells, core 203.04 x 125.28 um, 1,348 high and 10 low tie cells, placed WNS +8.4 / +61.1 ps
   * - cts (three sessions)
     - 178 s
     - setup +10.3 / +45.1 ps at SS, hold +10.0 ps at FF
   * - grt (two sessions)
     - 361 s
     - no overflow (27.8% of the resource, 642,803 um), shift hold repaired
   * - route
     - 2,762 s
     - 0 violations after four optimization passes (21,767 after the first). Extracted: core +8.1 ps, ring -3.2 ps, hold -0.2 ps
   * - eco (two sessions)
     - 79 + 2,260 s
     - 157 shift hold buffers, 22 hold buffers, 4 resized cells, every signal net routed again to 0 violations
   * - final, gds
     - 21, 19 s
     - the register files stay empty cells in the GDS

The flow's own reports on the final database, SS for setup and FF for hold, with the extracted wires::

   mode   group       setup_wns  hold_wns
   func   core_clk         10.8       8.1
   func   ring_clk         24.1       9.3
   shift  scan_clk       5359.4       8.1

signoff
-------

::

   PASS  lock, design, bench (17), coverage (4), mutants (2), gatesim (24), size, structure (7),
         equiv (6), rtl (6), crossings (9), placement, macros (11), grid, routing (5), power,
         drc (3), lvs (7), corners (14), parasitics, slack (54), electrical (19), sdc (31),
         constrained (26), exceptions, goals (4)
   FAIL  ir           drop/VDD: 8.429 % (at most 2), drop/VSS: 9.0943 % (at most 2)
   FAIL  clocks       slew/func/TT: 113.28 ps (at most 60), u_core_occ.quiet[1]$_SDFF_PP0_/CLK; 44 of 10384 pins over
                      port_skew/func/FF/core_clk: 0.044567 ns (at most 0.044444); 1 of 564 port registers over
   N/A   frozen, antenna, rebuilt, levels, faults, record (17 figures written to runs/signoff.csv)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +0.5 ps (func and capture at SS). Shift +41.0 ps
   * - Hold slack, worst
     - +8.1 ps (FF, every mode)
   * - Power at SS, workload
     - 186.2 mW, of which 155.2 mW in the register files and 12.4 mW in the clock
   * - Utilization, routed
     - 54.1% (cells, taps and macros over the core)
   * - Die
     - 207.36 x 129.60 um, 26,873.9 um2
   * - Placed cells, wire, vias
     - 54,985 cells, 542,717 um, 643,290 vias, 0 router violations

``runs/signoff.csv`` holds the 17 figures that this run recorded, and later runs are compared with it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-floorplan``, ``check-chains``
     - pass: 8 CORE chains of 885 to 886 flops and 4 RING chains of 812, every other flop listed (48 controller, 8 reset synchronizer)
   * - ``check-routed-layout``
     - pass: 54.1%, 1.600:1, no signal above M7 or on M1
   * - ``check-slvt``
     - pass: 1,768 of 54,985 cells, 3.2%
   * - ``check-power-sources``
     - pass: 315 feed points for each rail, all on M9 straps of their net
   * - ``check-clock-tree``
     - fail: CORE insertion 369.4 ps and skew 87.7 ps at SS, RING 310.1 ps and 62.0 ps
   * - ``occ``, ``occ-netlist``
     - pass, on the RTL and on the controllers cut from the final netlist
   * - ``sim-scan``
     - pass: each of the 12 chains as long as listed, 0 wrong bits of 600 to 674 compared per chain (187 s)
   * - ``sim-reset``
     - fail: prim_ready and credit bits unknown after reset (pending)
   * - the ``-fault`` targets
     - pass: each check failed on its deliberate fault (``check-floorplan-fault``, ``check-layout-faults``, ``occ-fault``, ``occ-netlist-fault``, ``sim-reset-fault``, ``sim-scan-fault``)

The runner ended with ``own checks: 10 passed, 0 open, 2 failed`` (``check-layout-all``, which held the clock tree check in that run, and ``sim-reset``). ``signoff/pending`` did not exist yet when it ran, so neither counted as open.

With ``signoff/pending`` in place, ``signoff run signoff/pbx.toml --only clocks,ir`` on the same build reads both checks as OPEN, so a whole run would end ``SIGNOFF OPEN``. The whole run was not repeated.

Not run in this pass: the Murphi models (``make model``, unchanged since the last record) and a second clean build with the changes that the misses call for.

What the misses call for
------------------------

- ``ir``: wider M8 and M9 straps. The drop is 15.1 mV on average on VDD and 19.1 mV on VSS, against 53.1 and 57.3 mV at the worst register file, and the register files carry 83% of the power, 124 mW of it from their Liberty on top of the 31.5 mW that the limits add.
- ``clocks`` slew and ``check-clock-tree``: a buffer next to each controller on its PLL input, which takes the wire from the port off the controller's own flops, and the register files' clock pins hung closer to the leaf level than one buffer behind the leaf's input.
- ``clocks`` port skew: 0.12 ps on one register, to be taken up with the tree changes above.

Development pass
----------------

The stages after the tree were first run on one build (commits b074ee1 to a73eeae, 8 threads), and ``signoff`` was run group by group on its stages with ``-D stage=route`` and on its final database. Each finding below changed the flow or the configuration before the clean build.

.. list-table::
   :header-rows: 1

   * - Finding (run)
     - Cause
     - Change
   * - Extracted setup -13.9 ps core and -24.2 ps ring at SS, hold -2.6 ps at FF, shift hold -3.7 ps (route reports and ``--only timing``, both alike)
     - Global routes read 24 to 52 ps better than the extracted wires on the sender's prefetch paths. grt repaired functional timing only.
     - grt repairs shift hold in a second session. The ECO repairs on the extracted wires: 178 shift hold buffers, 16 Vt swaps and one hold buffer, then +8.9 / +15.6 ps setup and +7.9 ps hold in the dev build.
   * - The ECO's incremental detailed route stopped with DRT-1231 on a scan pin next to a new hold buffer
     - Pin access of unchanged cells beside moved and added cells
     - The ECO keeps the guides and routes every signal net again (34 minutes, 0 violations).
   * - ``electrical``: 76 pins over their slew limit, the four controller set pins at 30.4 ns
     - One tie cell held all 1,344 register-file write-mask pins and the four set pins. Repair at global route passed about 70 pins that the extracted wires put 10 to 60 ps over 320 ps.
     - Placement gives each tied pin its own tie cell (1,348 high, 10 low). grt repairs with a 20% slew and capacitance margin, and the ECO runs ``repair_design``.
   * - ``structure``: 85 unread inputs. ``crossings``: every two-clock store, the trigger, both resets, the controllers' handshake and ``die_id`` unlisted
     - Reserved record bits, and crossings that the configuration did not name yet
     - ``[[allow]]`` for the reserved bits and ``[[crossing]]`` entries. Both checks then pass (7 of 7, 9 of 9).
   * - ``ir``: 12.5% on VDD and 13.9% on VSS with one feed point per bump
     - Point feeds, and 155 of the 186 mW in the register files
     - Feed points along the M9 strap under a 20 um pad of each bump, 21 per bump: 8.4% and 9.1%. Still over 2% (pending).
   * - ``gatesim``: every run failed from random and all-ones starts
     - The controllers pass no clock for about 11 PLL cycles after power-up, so the first reset acts later than the bench assumed.
     - The bench judges outputs once the power-up reset has acted (18 ring and 20 core edges into it). 23 of 24 runs then pass. The scan run on the final netlist expected functional shifting, which scan chains do not give.

A four-state reset simulation found the flush state registers of the two-clock stores without a reset value. Giving them a synchronous reset to STOP made the FIFO unit test fail ("read side cleared while a side was ready"), because a constant reset value lets the state jump by two bits across its synchronizer. The RTL was left as it was and the check stands as a listed miss.
