Slew ECO stage
==============

The closure pass (``closure_pass.rst``) missed two slew limits on wires that no repair had seen: 81.0 ps of clock pin slew at TT on 27 pins (limit 60) and 432.6 ps on one data net at SS (limit 320). The stage ``eco_slew`` repairs both on the ECO's own extraction. This record follows it from its first run to the form that the signed-off build uses. Every run here started from the same ECO database: the closure pass's ``eco.odb`` and ``eco.spef``, which a clean build of the later commits reproduces exactly (the route stage's extraction of the clean run below is byte for byte the closure pass's, past its date line).

First run, commit a1bd68e
-------------------------

Recorded in ``closure_pass.rst``. It split each clock leaf over 60 ps at SS at the median of its sinks, upsized 16 macro clock buffers, repaired the data net and 36 hold endpoints, and routed the changed nets. The new leaf nets were made before the incremental global route started, so they got no guides and stayed unrouted (``routing``, ``lvs`` and ``parasitics`` failed on them). Fixed in d49b239.

Route fixed, commit d49b239, judged by signoff
----------------------------------------------

The fixed stage ran on a scratch copy of the ECO database (router: 0 violations, the three new nets routed with 13 pins each). That database was taken through ``final`` and ``gds`` and judged with ``signoff run signoff/pbx.toml --only clocks,electrical,parasitics,slack``:

::

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row pbx:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.001142 ns, g_bucket[1].u_bucket.rd_count[2]$_SDFF_PN0_/QN to ...g_slice[0].u_macro/ren_in
           fail hold/shift/FF: -0.007199 ns, g_bucket[0].u_bucket.u_write_pointer_sync.g_bit[3].u_sync.data_in$_SDFF_PP0_/QN to ...first_stage$_DFF_P_/D; 7 of 22256 endpoints miss
   FAIL  clocks       slew/func/TT: 86.343 ps (at most 60), u_ring.u_sender.g_bucket[1].u_prefetch.keep_data[289]$_DFFE_PN_/CLK; 3 of 10331 pins over

The data slew was met, and its pending row was removed (696693d). Two causes remained.

Hold. The new leaves and the larger macro clock buffers move clock arrivals, and before the route their wires are estimates. The stage repaired functional hold before routing and shift hold not at all. On its routed extraction the flow's own report read the same misses as ``signoff`` (-1.1 ps in func and capture, -7.2 ps in shift, all at FF, on RING paths into the buckets' synchronizers and a register file's read enable). The stage now runs in three sessions (commit e441a58): the split pass as before, ending in ``eco_slew_split.spef``; a shift pass that repairs hold on that extraction with the input port nets held whole; and a func pass that repairs functional hold and routes the hold buffers of both. On the same scratch database the shift pass inserted 38 hold buffers (hold -7.2 to +10.0 ps) and the func pass 1 (func hold +9.6 to +10.0 ps, setup +7.1 ps), before routing.

Clock slew. The three pins over were the sinks of ``clkbuf_leaf_97`` of the RING tree that its median cut had kept: three ``g_bucket[1]`` prefetch registers at x = 103 to 109 um, 55 um from the leaf buffer at x = 164 um, which had the other 21 sinks within 15 um of it. The cut had moved the 12 sinks next to the buffer to the new leaf and left the far ones on the old one, at 91.8 ps at SS. On the ECO's extraction, every leaf of 24 sinks that spans up to 56 um (half perimeter) reads 47 ps or less at SS, and the three over 60 ps span 80, 83 and 117 um. The split now cuts along the cluster's longer side where the larger group's span is smallest, and cuts again until no group spans more than ``CLOCK_LEAF_SPAN_UM`` (40 um). The group nearest the leaf buffer keeps it, each other group gets a new leaf, and each leaf buffer stands at its group's centre (commit 7e72efb). On the same database:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks over 60 ps at SS before
     - Leaves after (sinks)
     - Spans after, um
   * - ``clkbuf_leaf_67_ring_clock_root``
     - 63.4 ps, span 83.1 um
     - 2 (16, 8)
     - 23.2, 7.7
   * - ``clkbuf_leaf_69_ring_clock_root``
     - 87.6 ps, span 80.2 um
     - 2 (11, 13)
     - 11.3, 9.0
   * - ``clkbuf_leaf_97_ring_clock_root``
     - 85.5 ps, span 116.5 um
     - 3 (3, 13, 8)
     - 6.1, 9.9, 5.3

With placement estimates for the new wires, no sink of these leaves read over 27 ps. The routed figures are the clean run's.

The macro clock pins read up to 59.1 ps at SS after the upsizing (the ``u_loopback`` store's macros, whose buffers were under 60 ps before and kept their size); ``signoff`` passed them at TT.
