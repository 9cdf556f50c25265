Layout checks
=============

The architecture leaves the scan chain domains, utilization, insertion delay and skew, and the SLVT share to the project's own scripts, and the ir check of ``signoff`` needs the power feed points of the bump plan. Five short scripts in ``scripts/`` cover these, each with a make target. The targets read the final database by default (``ODB``, ``DEF`` and ``CHAINS``, with ``build/pbx/final.*`` and ``build/pbx/scan_chains.txt``), and you can point them at any stage. The clock tree reports and the logs of the fault targets go to ``CHECKS_DIR`` (``build/checks``). Run ``check-layout-all`` with ``make -k`` to see every check when one of them fails.

.. code-block:: sh

   make check-layout-all      # the five checks on build/pbx/final.*
   make check-layout-faults   # each check on its deliberate fault, passes only if every check fails
   make power-sources         # writes signoff/pbx.power.toml from the DEF
   make check-chains DEF=build/pbx/cts.def   # one check on another stage

A check that cannot run fails: a missing file, a line of the DEF or the chain list that the reader does not know, a master in no LEF, a report without its header or a row, or an OpenROAD error all end with a non-zero exit.

Results
-------

The checks were written against the clock tree database of the flow at ``GROWTH_PCT`` 17 (``build/pbx/cts.odb`` and ``cts.def``) and then run on the detailed route of the same run (``route.odb``, ``route.def`` and the extracted ``route.spef``), before the routed ECO. Both use the ``scan_chains.txt`` of that run. The final database did not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 24 10

   * - Check
     - Limit
     - cts
     - route
     - Run time
   * - ``check-chains``
     - every scan flop on one chain of its domain, lengths within 1 in a domain
     - pass, 10,332 flops, 885 to 886 (CORE) and 812 (RING)
     - pass, the same
     - 3 s
   * - ``check-clock-tree``
     - insertion 350 ps, skew 80 ps
     - fail, CORE 351.1 / 73.0 ps, RING 306.0 / 54.3 ps (estimated)
     - fail, CORE 348.3 / 82.9 ps, RING 303.8 / 60.4 ps (SPEF)
     - 80 s
   * - ``check-routed-layout``
     - utilization 46 to 56% (target 54%), outline 1.6:1 within 1%, signal wires on M2 to M7
     - fail (no wires), 53.6%, 207.36 x 129.60 um (1.600:1)
     - pass, 53.7%, 1.600:1, wires on M2 to M7, none on M1
     - 7 s
   * - ``check-slvt``
     - 25% of the standard cells
     - pass, 1,594 of 52,834 (3.0%)
     - pass, 1,728 of 53,262 (3.2%)
     - 3 s
   * - ``check-power-sources``
     - every feed point on an M9 strap of its net, file as generated
     - pass, 15 points per rail, at most 9.28 um from their bumps
     - pass, the same
     - 3 s

The run times are those on the routed database. The clock tree check reads the 100 MB SPEF twice, once per mode, and peaks at 1.3 GB.

Func and capture give the same clock figures, since both run the PLL clocks through the same gates. On the placement estimate the CORE tree misses its insertion budget by 1.1 ps. With the extracted wires it meets it by 1.7 ps but misses the skew budget by 2.9 ps:

::

   clock      sinks macros port_to_gate  occ_out  earliest    latest      mean    skew  flop_skew macro_min macro_max
   core_clk    7112     24        48.8     89.9     265.4     348.3     288.7    82.9       74.4       9.3      59.7
   ring_clk    3270     18        60.0    105.7     243.4     303.8     264.9    60.4       50.1      10.9      39.1

The earliest CORE sink is a flop of the ingest (``u_ingest.stage2_entry[14]``) and the latest is a macro read clock (``g_queue[2].u_queue.g_queue_store.u_store.g_slice[0].u_macro/rclk``). Over the CORE flops alone the spread is 74.4 ps. Every macro clock pin arrives after the mean of its tree's flops, by 9.3 to 59.7 ps on CORE and 10.9 to 39.1 ps on RING, because each hangs behind its own buffer off the input of a leaf buffer. The architecture asks the opposite, a macro clock pin that leads its registers by at most 15 ps, so the clock tree stage should take the macro pins from earlier on the tree. The controllers take 89.9 and 105.7 ps at their outputs against the 90 ps of pin and controller budget, and the RING clock alone needs 60.0 ps from its pin to the clock gate, against 30 ps.

Scan chains
-----------

``scripts/check_scan_chains.py`` reads the DEF and the chain list. A flop's domain is found as ``clock_root_of`` in ``flow/common.tcl`` finds it: the driver of its ``CLK`` net is followed back through buffers to ``u_core_occ.u_clock_or.u_cell`` or ``u_ring_occ.u_clock_or.u_cell``. Pin directions come from the LEF. The check fails on:

- a count of chains other than ``CORE_CHAINS`` (8) and ``RING_CHAINS`` (4),
- a scan flop (``SDFH*``) on no chain or on two, or a listed name that is no scan flop,
- a flop on a chain of the other domain, or clocked by neither controller,
- a chain whose first ``SI`` is not fed from ``scan_<domain>_in[i]``, whose next ``SI`` is not fed from the previous flop's ``QN``, whose last ``QN`` does not reach ``scan_<domain>_out[i]``, or a flop whose ``SE`` is not on ``scan_en`` (buffers that hold repair puts on these nets are followed),
- a chain that ends on a synchronizer's first stage (``*first_stage*``),
- chains of one domain whose lengths differ by more than one flop, which is what the scan stage's equal strips give,
- a sequential cell off the chains (``DFF*``, ``ICG*`` and latches) outside the reset synchronizers (``u_reset``) and the clock controllers (``u_core_occ``, ``u_ring_occ``).

The check lists every cell off the chains with its reason. On both databases these are 48 controller cells (40 flops, 4 asynchronous-reset flops and the 4 clock gates) and the 8 reset synchronizer flops. The longest chain (``core1``, 886 flops) sets the shift length. The RING chains hold 812 flops, because each domain is cut separately.

The fault case ``tests/cases/chains_mixed_domain.def`` with ``chains_mixed_domain.txt`` stitches a RING flop into the CORE chain. The check reports ``FAIL  every flop on a chain of its clock's domain (1 off)``, and ``make check-chains-fault`` passes only on that line.

Clock trees
-----------

``scripts/measure_clock_tree.tcl`` reads the database in one mode at SS with propagated clocks, and ``scripts/check_clock_tree.py`` holds its reports for func and capture to the budgets. The sinks are every flop clock pin and every macro ``wclk`` and ``rclk`` below a controller, found through buffers as above. The controllers' own flops sit ahead of the gates and are not sinks. A sink that sees another clock than its tree's, or no arrival at all, stops the measurement.

Insertion delay is the latest arrival at a sink, counted from the clock port, so the port buffer and the controller are included. Skew is the latest less the earliest arrival over all sinks of a tree. The report also gives the spread over the flops alone (``flop_skew``) and the earliest and latest macro clock pin less the mean flop arrival (``macro_min``, ``macro_max``), which are printed but not judged. Both use the late arrival, which carries the 5% derate of the constraints. The budgets are those of the architecture (sections on clocks and budgets): 350 ps of insertion, split 30 ps pin to controller, 60 ps through it and 260 ps of tree, and 80 ps of skew over every sink of each fast tree, the 42 macro clock pins included. The implementation requirements (section 5) state the same 350 and 80 ps with the controller included. The check also fails when the reports hold other than 42 macro clock pins.

Parasitics come from ``SPEF`` when you give one (``make check-clock-tree SPEF=build/pbx/final.spef``). Without it they are estimated from the placement, because a routed database holds no global routes for ``estimate_parasitics -global_routing``, and the report's header line says which was used.

The fault case ``tests/cases/clock_tree_late_sink.txt`` is a func report with one CORE sink 93 ps behind the earliest and 369.3 ps from the port. The check reports ``FAIL  func core_clk``.

Utilization, outline and layers
-------------------------------

``scripts/check_routed_layout.py`` takes the core as the bounding box of the rows and the areas from the LEF sizes. Utilization follows the specification's floorplan section: standard cells and macros over the core, with the taps counted as standard cells and the fill and decap cells (LEF class ``CORE SPACER``) left out. The target is 54% on the routed design. Neither the specification nor the architecture gives a band around it, so the check uses the flow's ``UTIL_BAND`` (46 to 56%).

The outline must be 1.6:1, long east to west, within 1%. The floorplan rounds the width to 2.16 um and the height to a row, which moves the ratio by less than 0.2%, so a 1% tolerance still finds any outline that was not sized for 1.6:1.

The layer rule is read from ``routing.top_layer`` in ``signoff/pbx.limits.toml`` (M7). The check sums the routed length of every regular net, clock nets included, by layer. It fails on any wire, patch or signal pin above M7 and on any wire of non-zero length on M1. Patches on M1 are the router's pin access shapes and are counted but allowed. A DEF without routed wires fails, so a placed DEF cannot pass by having no wires.

The fault case ``tests/cases/layout_wire_on_m8.def`` is a small routed block, 51.9% full and 1.6:1, with one net that climbs to M8 and one that runs on M1. The check reports both, and ``make check-routed-layout-fault`` needs both lines.

SLVT share
----------

``scripts/check_slvt_share.py`` counts the standard cells by the flavour in their name (``_SL``, ``_L``, ``_R``). Macros, taps and fill and decap cells are left out, and tie cells are counted. The limit is ``SLVT_SHARE_MAX`` (25%), from the specification's budgets, by count of cells as stated there. The area share is printed too (282.4 of 7,980.4 um2 on the routed DEF). A cell of no known flavour stops the check.

The fault case ``tests/cases/slvt_heavy.def`` holds two SLVT buffers among four logic cells, beside a tap, SLVT fill and decap and a macro that must not be counted. The check reports ``FAIL  SLVT 2 of 4 standard cells, 50.0%``.

Power feed points
-----------------

The architecture's floorplan section places each rail's bumps on a 40 um square pitch, with VDD and VSS offset by 20 um in x and in y, and takes the feed points as pad-sized shapes on the M9 straps under the bumps. ``scripts/power_sources.py`` reads the die and the M9 straps of each net from the DEF, centres the two bump grids on the die (VDD 10 um south-west of the centre, VSS 10 um north-east), keeps the bumps that fall on the die, and feeds each bump at the nearest point of the nearest M9 strap of its own net. The result goes to ``signoff/pbx.power.toml`` as ``power.sources``. The file says in its first lines that it is generated, and ``make power-sources`` writes it again.

One point per bump was chosen over all strap points under a pad. The architecture gives no pad size. On the current grid every bump has a strap of its net within 9.28 um, and the next one is 21.6 um away, so a pad of half the bump pitch covers exactly one strap of its net. One point per bump also keeps the count that the design review's IR estimate assumed (one bump per rail for every 1,600 um2). A point feed draws the bump's current through a single node, so the drop near the feed is larger than under a pad-sized shape, and the ir check errs on the safe side.

On the current die the generator places 15 bumps per rail. Half of each net's ten M9 straps carry a feed point, and the M8 straps every 16.2 um spread the current to the others.

``make check-power-sources`` fails when a point of the committed file lies off every M9 strap of its net, or when the file differs from what the generator gives for the DEF, for example after the outline or the grid moved. The fault case ``tests/cases/power_sources_off_strap.toml`` puts a VDD point between the straps of ``tests/cases/power_grid_straps.def``, and the check reports ``FAIL  VDD: 2 feed points, 1 off every M9 strap of the net``.

Commands
--------

These are the command lines that the targets run, with the flow's settings filled in and ``LEFS`` standing for the tech, cell and macro LEFs:

::

   python3 scripts/check_scan_chains.py --def build/pbx/final.def --chains build/pbx/scan_chains.txt $LEFS \
     --core-chains 8 --ring-chains 4
   ODB=build/pbx/final.odb SPEF=build/pbx/final.spef MODE=func THREADS=2 REPORT=build/checks/clock_tree_func.txt \
     openroad -exit -no_init scripts/measure_clock_tree.tcl
   python3 scripts/check_clock_tree.py build/checks/clock_tree_func.txt build/checks/clock_tree_capture.txt \
     --insertion-max 350 --skew-max 80 --macro-pins 42
   python3 scripts/check_routed_layout.py --def build/pbx/final.def $LEFS --util-target 54 --util-band 46 56 \
     --aspect-ratio 1.6 --aspect-tolerance 1 --limits signoff/pbx.limits.toml
   python3 scripts/check_slvt_share.py --def build/pbx/final.def $LEFS --max 25
   python3 scripts/power_sources.py --def build/pbx/final.def --layer M9 --pitch 40 --offset 20 \
     --check signoff/pbx.power.toml

Open points
-----------

- The CORE tree misses its 80 ps skew budget by 2.9 ps on the detailed route with extracted parasitics, and the macro clock pins of both trees lag the flops instead of leading them. The cause lies in the clock tree stage.
- The checks have not been run on ``final.odb`` and ``final.def``, which the routed ECO was still building. The figures above are from the detailed route before the ECO.
- The macro clock pins are compared with the mean of all flops of their tree, not with the registers that they exchange data with, and the 15 ps lead allowed by the architecture is not judged.
- ``check-power-sources`` compares the file with the DEF only. Whether the static drop stays within 2% with these points is for the ir check of ``signoff``, which has not been run.
- The utilization band of 46 to 56% is the flow's, since the documents give 54% without one. A routed design at 47% would pass.
- The layer rule reads the DEF's regular wiring. Vias are counted but not checked by layer, so a via to M8 without an M8 wire or patch would not be seen.

Final database
--------------

``make signoff`` ran these checks on the final database of the clean build (``first_full_pass.rst``). Chains, utilization (54.1%), outline, layers, SLVT share (3.2%) and the feed points passed. The clock tree check failed on the CORE tree: 369.4 ps insertion and 87.7 ps skew at SS on the extracted wires, with RING at 310.1 ps and 62.0 ps. The miss is listed in ``signoff/pending``.
