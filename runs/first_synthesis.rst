First synthesis and the map size
================================

The whole RTL was synthesized with the project's Yosys script (``make synth``) at the SS corner, flops DFFHQN, LVT and RVT for logic, and the register files as black boxes. The ownership map size ``MAP_ENTRIES`` is the one parameter that moves the size, so the design was synthesized at 256 and 512 entries.

.. list-table::
   :header-rows: 1

   * - ``MAP_ENTRIES``
     - Cells
     - Flops
     - Cell area (um2)
   * - 256
     - 41,867
     - 9,850
     - 5,937
   * - 512
     - 44,944
     - 10,378
     - 6,331

The ingest alone gave 6,234, 7,861 and 10,858 cells at 128, 256 and 512 entries in its unit synthesis. At 512 the block comes nearest to the planned 48,000 cells, and it is still 3,056 short at synthesis. The scan swap adds no cells, and the trial clock tree run with its timing and hold repair brought the count to 52,846, taps included, so the placed count lies near the plan. ``MAP_ENTRIES`` is therefore 512, the RTL default.

After the ring unit's last fixes the same synthesis gave 45,196 cells, 10,384 flops and 6,347 um2, with 25.6% LVT and 6 SLVT cells (the controller cells).
