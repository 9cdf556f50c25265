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

Four mutants survive, and each is listed here as a known weakness of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``pbx_merge_compare.sv`` line 34, tag difference not zero stuck at 1
     - It differs only when two heads hold equal tags, which records of different sources never do.
   * - ``pbx_tile_bounds.sv`` line 21, bit 2 inverted in the row clamp compare
     - Equivalent for 16 rows, since ``first > 15`` depends only on bits 9 to 4. The proof did not finish, so it stays a survivor.
   * - ``pbx_occ.sv`` line 90, ``!pll_enable`` stuck at 1 in the scan grant
     - The overlap it allows shows only when the PLL clock stops during a switch into shift, which the bench never does.
   * - ``pbx_receiver.sv`` line 192, reset value of the credit pause counter
     - It moves the first credit fill after a ring reset by one cycle, which no rule at the ports fixes.
