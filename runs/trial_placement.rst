Trial placement and clock tree
==============================

The flow ran from synthesis to the trial clock tree (``make cts_trial``) on commit e05faa6 with ``MAP_ENTRIES`` 512, on 8 threads.

.. image:: cts_trial.png

Floorplan
---------

The core is 209.52 x 129.33 um (1.600:1) and the die 213.84 x 133.65 um, sized for 54% on the routed design from the synthesized area with allowances for scan, hold buffers and growth. The nine remote-bucket macros stand in the bucket row and the nine queue macros with the three loopback macros in the queue row, in N and FN face-to-face pairs. Utilization is 43.6% at the floorplan and 50.3% after the trial tree with repair, taps and macros included.

Placement
---------

Global routing of the placed design reported no overflow (16.3% of the routing resource used, 556,435 um of wire). Placed timing at SS, ideal clocks:

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk              9.3        0.0        0      -12.8    -4226.1      532
   ring_clk             56.7        0.0        0       -5.7       -7.7        2
   path_delay           22.9        0.0        0          -        0.0        0

The same figures hold in capture. Both clocks meet the stage target (no worse than -44 ps on ``core_clk`` and -50 ps on ``ring_clk``) with margin. The hold misses are the macro inputs' 50 ps hold before any hold repair.

Trial clock tree
----------------

Each tree is built from its controller's output with SLVT buffers and clock wires estimated on M5, the macro clock pins on the register tree. Latency is from the clock port at SS in func mode, over every sink behind the controller, the 42 macro clock pins included:

::

   clock      sinks macros gate_in occ_out  earliest    latest      mean    skew
   core_clk    7112     24    59.3   101.2     276.3     337.2     291.9    60.9
   ring_clk    3270     18    60.2   106.5     247.9     309.0     268.6    61.2

Insertion delay (337.2 and 309.0 ps against 350) and skew (60.9 and 61.2 ps against 80) are met. The controller's share is over its budget: 59 to 60 ps from the pin to the clock gate against 30, and 101 to 107 ps at the controller output against 90. The tree below the controller takes 236 and 203 ps, within its 260. The controller's own synchronizer flops, clocked ahead of the gate at about 48 ps, are not counted as tree sinks.

After the tree, the constraints were read again with propagated clocks and timing was repaired, setup at SS and hold at FF:

::

   group           setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   core_clk             10.1        0.0        0       10.1        0.0        0
   ring_clk             33.5        0.0        0       10.1        0.0        0
   scan_clk           9639.9        0.0        0       14.1        0.0        0

The design then held 52,846 cells (1,301 clock buffers, 7,354 taps), 2.6% SLVT.

Not run
-------

Routing, extraction, the whole sign-off run and the ir check were not run on this database. The trial's figures rest on the register files' typical-only Liberty with a 10% derate, so their macro paths are estimates.

Early sign-off
--------------

The first CI run of ``signoff run --early`` on the placed database failed ``sdc`` and ``exceptions``: the mode pins' case analysis had comments under three words, and ``scan_clk`` in func and capture, the fast clocks in shift and the scan ports outside shift had no stated limit. The comments now give the reason, and ``signoff/pbx.toml`` states those clocks at their own period and uncertainty and holds the scan ports to 350 ps outside shift. The rerun on the same database passed lock, placement, exceptions, constrained and sdc (31 of 31 items).
