Ponza-PBX integration
=====================

``pbx`` is one flat hard block in ASAP7, one instance on each of the four dies. It takes primitive records on the north edge, hands the die's own records to the binner on the south edge, takes ring flits from the upstream die on the west edge and sends flits to the downstream die on the east edge. The clock, reset, strap and test pins stand in the middle of the south edge. The block has its own clock controllers and trees, so you bring each clock to its pin and the block distributes it.

Every table of figures names its run in its title. The figures come from the release 1.1 build, the sign-off build by ``make signoff`` in a clean checkout brought to commit c2a60c8, whose layout is that of release 1.1 with the clock ECO stage (``eco_clock``) added after ``eco_last`` (``runs/release_1_1.rst``). A figure that depends on the register files' abstract or on their typical-only Liberty is marked as an estimate. Release 1.1 keeps the pins, the floorplan, the clock controllers and the bump plan of release 1.0, and the pin positions, the outline and the bump plan below were checked again on the release 1.1 build. The timing models and the abstract in ``views/`` come from the release 1.3 layout (``runs/release_1_3.rst``), whose pins and outline are those of release 1.1.

Outline and pins
----------------

The die is 207.36 x 129.60 um (1.600:1), with the origin at its south-west corner. The core is 203.04 x 125.28 um, inset 2.16 um on every side. Every signal pin stands on the die edge. Pins on the north and south edges are on M5 (0.024 x 0.192 um), pins on the west and east edges on M4 (0.192 x 0.024 um). Within a bus the bits run in order, bit 0 at the west end or the south end.

.. list-table:: Signal pins, ``final.def`` of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Pins
     - Edge
     - Layer
     - Count
     - Position along the edge (um)
   * - ``prim_valid``, ``prim_ready``
     - north
     - M5
     - 2
     - x 12.684 and 13.404
   * - ``prim_data[255:0]``
     - north
     - M5
     - 256
     - x 14.076 to 194.700, about 0.71 um apart
   * - ``bin_valid``, ``bin_ready``
     - south
     - M5
     - 2
     - x 12.780 and 13.644
   * - ``bin_data[94:0]``
     - south
     - M5
     - 95
     - x 14.556 to 97.980, about 0.89 um apart
   * - clock, reset, strap, test and scan pins
     - south
     - M5
     - 34
     - x 100.524 to 106.860, 0.192 um apart (next table)
   * - ``bin_data[191:95]``
     - south
     - M5
     - 97
     - x 109.404 to 194.604, about 0.89 um apart
   * - ``ring_in_flit[223:0]``
     - west
     - M4
     - 224
     - y 42.252 to 85.212, about 0.192 um apart
   * - ``ring_out_flit[223:0]``
     - east
     - M4
     - 224
     - y 42.204 to 85.020, about 0.192 um apart
   * - ``ring_error``
     - east
     - M4
     - 1
     - y 85.212

.. list-table:: Pins in the middle of the south edge, ``final.def`` of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Pins
     - x (um)
   * - ``core_clk``, ``ring_clk``, ``scan_clk``
     - 100.524, 100.716, 100.908
   * - ``core_rst_n``, ``ring_rst_n``
     - 101.100, 101.292
   * - ``die_id[0]``, ``die_id[1]``
     - 101.484, 101.676
   * - ``test_mode``, ``scan_en``, ``scan_trigger``
     - 101.868, 102.060, 102.252
   * - ``scan_core_in[7:0]``
     - 102.444 to 103.788
   * - ``scan_core_out[7:0]``
     - 103.980 to 105.324
   * - ``scan_ring_in[3:0]``
     - 105.516 to 106.092
   * - ``scan_ring_out[3:0]``
     - 106.284 to 106.860

The ring pins stand at the height of the ring band, between the two macro rows, so that the three ring stages cross the die in a straight line. ``flow/floorplan.tcl`` places every pin, and a new outline or ring band moves them. Take the positions from the LEF of the build that you integrate.

Clocks
------

``core_clk`` (888.888 ps, core PLL) and ``ring_clk`` (1000 ps, fabric PLL, shared with the ring adapters) are asynchronous to each other. ``scan_clk`` (10 ns) comes from the tester and is used in shift only. Each clock port is buffered at its pin (``BUFx12_ASAP7_75t_SL``). ``core_clk`` and ``ring_clk`` then pass a second ``BUFx12_ASAP7_75t_SL`` beside their clock controllers at the die centre and go from there through their own trees. ``scan_clk`` reaches both controllers, through one such buffer beside each, and drives both trees in shift. The test modes and the controllers are described in ``doc/dft_controller_note.rst``.

The port budgets below count from the mean clock arrival at the port registers, so that arrival is the insertion delay that you balance your clock tree against. Your registers that exchange data with the block should see the clock at about that time.

.. list-table:: Mean clock arrival at the port registers, from the clock pin, ``clocks`` figures of ``signoff``, release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - ``core_clk``
     - func, capture
     - 283.9 ps
     - 222.2 ps
     - 189.0 ps
   * - ``ring_clk``
     - func, capture
     - 263.9 ps
     - 206.8 ps
     - 176.2 ps
   * - ``scan_clk``
     - shift
     - 273.8 ps
     - 214.9 ps
     - 183.1 ps

Outside its own modes each clock reaches only the controllers' own flops, at 64.9 ps (``core_clk``) and 62.4 ps (``ring_clk``) in shift and 61.7 ps (``scan_clk``) in func and capture, at SS (``clocks`` figures of the release 1.1 build).

.. list-table:: Clock trees at SS in func and capture, ``check-clock-tree`` on the final database of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``ring_clk``
     - Budget
   * - Sinks (register-file clock pins among them)
     - 7,207 (24)
     - 3,282 (18)
     -
   * - Pin to controller
     - 69.9 ps
     - 68.0 ps
     - 75 ps
   * - Controller output
     - 108.6 ps
     - 110.2 ps
     - 120 ps
   * - Earliest sink
     - 286.1 ps
     - 262.1 ps
     -
   * - Latest sink
     - 344.9 ps, a flop
     - 323.9 ps, a flop
     - 350 ps
   * - Skew over every sink
     - 58.8 ps
     - 61.7 ps
     - 80 ps
   * - Skew over the flops alone
     - 58.8 ps
     - 61.7 ps
     -

The earliest and the latest sink of both trees are flops. The register-file clock pins, whose arrival is an estimate because their capacitance comes from the typical-only model, lie 2.6 to 33.6 ps after the mean flop in the CORE tree and from 8.1 ps before to 38.2 ps after it in the RING tree. Both trees meet the insertion and skew budgets. The CORE tree has five buffer levels below its controller (1 ``BUFx16f``, 2, 4 and 16 ``BUFx12``, 32 ``BUFx16f``) and 324 leaf buffers, 300 ``BUFx8`` on flops and 23 ``BUFx4`` and one ``BUFx8`` on the register-file clock pins. The clock ECO stage added one ``BUFx12`` on the fifth level. It stands beside the driver of ``clknet_5_19__leaf_core_clock_root`` and feeds the clock buffers of three register-file clock pins alone (``wclk`` and ``rclk`` of the loopback bucket's first register file and ``rclk`` of ingress queue 2's third). The RING tree has four levels (1 ``BUFx16f``, 2 and 8 ``BUFx12``, 16 ``BUFx16f``) and 158 leaf buffers, 140 ``BUFx8`` on flops and 14 ``BUFx8``, 2 ``BUFx4``, one ``BUFx12`` and one ``BUFx16f`` on the register-file clock pins. Every tree buffer is SLVT (``final_func.clock_structure.txt`` and ``final.def``). At TT the controllers' own flops see a clock slew of at most 19.1 ps and no flop clock pin exceeds the 60 ps limit. The worst flop clock pin sees 43.8 ps (``ring_out_flit[222]``, an output register on the east edge). The worst register-file clock pin, the ``rclk`` of bucket 2's third register file, sees 62.2 ps (estimate), over the limit (see the open items). These slews come from ``signoff``'s timing of the release 1.1 build.

Port budgets
------------

Each budget is the delay that the path outside the block may take, counted from the clock edge at the block's mean port register arrival. An input may arrive up to that budget after the edge and must not change before it. An output is valid that long before the next edge and does not change before the edge. The block assumes every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. Capture is timed exactly as func.

.. list-table:: Port budgets (constraints) and worst slack at the ports in func, ``signoff`` timing of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1
   :widths: 26 8 12 20 17 17

   * - Ports
     - Edge
     - Clock
     - Outside the block
     - Setup slack, SS
     - Hold slack, FF
   * - ``prim_valid``, ``prim_data`` (in)
     - north
     - ``core_clk``
     - 350 ps
     - +291.5 ps
     - +13.1 ps
   * - ``prim_ready`` (out)
     - north
     - ``core_clk``
     - 350 ps
     - +304.3 ps
     - +78.3 ps
   * - ``bin_ready`` (in)
     - south
     - ``core_clk``
     - 400 ps
     - +41.6 ps
     - +16.3 ps
   * - ``bin_valid``, ``bin_data`` (out)
     - south
     - ``core_clk``
     - 400 ps
     - +242.2 ps
     - +40.1 ps
   * - ``ring_in_flit`` (in)
     - west
     - ``ring_clk``
     - 500 ps
     - +182.4 ps
     - +11.8 ps
   * - ``ring_out_flit``, ``ring_error`` (out)
     - east
     - ``ring_clk``
     - 500 ps
     - +77.2 ps
     - +42.3 ps
   * - ``scan_core_in`` / ``scan_core_out``
     - south
     - ``core_clk``
     - 350 ps
     - +267.2 / +261.0 ps
     - +15.5 / +51.7 ps
   * - ``scan_ring_in`` / ``scan_ring_out``
     - south
     - ``ring_clk``
     - 500 ps
     - +155.1 / +242.4 ps
     - +13.6 / +68.0 ps
   * - ``core_rst_n``, ``ring_rst_n``, ``scan_trigger``, ``die_id``
     - south
     - none
     - 888 ps bound inside, no hold
     - +724.0, +756.9, +814.6, +49.5 ps
     -

``bin_ready`` has the least setup margin, 41.6 ps, so the binner must drive it within its 400 ps and no later. In shift every port is timed against ``scan_clk`` with 4 ns outside instead, which the tester timing in ``doc/dft_controller_note.rst`` turns into windows at the pins.

Resets
------

Each domain has its own active-low reset. ``core_rst_n`` resets this die's CORE logic and is local to the die. ``ring_rst_n`` is the ring's reset and must be asserted at all four dies and their ring adapters together, because a ring that loses flits at one die cannot account for its credits. Both may be asserted at any time, asynchronously, and are synchronized into both domains on both edges. Each must stay low for at least 8 cycles of both fast clocks.

At power-up the clock controllers pass no clock for up to 11 PLL cycles. Bring the block up in this order:

1. Strap ``die_id``, and hold ``test_mode``, ``scan_en`` and ``scan_trigger`` low.
2. Start ``core_clk`` and ``ring_clk`` with both resets low. ``scan_clk`` may stay stopped low.
3. Keep both resets low for at least 20 cycles of each fast clock after the clocks start, then release them, ``ring_rst_n`` at all four dies together.
4. ``prim_ready`` rises at most 32 ``core_clk`` cycles after the later release.
5. From the 19th ``ring_clk`` edge after both resets of a die have risen, have the ring adapters send that die a credit configuration flit and write its map (below) before the first record. After every CORE reset, the primitive source sends a marker before any record.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect seen from outside
   * - ``core_rst_n``
     - ``prim_ready`` falls by the fourth ``core_clk`` edge and no record is accepted until it rises again. ``bin_valid`` falls by the fifth ``core_clk`` edge. The remote buckets and ingress queues of this die are emptied on both sides, and the ring stop keeps passing flits through. Entry flits for this die are dropped, and their records and watermarks are credited back to their senders, as are the entries that the reset flushed. Credit counters, the ring stages, ``ring_error`` and the map keep their state.
   * - ``ring_rst_n``
     - From the fourth ``ring_clk`` edge, the ring stages send all-zero flits and discard what arrives. Credit counters and owed credits become zero, ``ring_error`` is cleared, and the remote buckets and ingress queues are emptied. ``prim_ready`` is low while the reset lasts. The loopback bucket, the ingest and the map keep their state. Credits stay at zero until a credit configuration flit arrives.

A reset of one domain alone empties each two-clock store by a flush that takes each side one Gray step at a time, so the other domain never sees two state bits change at once. After the power-up reset every control register is defined, whatever its power-up value. The specification gives the flush, and the interface document the full behaviour at the ports.

Die number
----------

``die_id[1:0]`` is the number of this die on the ring. Tie it to a constant, a different value at each of the four dies. Number the dies in ring order, so that the ``ring_out_flit`` of die ``d`` feeds the ``ring_in_flit`` of die ``(d + 1) mod 4``. The interface document assumes this order when it calls remote bucket 0 the bucket of the next die downstream. ``die_id`` must be stable before either reset is released and must never change afterwards. It is a static input, timed only against an 888 ps bound.

Ring adapters and configuration
-------------------------------

The upstream die's ring adapter faces the west edge and drives ``ring_in_flit``. The downstream die's ring adapter faces the east edge and takes ``ring_out_flit``, and ``ring_error`` leaves next to it. Each adapter register that launches into the block or captures from it runs on the fabric PLL's ``ring_clk`` and has the 500 ps budget above. Every ``ring_clk`` cycle carries one flit in each direction, idle or not. A flit passes through the block in exactly 4 ``ring_clk`` cycles, from launch upstream to capture downstream.

The block is configured in band, by flits that the ring adapter inserts into idle slots. The block never sends either kind itself.

.. list-table:: Configuration packets
   :header-rows: 1
   :widths: 22 38 40

   * - Packet
     - Contents
     - When
   * - Credit configuration flit (flit kind 2)
     - The credit count toward each other die, 7 bits each in entry bits 6:0, 14:8, 22:16 and 30:24 for dies 0 to 3. A value above 64 counts as 64, and the value for the die's own number is ignored.
     - After every ring reset, from the edge given in step 5 above, before any die may send. The sender's counters stay at zero until it arrives.
   * - Map configuration entry (entry kind 2, in an entry flit)
     - A base index, a multiple of 64, and 64 owner fields of 2 bits. Eight entries write the 512-entry map.
     - Before the first record, and later only while all four primitive links are idle and every bucket and queue is empty, so that all dies switch maps at the same point in draw order.

Both kinds need a source die other than the destination, cost no credit and earn none. A map configuration entry travels in the ingress queue of the flit's source, like any entry. The bit layouts are in the interface document.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are the M9 straps of each net. In the release 1.1 build (``final.def``) these are 34 straps per net, 2 um wide on a 6 um pitch, from y 2.151 to 127.449 um, the ``VDD`` straps centred at x 6.16 + 6 k um and the ``VSS`` straps at x 3.16 + 6 k um (k from 0 to 33). Take them from the LEF (``views/pbx.lef``) and the feed points from ``signoff/pbx.power.toml``.

The package feeds each rail from bumps on a 40 um square pitch, the ``VSS`` grid offset from the ``VDD`` grid by 20 um in x and in y. ``scripts/power_sources.py`` centres both grids on the die and feeds each bump along the M9 straps of its net under a 20 um pad, at points 1 um apart. ``make power-sources`` writes these feed points to ``signoff/pbx.power.toml``, which the IR drop check of ``signoff`` reads. In the release 1.1 build ``check-power-sources`` found the committed feed points equal to those that ``final.def`` gives.

.. list-table:: Bumps over the block, ``check-power-sources`` on ``final.def`` of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
     - Feed points
   * - ``VDD``
     - x 13.68 + 40 i, y 14.8 + 40 j
     - 15 (i from 0 to 4, j from 0 to 2)
     - 1,008
   * - ``VSS``
     - x 33.68 + 40 i, y 34.8 + 40 j
     - 15 (i from 0 to 4, j from 0 to 2)
     - 1,008

Your bump array must put the bumps of each rail at these positions over the block. If it does not, write the feed points again from your bump positions and run the IR drop check again.

The block's share of the IR drop limit is 2% per rail at SS (12.6 mV at 0.63 V), measured from ideal supplies at the feed points. The drop in the bumps, the package and any grid of yours above M9 adds to it and must come out of the chip's own budget.

.. list-table:: Power and static IR drop at SS on the workload, ``signoff`` of the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power
     - 150.0 mW (estimate), of which 123.7 mW in the register files and 7.5 mW in the clock
     -
   * - Static drop, ``VDD``
     - 0.87%, 5.5 mV (estimate)
     - 2%
   * - Static drop, ``VSS``
     - 1.04%, 6.5 mV (estimate)
     - 2%

The worst drop on ``VDD`` lies at a register file of ingress queue 0, and on ``VSS`` at a buffer of the RING clock tree (``clkbuf_3_2_0_ring_clock_root``, at x 50.76, y 70.2 um). The register files' power comes from their typical-only Liberty alone, about 5.9 mW each at the workload, so power and drop are estimates. ``VDD`` stays under half the limit, and ``VSS`` lies just above it.

Routing layers
--------------

.. list-table:: Layers, ``flow/floorplan.tcl``, ``flow/config.mk`` and the wire lengths of ``signoff``, release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Layer
     - Signals
     - Power grid
   * - M1
     - pin access only
     - follow-pin rails
   * - M2
     - 116,324 um
     - follow-pin rails
   * - M3
     - 148,844 um
     -
   * - M4
     - 136,196 um, west and east pins, register-file pins
     -
   * - M5
     - 54,980 um, north and south pins
     - 0.12 um straps every 5.4 um, every 1.35 um over the register files
   * - M6
     - 92,974 um
     - 0.288 um straps every 5.4 um, every 2.7 um over the register files
   * - M7
     - 12,823 um
     - 0.544 um straps every 10.8 um, every 5.4 um over the register files
   * - M8
     - none
     - 2 um straps every 6 um
   * - M9
     - none
     - 2 um straps every 6 um, the supply pins

The block uses every layer from M1 to M9, so keep your own wiring off the block and connect to it only at its pins and its M9 straps.

Timing models
-------------

Each mode has a late and an early Liberty model of ``pbx`` at each corner (``views/pbx_MODE_CORNER_late.lib`` and ``views/pbx_MODE_CORNER_early.lib``). Read the pair of the mode and corner that you time, the late model with ``read_liberty -max`` and the early one with ``read_liberty -min``, and time the top level with propagated clocks. The two models carry the same setup, hold and clock tree arcs. Only their clock-to-output arcs differ, the late model giving the latest arrival at each output and the early model the earliest, so your hold checks on paths from the block's outputs use the early model.

The models bound the block's timing as ``signoff`` times it, with the 5% OCV derate, the 10% derate of the register files, the extracted SPEF and propagated clocks, one corner at a time. Every figure counts from the clock edge at the block's clock pin and includes the block's own tree. At every one of the 935 signal pins a setup or hold requirement is no smaller than the flat one, a latest clock-to-output no earlier and an earliest one no later than the flat arrival, with 4 fF on each output. Each arc also bounds the same timing without the driving cell that the constraints put on the clock ports, so the arcs stay bounds when your clock driver takes its place. ``make views`` compares both models with the flat timing at every port, from the Liberty text and from OpenSTA at a stand-in top level that reads the pair with ``-max`` and ``-min``, and fails on any arc that is kinder.

.. list-table:: Smallest margin of the models over the flat timing at any port, ps, ``make views`` in the release 1.1 build (layout of c2a60c8)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup requirement
     - +5.7
     - +3.8
     - +2.5
   * - Hold requirement
     - +0.001
     - +0.001
     - +0.001
   * - Latest clock-to-output
     - +0.008
     - +0.005
     - +0.004
   * - Earliest clock-to-output
     - +5.7
     - +3.8
     - +2.6

The table holds the smallest margin over the three modes. The hold requirements equal the signed-off timing, rounded outward by 1 fs, and the latest clock-to-output lies just above it. The setup requirements and the earliest clock-to-output come from the timing without the clock port driver, which is that much stricter.

``core_rst_n``, ``ring_rst_n``, ``scan_trigger`` and ``die_id`` carry setup arcs that hold their data delay and setup time without the clock insertion, as the 888 ps bound counts them. Time them at the top with ``set_max_delay 888 -ignore_clock_latency`` and ``set_false_path -hold``, as the block does, and OpenSTA takes the arc as the check margin. The 85 reserved ``prim_data`` bits have no arcs, nor have ``test_mode`` and, outside shift, ``scan_en``, which the constraints hold by case analysis. In the shift models ``scan_en`` is timed on ``scan_clk`` like the other shift inputs.

You add at the top your clock drivers and trees up to the clock pins, the load on each output, the driver of each data input (the requirements hold for the ``BUFx4_ASAP7_75t_R`` edge of the constraints), and the OCV and clock uncertainty of your own paths. The models hold none of the block's clock uncertainty. An output arc is indexed by the whole load of its net, the pin's own capacitance plus yours, and it was compared with the flat timing at 4 fF outside only. ``views/README.rst`` gives the arcs, the rules for each kind of port and the comparison in full.

Hand-off files
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 36 18 16

   * - View
     - File
     - Target
     - Committed
   * - Layout, GDS
     - ``build/pbx/final.gds``
     - ``make gds``
     - no
   * - Layout, DEF
     - ``build/pbx/final.def``
     - ``make final``
     - no
   * - Abstract LEF
     - ``build/pbx/views/``
     - ``make views``
     - ``views/``
   * - Liberty timing models, late and early, func, shift and capture at SS, TT and FF
     - ``build/pbx/views/``
     - ``make views``
     - ``views/``
   * - Netlists, with and without supply pins
     - ``build/pbx/views/``
     - ``make views``
     - no
   * - SPEF at SS, TT and FF
     - ``build/pbx/views/``
     - ``make views``
     - no
   * - SDC for each mode
     - ``build/pbx/views/``
     - ``make views``
     - no
   * - Mode constraints as signed off
     - ``constraints/pbx_func.sdc``, ``pbx_shift.sdc``, ``pbx_capture.sdc``, ``pbx_common.sdc``
     -
     - yes
   * - Scan chain order
     - ``build/pbx/scan_chains.txt``
     - ``make scan``
     - no
   * - Power feed points
     - ``signoff/pbx.power.toml``
     - ``make power-sources``
     - yes

The committed mode files take ``at_mean_arrival`` from the ``signoff`` installation (``/opt/signoff/sdc.tcl``).

``make views`` builds every view from the final database (``build/pbx/final.*``) into ``build/pbx/views/``, and ``make views-update`` copies the LEF and Liberty files into ``views/``. The committed files were written by ``make views`` from the release 1.3 layout (layout of 3d941ca), and ``signoff``'s ``rebuilt`` check of that build held them equal to its own rebuild. The register files have no layout in the PDK, so they stay empty cells in the GDS and you must merge their layouts (``fakeregfile_128x64`` and ``fakeregfile_64x64``) into your stream. They have a typical Liberty only, so every arc of the timing models that passes through a register file is an estimate. The PDK has one set of RC rules, so the SPEF files of the three corners hold the same parasitics.

Open items
----------

``signoff`` gives the release 1.1 build ``SIGNOFF PASS``, with 29 checks passed and none failed. Five checks had nothing to judge (``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``). The worst setup slack is +10.6 ps, in func and capture at SS from ``u_merge.buffer_tag[16]`` to ``u_merge.u_compare.older[5]``, and the worst hold slack +9.8 ps at FF. The worst data pin slew is 293.4 ps at SS and 307.4 ps at FF, against 320 ps.

Of the project's own checks in ``make signoff``, every check of the layout, every simulation and every fault run passed (25 of 25). ``check-clock-tree`` passes with 344.9 ps of CORE insertion against 350 ps, where the release 1.1 layout before the clock ECO stage read 354.1 ps at a register-file clock pin (``runs/release_1_1.rst``, section Own checks). ``sim-scan`` shifts all 12 chains as listed and finds the 80 spare scan flops off the chains. The fault run of the scan simulation (``make sim-scan-fault``) fails on its fault as it must, with 358 wrong bits on ``ring2``, and the fault run of the netlist simulation (``make sim-netlist-rates-fault``) fails on its swapped ``ring_out_flit`` bits as it must.

One miss remains inside the block. The ``rclk`` pin of bucket 2's third register file (``g_bucket[2].u_bucket.g_bucket_store.u_store.g_slice[2].u_macro``) sees 62.2 ps of clock slew at TT (estimate), against the 60 ps limit. ``signoff``'s ``clocks`` check counts the clock pins of the 10,491 flops only and leaves it out.
