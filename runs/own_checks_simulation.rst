Controller, reset and scan shift simulations
============================================

Three of the project's own checks simulate the clock controllers, the state of the control outputs after reset, and scan shift through every chain. Each is a make target that prints its progress and fails when a tool, file or result is missing, and each has a deliberate fault in ``tests/cases`` with a ``*-fault`` target that passes only when the check fails on it for the expected reason. Outputs go to ``SIM_DIR`` (default ``build/sim``), and the netlist checks read ``NETLIST`` (default ``build/pbx/final.v``) and ``SCAN_CHAINS`` (default ``build/pbx/scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it runs
     - Fault
   * - ``make occ``
     - the controller bench on ``rtl/pbx_occ.sv``, Icarus and Verilator, both PLL periods
     - ``make occ-fault``: ``pbx_occ_no_guard.sv``, ``pbx_occ_three_pulses.sv``
   * - ``make occ-netlist``
     - the same bench on both controllers cut out of ``NETLIST``
     - ``make occ-netlist-fault``: ``occ_cut_pll_gate_open.sed``
   * - ``make sim-reset``
     - four-state reset simulation of the RTL in Icarus
     - ``make sim-reset-fault``: ``pbx_receiver_error_no_reset.sv``
   * - ``make sim-scan``
     - shift through all 12 chains of ``NETLIST`` in Icarus
     - ``make sim-scan-fault``: ``scan_chains_short_ring2.sed``

The netlist results below come from two netlists written by ``read_db`` and ``write_verilog`` in OpenROAD from the databases of the flow at b074ee1, with the ``scan_chains.txt`` of that run: ``grt.v`` from ``build/pbx/grt.odb`` (clock trees built, chains stitched, globally routed) and ``route.v`` from ``build/pbx/route.odb`` (detail routed, with fillers). That flow run stopped in the ECO stage, so there was no ``build/pbx/final.v``, and ``occ-netlist`` and ``sim-scan`` have not been run on the final netlist.

Controller
----------

The bench (``tests/occ/pbx_occ_tb.sv``) drives one controller with a PLL clock in whole picoseconds (444 and 445 ps for CORE, 500 and 500 ps for RING), ``scan_clk`` at 10 ns, and the mode pins and trigger. It classifies every pulse at ``clock_out`` as a whole PLL pulse or a whole scan pulse by its rising edge and width. A high phase that is neither, or a low phase shorter than the PLL low phase minus 2 ps, is a runt and fails the run. In capture, every trigger must give exactly two whole PLL pulses one period apart and nothing else.

Besides the existing rounds of mode changes at five scan offsets, eight trigger phases and mode changes in the middle of a pulse pair, the bench walks func, shift, capture, shift and func 16 times. Each walk changes the mode pins at one of four scan offsets (0.2, 2.7, 5.2 and 7.7 ns after a scan edge, moved on by less than one PLL period) and one of four PLL phases (0.05, 0.3, 0.55 and 0.8 of the period), and each capture step fires four triggers at those four PLL phases and the same scan offset. The printed step gives the scan offset actually reached.

A bench of the whole netlist would clock about 10,000 flops through the 4,000 pulses of each run, so the netlist run cuts each controller out instead. ``tests/occ/cut_controller.py`` takes every instance named ``u_core_occ.*`` (or ``u_ring_occ.*``) and follows the fan-in of their inputs back to the ports through the unnamed gates that synthesis left, the port buffers, the clock port buffers and the tie cells. It fails if that cone reaches any other register or port, or misses one of the five controller inputs. The result is a module with the RTL controller's ports, its output taken from the net of ``u_clock_or.u_cell``, that runs in the unchanged bench. The LVT and SLVT cells are simulated with the kit's RVT models of the same function.

.. list-table::
   :header-rows: 1

   * - Controller
     - Cells in the cut
     - Triggers with two whole pulses
     - Shortest high / low phase
   * - RTL, CORE period
     - not cut
     - 224 of 224
     - 0.444 / 0.445 ns
   * - RTL, RING period
     - not cut
     - 224 of 224
     - 0.500 / 0.500 ns
   * - Netlist ``u_core_occ``
     - 24 registers and clock gates, 44 gates and buffers
     - 224 of 224
     - 0.444 / 0.445 ns
   * - Netlist ``u_ring_occ``
     - 24 registers and clock gates, 48 gates and buffers
     - 224 of 224
     - 0.500 / 0.500 ns

Every result holds on Icarus and on Verilator. At most 4 scan edges are held back when shift starts. The shortest phases are the PLL's own, so no transition shortened a phase.

``pbx_occ_no_guard.sv`` opens the PLL gate as soon as shift ends. The older rounds caught it once per run, and the new walk adds four more, one at each PLL phase::

   ERROR at 4485.305 ns, shift to func at PLL phase 0.30, scan +0.99 ns: low phase of 0.168 ns before a rising edge
   ERROR at 4945.362 ns, shift to func at PLL phase 0.55, scan +0.83 ns: pulse of 5.225 ns, neither a PLL nor a scan pulse

``pbx_occ_three_pulses.sv`` loads three pulses per trigger and fails all 224 triggers (``trigger at phase 0/8 gave 3 PLL pulses``). ``occ_cut_pll_gate_open.sed`` ties the enable of the PLL gate high in both cuts, which merges PLL and scan pulses from the first shift onwards (``pulse of 5.043 ns, neither a PLL nor a scan pulse``).

Reset
-----

Icarus cannot elaborate the RTL::

   rtl/pbx_merge_compare.sv:99: error: Cannot perform procedural assignment to array word 'older[source][other]' because it is also continuously assigned.

So ``tests/sim/reset.sh`` elaborates the RTL with ``read_slang``, flattens it and maps it to Yosys generic gates with no optimization beyond removing unused wires (``tests/sim/elaborate.tcl``), and Icarus simulates that netlist. The register files stay black boxes and are simulated with ``rtl/macros``, whose words start unknown, and the controllers' clock gate and OR cell use the kit's models. Every flop also starts unknown.

The bench (``tests/sim/pbx_reset_tb.sv``) runs all three clocks in functional mode with idle inputs, holds both resets low for 64 core cycles from power-up and releases them 2.7 ns apart. From the release it watches the control outputs on every change and every clock edge for 400 core cycles. It then sends a credit configuration flit and two markers, and applies a CORE reset and a ring reset of 8 ring cycles each, watching again after each.

.. list-table::
   :header-rows: 1

   * - Output
     - Why it is a control output
   * - ``prim_ready``
     - Handshake of the primitive link
   * - ``bin_valid``
     - Handshake of the binner link
   * - ``ring_error``
     - Status flag, sticky
   * - ``ring_out_flit[223:0]``
     - The downstream die acts on every header field in every cycle, and an idle flit must carry zeros in its entry field
   * - ``scan_core_out``, ``scan_ring_out``
     - Held low in the RTL, driven by the chains in the netlist

``bin_data`` is qualified by ``bin_valid`` and is not checked. Its unknown bits are only counted.

**The check fails.** ``prim_ready`` and the credit count field of ``ring_out_flit`` (bits 17:11) stay unknown after every reset, ``prim_ready`` never rises and no marker is accepted::

   ERROR at 63.219 ns, after both resets, change: unknown prim_ready
   ERROR at 65.370 ns, after both resets, change: unknown prim_ready ring_out_flit[17] ring_out_flit[16] ring_out_flit[15] ring_out_flit[14] ring_out_flit[13]
   summary: 239 control bits, 2889 samples, 2866 errors, bin_data unknown bits at the end: 192

The unknowns come from the flush state of the six two-clock FIFOs (``write_state`` and ``read_state`` in ``pbx_async_fifo.sv``). These registers have no reset value. The RTL relies on the ``default`` branch of each state case to leave an unknown power-up state, but all four encodings are named, so the elaboration makes that default ``2'hx`` and the unknown state feeds itself through the state synchronizers. When the 12 state registers and their 48 synchronizer flops were set to STOP at time 0 in a one-off run, the check passed with no error, ``prim_ready`` rose 11 or 12 core cycles after each release and the markers were accepted. A synthesized netlist has the same structure, so any four-state simulation of the netlist will show the same unknowns. Resetting each side's state to STOP on its own flush input would remove them. That change is in the RTL and is not made here, and the check stays in as a miss.

``pbx_receiver_error_no_reset.sv`` removes the reset of ``ring_error``. The check must then report ``ring_error`` among the unknown bits, which the unfaulted design never does.

Scan shift
----------

``tests/sim/scan.sh`` maps every LVT and SLVT cell of the netlist onto the kit's RVT model, holds ``test_mode`` and ``scan_en`` high with all three clocks running, and lets the controllers hand the trees to ``scan_clk`` for 20 scan cycles. It then shifts 600 bits more than the longest chain into all 12 chains at once, each from its own 16-bit LFSR, and records every input and output bit. The controllers' output gates must pass every one of those scan edges. ``tests/sim/check_scan.py`` compares each chain's output with its input delayed by the listed length, inverted when the length is odd, and finds the shortest delay at which the output repeats the input. A chain passes only when the data match at the listed length and the measured length equals it. The script also fails if the netlist holds a scan flop that is not listed, or the list a stage that is not a scan flop.

::

   tree edges: core 1486, ring 1486, scan 1486
   netlist: 10332 scan flops, 0 not listed, 0 listed stages that are not scan flops

.. list-table::
   :header-rows: 1

   * - Chains
     - Listed stages
     - Measured
     - Bits compared
     - Wrong
   * - core0, core2, core4, core6
     - 885
     - 885
     - 601
     - 0
   * - core1, core3, core5, core7
     - 886
     - 886
     - 600
     - 0
   * - ring0 to ring3
     - 812
     - 812
     - 674
     - 0

``scan_chains_short_ring2.sed`` drops the last stage of ring2 from the list::

   ring2     811       812       675    359  FAIL
   netlist: 10332 scan flops, 1 not listed, 0 listed stages that are not scan flops

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 12 18

   * - Command
     - Input
     - Time
     - Result
   * - ``make occ``
     - RTL
     - 30 s
     - pass
   * - ``make occ-fault``
     - two faulty controllers
     - 57 s
     - pass, both fail as they must
   * - ``make occ-netlist NETLIST=grt.v``
     - global-route netlist
     - 30 s
     - pass
   * - ``make occ-netlist-fault NETLIST=grt.v``
     - global-route netlist
     - 28 s
     - pass, fails as it must
   * - ``make sim-reset``
     - RTL
     - 62 s
     - **FAIL**, unknown ``prim_ready`` and credit count
   * - ``make sim-reset-fault``
     - RTL with the faulty receiver
     - 63 s
     - pass, ``ring_error`` reported unknown
   * - ``make sim-scan NETLIST=grt.v SCAN_CHAINS=scan_chains.txt``
     - global-route netlist
     - 189 s
     - pass, 12 of 12 chains
   * - ``make sim-scan-fault NETLIST=grt.v SCAN_CHAINS=scan_chains.txt``
     - global-route netlist
     - 212 s
     - pass, ring2 fails as it must
   * - ``make occ-netlist NETLIST=route.v``
     - routed netlist
     - 33 s
     - pass, same figures as ``grt.v``
   * - ``make occ-netlist-fault NETLIST=route.v``
     - routed netlist
     - 37 s
     - pass, fails as it must
   * - ``make sim-scan NETLIST=route.v SCAN_CHAINS=scan_chains.txt``
     - routed netlist
     - 179 s
     - pass, 12 of 12 chains, same table as ``grt.v``
   * - ``make sim-scan-fault NETLIST=route.v SCAN_CHAINS=scan_chains.txt``
     - routed netlist
     - 176 s
     - pass, ring2 fails as it must

Limits
------

Every simulation is zero-delay, since the kit's models give no delays. A runt that only real gate delays would make, and the clock-gating timing of the controllers, are left to timing analysis. A race between tree leaves would show as wrong data in the scan check, and none did. Verilator starts its flops at zero, so only the Icarus runs start from unknown state.

The netlist controller runs check the cut from the ports to the OR gate only, not the trees below it. The scan check covers shift only, with the resets held low, and does not check capture or the trees in functional mode. The reset check runs on a Yosys elaboration of the RTL rather than on the RTL itself, and its fault is caught only by name while the unfaulted design fails.

Final netlist
-------------

``make signoff`` ran ``occ``, ``occ-netlist``, ``sim-scan`` and ``sim-reset`` and their faults on the final netlist of the clean build (``first_full_pass.rst``). The controller checks passed on the RTL and on the cut netlist controllers, and every one of the 12 chains shifted as listed with no wrong bit. ``sim-reset`` failed as before and is listed in ``signoff/pending``.
