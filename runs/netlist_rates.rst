Rates and pass-through on the routed netlist
============================================

The rates and the pass-through latency in the README come from the bench's ``workload`` run on the RTL, and ``signoff``'s gatesim runs the same bench on the final netlist without reporting its figures. ``make sim-netlist-rates`` runs the bench on a routed netlist itself and prints the ``FIGURE`` lines, so that the figures can be quoted for the netlist that is signed off.

The target builds ``tb/pbx_tb.sv`` around ``NETLIST`` (default ``build/pbx/final.v``) with Verilator and runs two runs from the repository root:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Traffic
   * - ``workload``
     - local records at the full rate, a quarter of them also for the next die, with every ring slot that this die does not need filled with pass-through flits. It prints all four figures over 1,000 steady cycles of each link's clock.
   * - ``credit_hungry``
     - credit fields of other dies on most flits, hungry fields for this die and for another die, and in its last phase a ring full of pass-through flits. It prints ``FIGURE pass_cycles``, the longest pass-through seen in the run.

Each pass-through flit is checked against the flit launched four ``ring_clk`` edges earlier, so a longer path fails the run as well as raising the figure. A run that does not end in ``BENCH PASS`` fails the target, and so does a workload run without its figures.

Cell models
-----------

The LVT and SLVT cells are simulated with the kit's RVT models of the same name, as in ``sim-scan``. The kit's models of the sequential cells are built on UDP tables, and Verilator updates a UDP output at once, so a flop later in the same clock event takes the new value instead of the old one. A first build with those models failed every run from the first reset on. A two-flop test showed the second flop taking the first flop's new value, with or without buffers in its clock. The target therefore takes ``DFFHQNx1`` from the kit's ``dff.v`` and ``SDFHx1``, ``DFFASRHQNx1`` and ``ICGx1`` from ``tests/sim/seq_cells.v``, which follow the cells' Liberty functions with nonblocking updates. The combinational cells keep the kit's models. ``DFFASRHQNx1`` also applies its asynchronous pins at the start of the run, because the controllers' scan-side flops see their clear low from time zero without an edge.

Results
-------

Netlist: ``build/pbx/final.v`` of the first full pass (flow and RTL at 5808441, see ``first_full_pass.rst``), 11,047,055 bytes, SHA-256 beginning ``45e1b70ac82d4e6e``. Bench: the commit that adds this record.

::

   make sim-netlist-rates NETLIST=<first pass>/build/pbx/final.v
   verilator: built in 197 s
   workload FIGURE prim_per_kcycle 1000
   workload FIGURE bin_per_kcycle 1000
   workload FIGURE ring_per_kcycle 1000
   workload FIGURE pass_cycles 4
   pass: +test=workload in 17 s
   credit_hungry FIGURE pass_cycles 4
   pass: +test=credit_hungry in 21 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - RTL
     - Routed netlist
   * - ``prim_per_kcycle``
     - 1000 at least
     - 1000
     - 1000
   * - ``bin_per_kcycle``
     - 1000 at least
     - 1000
     - 1000
   * - ``ring_per_kcycle``
     - 1000 at least
     - 1000
     - 1000
   * - ``pass_cycles``, ``workload``
     - 4 at most
     - 4
     - 4
   * - ``pass_cycles``, ``credit_hungry``
     - 4 at most
     - 4
     - 4

The netlist runs at about 195 ns of simulated time per second, against about 15 us per second for the RTL.

Deliberate fault
----------------

``make sim-netlist-rates-fault`` applies ``tests/cases/netlist_ring_out_swapped.sed``, which swaps the output buffers of ``ring_out_flit`` bits 40 and 41, and passes only when the ``workload`` run fails on a pass-through or record flit. On the same netlist it failed as it must::

   BENCH FAIL 50.150 ns workload: pass-through flit 2864f99000000009 launched at ring cycle 47 is 2864fa9000000009 on ring_out
   FAIL: 1 of the runs failed
   netlist_ring_out_swapped: failed as it must

Not covered
-----------

- The simulation has no delays. It shows the netlist's function at the rates, not its timing, which the timing checks of ``signoff`` judge.
- Both runs start from zeros, not from the random and all-ones starts of ``signoff``'s gatesim, and each runs at one die number (1 and 3).
- The netlist of the first full pass predates the reset change of the two-clock stores (bb16a08).

Closure pass
------------

``make signoff`` of the closure pass ran the target on its own ``build/pbx/final.v`` (layout of 5b61bd5, RTL at bb16a08), after the whole ``signoff`` run, and it passed::

   run: +test=workload
   workload FIGURE prim_per_kcycle 1000
   workload FIGURE bin_per_kcycle 1000
   workload FIGURE ring_per_kcycle 1000
   workload FIGURE pass_cycles 4
   pass: +test=workload in 17 s
   run: +test=credit_hungry
   credit_hungry FIGURE pass_cycles 4

So the netlist that carries the reset change gives the three rates of the requirements at 1,000 per 1,000 cycles and the 4-cycle pass-through. Its deliberate fault was stopped before it ended in that run.

Release build
-------------

Netlist: ``build/pbx/final.v`` of the release build (layout of 5afe395, RTL at bb16a08), 10,800,753 bytes, SHA-256 beginning ``a7d9fdf36992a6ea``. ``make signoff`` ran the target after the whole ``signoff`` run, and it passed::

   verilator: built in 188 s
   run: +test=workload
   workload FIGURE prim_per_kcycle 1000
   workload FIGURE bin_per_kcycle 1000
   workload FIGURE ring_per_kcycle 1000
   workload FIGURE pass_cycles 4
   pass: +test=workload in 17 s
   run: +test=credit_hungry
   credit_hungry FIGURE pass_cycles 4
   pass: +test=credit_hungry in 21 s
   PASS: workload credit_hungry on build/pbx/final.v

The target took 226 s. Its deliberate fault ran to the end in the same ``make signoff`` and failed as it must (202 s), with ``ring_per_kcycle`` down to 338::

   BENCH FAIL 56.150 ns workload: pass-through flit 2864f99000000009 launched at ring cycle 53 is 2864fa9000000009 on ring_out
   FAIL: 1 of the runs failed
   netlist_ring_out_swapped: failed as it must
