Ponza-PBX clock controllers and scan
====================================

Each fast clock of ``pbx`` reaches its tree through an on-chip clock controller, ``pbx_occ`` in ``rtl/pbx_occ.sv``. ``u_core_occ`` takes ``core_clk`` and drives the CORE tree, ``u_ring_occ`` takes ``ring_clk`` and drives the RING tree, and both take ``scan_clk``, ``test_mode``, ``scan_en`` and ``scan_trigger`` straight from the pins. Their clock gates and OR gates are fixed 4.32 um west and east of the die centre, in the ring band, at the roots of the two trees. The block has full scan with 12 chains, eight in the CORE domain and four in the RING domain, and each chain is shifted by ``scan_clk`` through the controller of its own domain.

Every table of figures names its run in its title. The figures come from the release 1.1 build, the clean sign-off build by ``make signoff SIGNOFF_ARGS=--record`` whose layout equals that of a clean checkout of commit c2a60c8 (Release 1.1 build, ``runs/release_1_1.rst``). A figure that depends on the register files' abstract or on their typical-only Liberty is marked as an estimate.

Controller
----------

.. list-table::
   :header-rows: 1
   :widths: 16 8 16 16 44

   * - Port
     - Dir
     - ``u_core_occ``
     - ``u_ring_occ``
     - Function
   * - ``pll_clk``
     - in
     - ``core_clk``
     - ``ring_clk``
     - PLL clock, passed in func and gated to pulse pairs in capture
   * - ``scan_clk``
     - in
     - ``scan_clk``
     - ``scan_clk``
     - Tester clock, passed in shift
   * - ``test_mode``
     - in
     - ``test_mode``
     - ``test_mode``
     - 0 in func, 1 in shift and capture
   * - ``scan_en``
     - in
     - ``scan_en``
     - ``scan_en``
     - 1 in shift, 0 in capture
   * - ``scan_trigger``
     - in
     - ``scan_trigger``
     - ``scan_trigger``
     - A rising edge starts one pulse pair in capture
   * - ``clock_out``
     - out
     - CORE tree
     - RING tree
     - Root of the tree

The clock path is an SLVT clock gate on each input (``u_pll_gate`` and ``u_scan_gate``, both ``ICGx1_ASAP7_75t_SL``) followed by an SLVT OR gate (``u_clock_or``). The PLL gate's enable is a register on ``pll_clk`` and the scan gate's enable a register on ``scan_clk``, and the two sides hand the output over with a break-before-make handshake, so no runt pulse leaves the controller when a mode pin or the trigger changes.

``test_mode``, ``scan_en``, ``scan_trigger`` and the state of the scan gate each pass a two-flop synchronizer on ``pll_clk``. The PLL side owns the output only after the scan gate has been seen shut for 7 PLL cycles (``QUIET_CYCLES``), which covers the 5 ns high phase of ``scan_clk``. The scan side opens two ``scan_clk`` edges after the PLL side grants it the output. Its two enable flops are cleared asynchronously as soon as ``test_mode`` and ``scan_en`` are not both high, so leaving shift needs no ``scan_clk`` edge, and func and capture run with ``scan_clk`` stopped low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clock_out``
   * - func
     - 0
     - 0
     - every PLL pulse
   * - shift
     - 1
     - 1
     - every ``scan_clk`` pulse
   * - capture
     - 1
     - 0
     - two PLL pulses after each rising edge of ``scan_trigger``, nothing otherwise

Capture trigger
~~~~~~~~~~~~~~~

``scan_trigger`` is asynchronous and can rise at any phase. Each controller synchronizes it on its own PLL clock and starts a pair on the rising edge that it sees, provided that it is in capture, has no pair running and owns its output. The PLL gate is then open for exactly two PLL cycles, so the pair is two whole pulses one PLL period apart. The first pulse leaves the controller on the fourth rising PLL edge after ``scan_trigger`` rises, or on the fifth when the first synchronizer stage resolves late, and the second follows one period later.

Both controllers see the same trigger but run on unrelated PLLs. The CORE pair and the RING pair therefore overlap in time with no fixed phase between them, and each launches and captures only in its own domain.

A trigger edge that a controller sees before it owns its output is not stored. It gives no pulses and no error. After ``scan_en`` falls, the controller needs two PLL edges to see it, one more to withdraw the scan grant and seven quiet cycles, so wait at least 10 cycles of the slower PLL clock (10 ns at ``ring_clk``) before you raise ``scan_trigger``. The controller testbench waits 30 ns.

.. list-table:: Trigger timing, from ``rtl/pbx_occ.sv`` and the interface document
   :header-rows: 1

   * - Rule
     - Value
   * - ``scan_trigger`` high, then low before the next rising edge
     - at least 4 cycles of the slower fast clock each (4 ns)
   * - ``scan_en`` falling to ``scan_trigger`` rising
     - at least 10 cycles of the slower fast clock (10 ns)
   * - ``scan_trigger`` rising to the first pulse at the controller output
     - 4th or 5th rising edge of that controller's PLL clock
   * - First to second pulse
     - one PLL period, 888.888 ps (CORE) and 1000 ps (RING)
   * - ``scan_trigger`` rising to ``scan_en`` rising for the next shift
     - after ``scan_trigger`` has fallen

A mode change while a pair is due cuts it short. ``scan_en`` raised within about one PLL cycle of the trigger leaves one pulse instead of two, and the controller still never sends a runt.

Mode changes
------------

The controllers synchronize ``test_mode`` and ``scan_en`` on the PLL clocks, so both PLL clocks must run whenever you change mode. A controller whose PLL is stopped cannot change mode, so a controller stopped outside shift never passes ``scan_clk``. ``scan_clk`` must run from the moment ``scan_en`` rises, because the scan gate opens on its edges.

You can change ``test_mode`` and ``scan_en`` together. Changing ``test_mode`` first is also safe, since the intermediate state is capture, which passes no clock without a trigger. The table gives the order for one pattern and the wait that each change needs.

.. list-table:: Test sequence, waits from ``rtl/pbx_occ.sv`` and the interface document
   :header-rows: 1
   :widths: 30 34 36

   * - Step
     - Pins
     - Wait
   * - Enter shift
     - ``test_mode`` 1, ``scan_en`` 1, both PLLs and ``scan_clk`` running
     - The PLL gates close after 3 PLL cycles. The first ``scan_clk`` pulse reaches the trees on the 3rd or 4th rising edge after ``scan_en`` rises, or one edge later when the grant meets a ``scan_clk`` edge, so give 4 ``scan_clk`` periods before the first shift edge.
   * - Shift
     - 881 ``scan_clk`` cycles, the length of the longest chain
     - none
   * - Enter capture
     - ``scan_en`` 0 after the last shift edge, ``test_mode`` stays 1
     - at least 10 cycles of the slower PLL clock (10 ns)
   * - Capture
     - ``scan_trigger`` high for 4 ns or more, then low
     - The pairs leave on the 4th or 5th PLL edge after the trigger.
   * - Next shift
     - ``scan_en`` 1 after ``scan_trigger`` has fallen
     - 4 ``scan_clk`` periods, as on entry
   * - Return to func
     - ``test_mode`` 0, ``scan_en`` 0
     - The PLL gates open after the scan gates have been seen shut, 11 PLL cycles later. Then reset both domains, because every register holds scan data.

From func to capture the PLL clocks stop after 3 more pulses, and from capture to func they pass again on the 4th PLL edge. Hold ``core_rst_n`` and ``ring_rst_n`` high through shift and capture. The reset synchronizers are not on chains and keep following the pins in every mode.

Scan chains
-----------

The scan stage (``flow/scan.tcl``) swaps every plain flop outside the controllers and the reset synchronizers for the ``SDFHx*`` scan flop of the same drive and flavour, and stitches each domain into equal strips from west to east. ``scan_en`` drives every ``SE`` pin. ``SDFHx*`` has only a ``QN`` output and ``QN`` feeds the next ``SI``, so every stage inverts. A chain of odd length therefore delivers the inverse of what you shifted in. The order of the flops on each chain is in ``build/pbx/scan_chains.txt`` of each build (``make scan``), and the scan ports stand in the middle of the south edge.

.. list-table:: Chains of the release 1.1 build (layout of c2a60c8), from ``scan_chains.txt``
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Domain, shift clock
     - Flops
     - Output
   * - core0
     - ``scan_core_in[0]``
     - ``scan_core_out[0]``
     - CORE, ``scan_clk`` through ``u_core_occ``
     - 880
     - true
   * - core1
     - ``scan_core_in[1]``
     - ``scan_core_out[1]``
     - CORE
     - 881
     - inverted
   * - core2
     - ``scan_core_in[2]``
     - ``scan_core_out[2]``
     - CORE
     - 881
     - inverted
   * - core3
     - ``scan_core_in[3]``
     - ``scan_core_out[3]``
     - CORE
     - 881
     - inverted
   * - core4
     - ``scan_core_in[4]``
     - ``scan_core_out[4]``
     - CORE
     - 881
     - inverted
   * - core5
     - ``scan_core_in[5]``
     - ``scan_core_out[5]``
     - CORE
     - 881
     - inverted
   * - core6
     - ``scan_core_in[6]``
     - ``scan_core_out[6]``
     - CORE
     - 881
     - inverted
   * - core7
     - ``scan_core_in[7]``
     - ``scan_core_out[7]``
     - CORE
     - 881
     - inverted
   * - ring0
     - ``scan_ring_in[0]``
     - ``scan_ring_out[0]``
     - RING, ``scan_clk`` through ``u_ring_occ``
     - 808
     - true
   * - ring1
     - ``scan_ring_in[1]``
     - ``scan_ring_out[1]``
     - RING
     - 808
     - true
   * - ring2
     - ``scan_ring_in[2]``
     - ``scan_ring_out[2]``
     - RING
     - 808
     - true
   * - ring3
     - ``scan_ring_in[3]``
     - ``scan_ring_out[3]``
     - RING
     - 808
     - true

The chains hold 10,279 scan flops, 7,047 in the CORE domain and 3,232 in the RING domain, and their lengths are those of release 1.0. The final netlist holds 10,359 scan flops. The other 80 are the spare ``SDFHx1`` flops of release 1.1, which are on no chain. ``core0`` and ``ring0`` are the westmost strips. No chain mixes the two trees, and no chain ends on the first stage of a synchronizer. ``check-chains`` judges these rules on the final DEF, and ``sim-scan`` shifts a pattern through all 12 chains of the final netlist with both PLLs running.

.. list-table:: Scan shift simulation, ``make sim-scan`` on the final netlist of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Chains
     - Listed
     - Measured
     - Bits compared
     - Wrong
   * - core0
     - 880
     - 880
     - 601
     - 0
   * - core1 to core7
     - 881
     - 881
     - 600
     - 0
   * - ring0 to ring3
     - 808
     - 808
     - 673
     - 0

The run shifts 1,481 cycles, and each tree saw all 1,481 ``scan_clk`` edges. Its netlist comparison found 10,359 scan flops, 80 spares off the chains and none unlisted. ``make sim-scan`` took 346 s. The method and its deliberate fault are in ``runs/own_checks_simulation.rst``. In the release 1.1 build the fault run (``make sim-scan-fault``) drops the last stage of ``ring2`` from the chain list and failed as it must, with ``ring2`` listed at 807 stages, measured at 808 and 358 of 674 compared bits wrong, and with the dropped flop reported as not listed.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sequential cells off the chains, ``check-chains`` on the release 1.1 build (layout of c2a60c8)
   :header-rows: 1
   :widths: 36 10 54

   * - Cells
     - Count
     - Reason
   * - Controller flops on ``pll_clk`` (synchronizers, pulse count, quiet count, PLL gate enable, scan grant)
     - 40
     - They make the clocks that shift the chains, and they sit ahead of the trees on the PLL clocks.
   * - Scan gate enable flops (``grant_first``, ``scan_enable``)
     - 4
     - They need an asynchronous clear, which the ASAP7 scan flops lack, and they run on ``scan_clk`` ahead of the trees.
   * - Clock gates (``u_pll_gate``, ``u_scan_gate``)
     - 4
     - Clock path cells of the controllers
   * - Reset synchronizers (``u_reset``)
     - 8
     - They carry ``core_rst_n`` and ``ring_rst_n`` into both domains and must keep doing so in every mode.
   * - Spare flops (``spare_*``: 80 ``SDFHx1``, 40 ``DFFHQNx1``, 40 ``DFFASRHQNx1``)
     - 160
     - Listed as ``spare``. They hold no state of the design, and their inputs other than the clock are tied and their outputs open, so that a metal-only change can take them (``flow/README.rst``).

The register files (21 macros) have no scan access either. Faults inside the controllers and the reset synchronizers are not reached through the chains. The controller simulation below covers the controllers' function, and the testbench's ``scan`` run checks that both trees are clocked in shift and capture.

The register that holds the CORE reset one cycle after its synchronizer (``core_reset``) is a scan flop, on ``core1`` at position 229 in the release 1.1 build. A pattern that loads it with 1 resets the CORE logic on the first capture pulse.

Shift timing
------------

``constraints/pbx_shift.sdc`` times every port against ``scan_clk`` at 10 ns (100 MHz), with 200 ps of setup uncertainty. The scan and functional inputs have an input delay of 0 to 4 ns and every output an output delay of 0 to 4 ns, counted from the mean ``scan_clk`` arrival at the port registers. The resets, ``scan_trigger`` and ``die_id`` keep their 888 ps bound. At the pins this gives the tester the windows below. Hold the functional inputs steady while shifting.

.. list-table:: Tester timing in shift, from ``pbx_shift.sdc`` and the ``clocks`` figures of ``signoff``, release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Item
     - Value
   * - Mean ``scan_clk`` arrival at the port registers, SS / TT / FF
     - 273.8 / 214.9 / 183.1 ps
   * - Change ``scan_core_in``, ``scan_ring_in`` and the functional inputs
     - 0.27 to 4.18 ns after a rising edge of ``scan_clk`` at its pin
   * - Strobe ``scan_core_out``, ``scan_ring_out`` and the functional outputs
     - 6.27 ns after a rising edge until 0.18 ns after the next
   * - Shift length per pattern
     - 881 cycles, 8.81 us, plus 4 cycles on each entry into shift

The input window runs from the SS arrival to 4 ns after the FF arrival. The output window runs from 6 ns after the SS arrival to the FF arrival at the next edge.

.. list-table:: Shift slack, release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Worst setup slack of ``scan_clk`` paths, SS
     - +5,140.8 ps, from ``scan_en`` to an ``SE`` pin
     - flow report ``final_shift.timing.txt``
   * - Worst hold slack at a scan input (``SI``), FF
     - +10.0 ps
     - ``signoff`` timing, shift at FF
   * - Worst hold slack in shift, FF
     - +9.8 ps at a register-file input (estimate), +10.0 ps at that scan input
     - ``signoff`` timing, shift at FF
   * - Shift hold buffers added after routing
     - 117 in the ECO, 28 in the slew ECO, none in the clock ECO, which repairs functional hold only
     - flow logs ``eco_shift.log`` and ``eco_slew_shift.log``

Capture timing
--------------

``constraints/pbx_capture.sdc`` differs from the functional constraints only in ``test_mode``, which is held at 1. Capture is therefore timed exactly as func. The first pulse of a pair launches and the second captures, one PLL period later, inside each domain.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Paths
     - Capture timing
     - Reason
   * - Flop to flop and through the register files, inside CORE
     - at speed, 888.888 ps, setup and hold
     - launched and captured by one ``core_clk`` pair
   * - Flop to flop and through the register files, inside RING
     - at speed, 1000 ps, setup and hold
     - launched and captured by one ``ring_clk`` pair
   * - ``prim_*`` and ``bin_*`` ports
     - 350 and 400 ps outside, on ``core_clk``
     - as in func
   * - ``ring_*`` ports
     - 500 ps outside, on ``ring_clk``
     - as in func
   * - ``scan_core_*`` and ``scan_ring_*`` ports
     - 350 ps on ``core_clk``, 500 ps on ``ring_clk``
     - timed against their own domain
   * - CORE to RING and RING to CORE, into a synchronizer's first stage
     - bounded with ``set_max_delay -ignore_clock_latency`` to 808.9 ps from ``core_clk`` and 920 ps from ``ring_clk``, no hold check
     - The two pairs share no phase.
   * - ``scan_trigger``, ``core_rst_n``, ``ring_rst_n``, ``die_id``
     - bounded to 888 ps, no hold check
     - asynchronous or static inputs
   * - ``test_mode`` and ``scan_en``
     - not timed, held at 1 and 0 by case analysis
     - static within capture. ``scan_en`` is timed in shift (below).
   * - ``scan_clk`` through the scan gate
     - disabled
     - The scan gate is shut outside shift.

.. list-table:: Capture slack, ``signoff`` timing of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, SS
     - +10.6 ps, ``u_merge.buffer_tag`` to the merge's tag compare register (``u_merge.u_compare.older``)
   * - Worst hold slack, FF
     - +9.8 ps at a register-file input (estimate), +10.0 ps at a scan input (``SI``)

Two consequences for pattern generation follow from the table.

- The first stages of the synchronizers capture from the other domain with no defined phase. In the release 1.1 build 114 of them are on chains, 57 in each domain. Treat them as unknown after the first capture pulse, and their second stages as unknown after the second.
- The register files are not scanned and are written and read at speed. Treat their read data as unknown unless the pattern writes the word earlier in the same pair.

Scan enable
-----------

``scan_en`` reaches the 10,279 ``SE`` pins through a buffer tree that the place stage plans from the placement (``flow/README.rst``). It enters at its pin in the middle of the south edge through the port buffer, which also drives the two controllers' ``scan_en`` inputs and one root buffer (``BUFx16f_ASAP7_75t_R``). The root drives 5 trunk buffers (``BUFx12_ASAP7_75t_R``), each trunk up to 6 of the 27 branch buffers (``BUFx8_ASAP7_75t_R``), each branch up to 16 of the 429 leaf buffers (``BUFx4_ASAP7_75t_R``), and each leaf up to 24 ``SE`` pins of nearby flops, cut by bisection of the placement.

The shift constraints leave ``scan_en`` free and give it the input delay of every shift input (0 to 4 ns after the mean ``scan_clk`` arrival at the port registers). Every path from the pin to an ``SE`` pin therefore has a setup check within one ``scan_clk`` period and a hold check at the same edge, at SS, TT and FF, in ``signoff``'s shift timing. That is a tighter bound than the test sequence needs: after ``scan_en`` rises a pattern waits 4 ``scan_clk`` periods before the first shift edge, and after it falls 10 ns before ``scan_trigger`` and 3 more PLL cycles before the first capture pulse. Capture and func hold ``scan_en`` at 0 by case analysis, as the mode demands. ``signoff``'s electrical check judges the slew at every ``SE`` pin against the Liberty limit of 320 ps, since the pins are no longer constant in shift.

.. list-table:: Scan enable tree, ``make report-scan-enable`` (``scripts/report_scan_enable.tcl``) in shift mode
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Release 1.0 layout (``final.spef``), read with the shift constraints of release 1.1
     - First release 1.1 build, ECO stage (``eco.odb``, ``eco.spef``)
     - Release 1.1 layout of c2a60c8 (``final.odb``, ``final.spef``)
   * - ``SE`` pins reached
     - 10,279
     - 10,279
     - 10,279
   * - Structure
     - 17 levels, 200 buffers, built by ``repair_design``
     - 4 levels: port buffer, root, 21 branches, 322 ``BUFx2`` leaves (345 buffers)
     - 5 levels: port buffer, root, 5 trunks, 27 branches, 429 ``BUFx4`` leaves (463 buffers)
   * - Latest arrival from the pin, SS
     - 1,703.3 ps
     - 649.8 ps
     - 538.2 ps
   * - Earliest arrival from the pin, FF
     - 21.7 ps
     - 231.0 ps
     - 188.9 ps
   * - Worst slew at an ``SE`` pin, SS (limit 320 ps)
     - 249.0 ps
     - 381.5 ps
     - 154.3 ps
   * - Worst setup slack, SS
     - +3,978.0 ps
     - +5,028.5 ps
     - +5,135.9 ps
   * - Worst hold slack, FF
     - -21.1 ps
     - +194.1 ps
     - +139.3 ps

The release 1.0 net would have failed hold at FF under the timed shift constraints. The first release 1.1 build had ``BUFx2_ASAP7_75t_R`` leaves with 32 loads under one root, which broke the slew limit at 19 leaves, and no stage repaired them, because the functional constraints hold ``scan_en`` constant and the resizer leaves a constant net alone. The release 1.1 layout has stronger leaves and a trunk level, and every ``repair_design`` after placement frees ``scan_en``. The release figures come from the release 1.1 sign-off build, whose last stage, ``eco_clock``, moved the tree's figures by less than 1 ps (``runs/release_1_1.rst``). No buffer was added to the tree after the place stage, and at FF the worst slew at an ``SE`` pin is 90.7 ps. ``signoff``'s shift timing of the same build, which is what signs these paths off, reads +5,141.4 ps of setup at SS and +136.6 ps of hold at FF at the same ``SE`` pins. The session of ``make report-scan-enable`` differs from it by up to 5.5 ps, and the cause was not traced.

Controller simulation
---------------------

``make occ`` runs the controller testbench (``tests/occ/pbx_occ_tb.sv``) on ``rtl/pbx_occ.sv`` in Icarus and in Verilator, at the CORE and at the RING period. ``make occ-netlist`` cuts both controllers out of the final netlist (``tests/occ/cut_controller.py``) and runs the same testbench on each cut. The testbench drives the PLL clock in whole picoseconds and ``scan_clk`` at 10 ns, and classifies every pulse at ``clock_out`` as a whole PLL pulse or a whole scan pulse, within 2 ps. A pulse that is neither, or a low phase shorter than the PLL's, fails the run. In capture, every trigger must give exactly two whole PLL pulses one period apart and nothing else.

It walks every mode change in both directions at five ``scan_clk`` phases, then func, shift, capture, shift and func 16 times at four ``scan_clk`` offsets and four PLL phases with four triggers in each capture, then cuts pairs short with a mode change, and ends with ``scan_clk`` stopped in func and capture.

.. list-table:: Controller runs of the release 1.1 build (layout of c2a60c8), ``make occ`` and ``make occ-netlist`` in ``make signoff``
   :header-rows: 1

   * - Controller
     - Cells
     - Pulses (Icarus)
     - Triggers with two whole PLL pulses
     - Shortest high / low phase
     - Scan edges held back at shift entry, Icarus / Verilator
   * - RTL, CORE period
     - not cut
     - 3,992
     - 224 of 224
     - 0.444 / 0.445 ns
     - 4 / 4
   * - RTL, RING period
     - not cut
     - 3,961
     - 224 of 224
     - 0.500 / 0.500 ns
     - 4 / 4
   * - ``u_core_occ`` of ``final.v``
     - 24 registers and clock gates, 42 gates
     - 3,992
     - 224 of 224
     - 0.444 / 0.445 ns
     - 4 / 3
   * - ``u_ring_occ`` of ``final.v``
     - 24 registers and clock gates, 42 gates
     - 3,961
     - 224 of 224
     - 0.500 / 0.500 ns
     - 4 / 3

All eight runs passed with 343 checks each. ``make occ`` took 1 s and ``make occ-netlist`` 4 s, because Verilator reused the models that an earlier ``make signoff`` in the same checkout had built. The shortest phases are the PLL's own, so no mode change shortened a pulse. ``make occ-fault`` and ``make occ-netlist-fault`` run the testbench on a controller that opens the PLL gate as soon as shift ends, on one that loads three pulses per trigger and on a cut with the PLL gate held open, and pass only when the testbench fails on each.

The simulations are zero-delay, so a runt that only real gate delays would make, and the clock gates' own timing, are left to timing analysis (``pulse_width`` and the clock gating checks of ``signoff``). The cut stops at the OR gate and does not include the trees. The testbench waits 30 ns in capture before its first trigger, so a trigger that comes too soon after ``scan_en`` falls is not exercised.

Not covered
-----------

No ATPG run has been made, so there is no fault coverage figure and no pattern count. Shift power and capture power have not been analysed, and neither has the IR drop in shift, where all 10,279 scan flops can toggle at once.
