Ponza-PBX specification
=======================

Ponza-PBX is the primitive bucket exchange of a four-die chiplet GPU. Each die has one instance. The block takes primitive records from the die's primitive setup unit, finds which dies own the screen tiles under each record's bounding box, and delivers a copy to every owning die. Copies for the local die go through a loopback bucket. Copies for the other three dies leave on a unidirectional die-to-die ring. Records that arrive from the ring, together with the loopback copies, are merged back into draw order and handed to the local binner.

The block is one flat level, ``pbx``, in ASAP7. It holds about 48,000 cells and 21 register-file macros and is signed off in functional, scan shift and at-speed capture modes. The ports, formats and protocol rules are in the interface document; this document gives the structure, the clocking, the floorplan and the budgets that the implementation follows.

Data path
---------

A record passes these units in order.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - Input register
     - CORE
     - Registers ``prim_valid`` and ``prim_data`` next to the north pins. ``prim_ready`` comes from a register.
   * - Tile bounds
     - CORE
     - Bounding box of the three vertices, converted to a column and row range of the map.
   * - Ownership map
     - CORE
     - ``MAP_ENTRIES`` two-bit owner fields in flops. Column and row range masks select the tiles under the box and an OR reduction over two stages gives a four-bit owner mask.
   * - Compactor and bucket writer
     - CORE
     - Packs the record into a 192-bit entry and writes it into every owning bucket in one cycle, with the watermark, marker and idle-refresh rules.
   * - Remote buckets (3)
     - CORE to RING
     - Two-clock FIFOs of 128 entries, each over three ``fakeregfile_128x64`` macros.
   * - Sender
     - RING
     - Reads the three remote buckets through three-entry prefetch buffers and prepares one local flit per cycle against credits.
   * - Ring stop
     - RING
     - R1 at the west edge decodes headers, R2 at the centre merges the local flit and the credit and hungry fields, R3 at the east edge drives the ring output.
   * - Receiver
     - RING
     - Writes arriving entries into the ingress queue of their source and returns credits for freed entries.
   * - Ingress queues (3)
     - RING to CORE
     - Two-clock FIFOs of 64 entries, each over three ``fakeregfile_64x64`` macros.
   * - Loopback bucket
     - CORE
     - FIFO of 128 entries over three ``fakeregfile_128x64`` macros.
   * - Merge
     - CORE
     - Reads four sources, each through a three-entry prefetch buffer and a head register, picks the oldest record with registered pairwise compares, and drives the binner link through a two-entry output buffer.

The ingest never stalls once a record is accepted. ``prim_ready`` is computed from every bucket's free count, with headroom for the records between the input register and the bucket write, so the link carries one record per core cycle while the buckets drain. The merge delivers one record per core cycle while the oldest record is present, and it consumes watermark and configuration entries at a head without costing an output slot.

Every macro read, in the sender and in the merge, goes through a three-entry prefetch buffer whose reads are issued from registered counts alone. A two-entry buffer issued from registered state gives a read only every other cycle after a pop and holds one source to 667 records per 1,000 cycles. Issuing the read from the same cycle's pop would put the four-way compare, the pointer increment and the macro's input setup on one path. The merge also needs the entry behind each head in a register one cycle early, to update its pairwise compares after a pop, so each merge source has a head register in front of its prefetch buffer. A watermark directly behind a record is taken from the prefetch buffer into the stored watermark while that record waits at the head or as it moves up, so it never holds the head in front of the next record. The merge pipeline model holds four entries per source for this reason, and with three it misses the rate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Macros
     - Write clock
     - Read clock
     - Words x bits
   * - Remote bucket, one per other die
     - ``fakeregfile_128x64``
     - 9
     - CORE
     - RING
     - 128 x 192
   * - Loopback bucket
     - ``fakeregfile_128x64``
     - 3
     - CORE
     - CORE
     - 128 x 192
   * - Ingress queue, one per other die
     - ``fakeregfile_64x64``
     - 9
     - RING
     - CORE
     - 64 x 192

Each store has its own wrapper. The kit's Verilog model of these macros has other port names and ORs the written data into the word, so the project has its own models that match the LEF and Liberty pins. The read is synchronous, with data 218 ps after the read clock edge, and every input needs 50 ps of hold at every corner. The Liberty is typical only, so these instances carry a 10% derate in every timing run, which makes the read access about 240 ps.

Each two-clock store is a FIFO with Gray-coded write and read pointers, each synchronized by two flops into the other domain. In functional mode these macros and the pointer synchronizers are the only crossings between CORE and RING.

The queue depth of 64 covers the credit round trip at one flit per ring cycle. A flit crosses at most three hops of 4 ring cycles, the write pointer takes about 3 core cycles to reach the merge, the freed read pointer about 3 ring cycles to come back, the receiver fills a credit field within 4 cycles, and the credit travels back over the remaining hops. The loop is under 40 ring cycles, so a sender with 64 credits never waits on a queue that has room. The bucket depth of 128 absorbs the difference between the core clock's 1.125 records per nanosecond and the ring's 1.0 flits per nanosecond for bursts of about 850 records to one remote die, because the watermarks for the other dies take about one ring slot in 32 and ``prim_ready`` keeps room for the records in flight.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source
     - Setup / hold uncertainty
   * - CORE_CLK
     - ``core_clk``
     - 888.888 ps
     - core PLL
     - 27 / 8 ps
   * - RING_CLK
     - ``ring_clk``
     - 1000 ps
     - fabric PLL, shared with the ring adapters
     - 30 / 8 ps
   * - SCAN_CLK
     - ``scan_clk``
     - 10 ns
     - tester, shift only
     - 200 / 8 ps

``core_clk`` and ``ring_clk`` are asynchronous to each other. Each passes through its own on-chip clock controller, which sits near the die centre at the root of its tree. The controller selects the PLL clock in functional mode, ``scan_clk`` in shift, and gates exactly two PLL-rate pulses per trigger in capture. Its functional path is one clock gate and one OR gate, both SLVT, whose enables come from registers. Each input of the OR gate comes from its own clock gate, and each gate's enable is registered in its own clock domain with a break-before-make handshake, so no runt pulse leaves the controller when the mode changes. The trigger, ``scan_trigger``, is asynchronous and is synchronized inside each controller.

The 350 ps insertion budget splits into 75 ps from the pin to the controller, 45 ps through it and 230 ps for the tree. The first plan gave 30, 60 and 260 ps. The controllers sit at the die centre, 56 um from the clock pins in the middle of the south edge, and each PLL clock passes a port buffer and a second buffer beside its controller, which keeps the clock pin slew of the controller's own flops within 60 ps at TT. That path costs about 69 ps at SS, where the controller itself costs about 40 ps. The trees use SLVT buffers, with up to 24 sinks under each leaf buffer. Skew is held to 80 ps over every sink of each fast tree, the 42 macro clock pins included, and a macro clock pin leads its registers by at most 15 ps at SS.

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS, func (release build, layout of 5afe395)
     - ``core_clk``
     - ``ring_clk``
     - Budget
   * - Pin to the controller's clock gate
     - 68.5 ps
     - 69.4 ps
     - 75 ps
   * - Controller output
     - 107.6 ps
     - 111.5 ps
     - 120 ps
   * - Earliest sink
     - 286.5 ps
     - 264.4 ps
     -
   * - Latest sink (insertion delay)
     - 335.8 ps
     - 328.6 ps (estimate)
     - 350 ps
   * - Skew over every sink
     - 49.3 ps
     - 64.3 ps (estimate)
     - 80 ps


Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Crossings
   * - func
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
     - bounded by ``set_max_delay``, no hold check
   * - shift
     - 1
     - 1
     - ``scan_clk`` on both trees
     - no chain crosses a domain
   * - capture
     - 1
     - 0
     - ``core_clk``, ``ring_clk``, one pulse pair each
     - bounded as in func, since the pairs share no phase

Every crossing between clock domains ends on the first stage of a synchronizer and is bounded with ``set_max_delay -ignore_clock_latency`` to the launching clock's period, at most one ring period, less the 80 ps skew target (808.9 ps from ``core_clk``, 920 ps from ``ring_clk`` and ``scan_clk``). A Gray pointer stays coherent only while its bits arrive within one period of the launching clock, and the bound leaves out the launching tree, whose skew the 80 ps covers.

Scan is full scan, with separate chains for each domain: eight CORE chains on ``scan_core_in`` and ``scan_core_out`` and four RING chains on ``scan_ring_in`` and ``scan_ring_out``. ASAP7 scan flops have no asynchronous reset, so every flop resets synchronously except the reset synchronizers and the controllers' own flops, which are not on chains. No chain ends on the first stage of a synchronizer.

Resets
------

Each domain has its own reset, ``core_rst_n`` and ``ring_rst_n``. Each reset request is synchronized into each clock domain on both edges, so no asynchronous clear reaches the functional logic. ``prim_ready`` is driven from a register and falls one cycle before the CORE logic is reset, so the primitive source and the block always agree on whether a transfer completed.

``ring_rst_n`` is the ring's reset. It is asserted at all four dies and their ring adapters together, because a ring that loses flits at one die cannot account for its credits. After it, every queue is empty and credits start again from configuration. A CORE reset is local to one die. It empties every two-clock FIFO on both sides before either side uses it again, the ring pass-through keeps running, and flits for this die are dropped with their credits returned. The receiver's count of owed credits is kept in the RING domain and survives a CORE reset, so the entries that the reset flushes from the ingress queues are credited back to their senders. The interface document gives the full behaviour at the ports.

Each two-clock store is emptied by a flush that the write side leads. Both sides step through the four flush states below in Gray order, and each side takes a normal step only once it has seen the other side's last step. The pointers are held at zero in CLEAR and RELEASE.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Pointers
     - Step under the side's own reset
   * - RUN
     - 00
     - counting
     - to STOP
   * - STOP
     - 01
     - not held
     - stays
   * - CLEAR
     - 11
     - held at zero
     - to STOP
   * - RELEASE
     - 10
     - held at zero
     - to RUN, then STOP, never ready

A reset of one domain alone takes that side one Gray step at a time to STOP and holds it there, so the other side's synchronizer never sees two bits change at once. The other side follows to STOP, and the flush runs once the reset has ended. Inside the store every reset pulse is held for at least 8 cycles of the side's own clock, because a shorter pulse can end while the other side still acts on a state that it saw before the reset, and the flush would then clear one side while the other is ready. The 8 cycles cover the round trip through the state synchronizers for the two fast clocks, whose periods differ by 12.5%. Longer resets are not lengthened.

From any power-up state, the flush states are defined after two reset cycles and the reset hold after eight, so every control register of the stores is defined while the power-up reset lasts, except the pointers. These are set to zero by the flush that follows the reset, before either side is ready. In a four-state simulation no control output is unknown after the power-up reset (``make sim-reset``).

Floorplan
---------

The outline is 1.6:1, long east to west, sized so that standard cells and macros fill 54% of the core on the routed design. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Contents
     - Clock
   * - Ingest
     - input registers under the north pins, tile bounds, map, compactor, bucket write registers
     - CORE
   * - Bucket row
     - 9 remote bucket macros
     - write CORE, read RING
   * - Ring band
     - R1 at the west edge, R2 with sender and receiver at the centre, R3 at the east edge, both controllers
     - RING
   * - Queue row
     - 9 ingress queue macros and 3 loopback macros
     - write RING or CORE, read CORE
   * - Merge
     - prefetch buffers, tag compare, output buffer under the south pins
     - CORE

The loopback sits in the queue row, beside the merge, because the merge's read path is tighter than the bucket writer's, which has a whole cycle for the trip across the ring band. Macro pins are all on one vertical edge, on M4, so macros stand in N or FN orientation only, in face-to-face pairs that share a pin channel. The channels also hold the hold buffers of the macro inputs. The ring input pins are on the west edge, the ring output pins and ``ring_error`` on the east edge, and the clock, reset, strap and test pins in the middle of the south edge. The 224-bit ring stages cross the die on M5 to M7.

Power grid
~~~~~~~~~~

The package feeds each rail from bumps on a 40 um square pitch, with VDD and VSS offset by 20 um in x and in y, so each rail has 15 bumps over the die. Sign-off takes its feed points as pad-sized shapes (20 um) on the M9 straps under those bumps. The static drop must stay within 2% per rail at SS (12.6 mV). The specification takes 1.5 mW for each macro, but sign-off takes each register file's power from its Liberty, about 5.9 mW at the workload, so the grid is designed for the larger current: about 155 mW in all, 246 mA per rail and 16 mA per bump, of which each register file draws 9.4 mA through the M4 rails of an 8.36 x 33.6 um footprint.

The sheet resistances are 0.46 ohm on M5, 0.38 on M6 and 0.40 on M7 to M9, and a cut costs 11.8 ohm on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. The grid is sized layer by layer from these figures.

.. list-table::
   :header-rows: 1

   * - Layers
     - Straps per rail
     - Reason
   * - M1, M2
     - follow-pin rails on every row
     - the cells' own rails; each row carries under 1 uA per um
   * - M5, M6
     - 0.12 um and 0.288 um on a 5.4 um pitch
     - at most 2.7 um of M2 rail to a via stack
   * - M7
     - 0.544 um on a 10.8 um pitch
     - at most 5.4 um of M6 to an M7 strap
   * - M8, M9
     - 2 um, the kit's widest line, on a 6 um pitch
     - 1.2 ohm per square in each direction, so that a bump's 16 mA spreads within about 1.5 mV
   * - Over each register file
     - M5 on a 1.35 um pitch, M6 on 2.7 um, M7 on 5.4 um
     - the register file's 9.4 mA reaches M7 within 1.35 um of M6

With the core grid alone, the nearest M7 strap could lie 10 um from a register file, so each M6 strap over it carried about 1.6 mA through 13 ohm, which is 20 mV. This is why the grid over the register files is the main term and the bump spreading on M8 and M9 the second. Signal routing stays on M1 to M7, and the grid takes about a tenth of M7 outside the register files.

.. list-table::
   :header-rows: 1

   * - Grid, on the first full pass's routed database
     - VDD
     - VSS
   * - First pass: M8 and M9 of 1.6 um on 16.2 and 21.6 um, M7 on 21.6 um (186 mW, with 1.5 mW added to each macro)
     - 8.43%
     - 9.09%
   * - M8 and M9 of 2 um on 6 um, M7 on 10.8 um
     - 2.11%
     - 2.14%
   * - and the grid over each register file, half of the M9 straps drawn
     - 1.16%
     - 1.22%
   * - and every M9 strap drawn, the grid of the flow
     - 0.90%
     - 0.95%

Each row is signoff's ``ir`` check at the Liberty power (155 mW) on the routed database of the first full pass with the grid rebuilt, except the first, which is that pass's own run.

Budgets
-------

All figures are at SS, 0.63 V and 100 C, with a 5% derate on cells and nets.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - CORE cycle
     - about 820 ps
     - (888.9 - 27) / 1.05
   * - RING cycle
     - about 924 ps
     - (1000 - 30) / 1.05
   * - Primitive input, north
     - about 465 ps, pin to register
     - 888.9 - 350 - 27, less setup and derate
   * - Binner output, south
     - about 440 ps, register to pin
     - 888.9 - 400 - 27, less derate
   * - Ring input west, ring output east
     - about 445 ps inside
     - 1000 - 500 - 30, less setup and derate
   * - Pass-through
     - three stages, about 95 um apart, one RING cycle each
     - 4 RING cycles from launch upstream to capture downstream
   * - Bucket read to prefetch register
     - 240 ps macro access, then the register; the 3:1 flit mux starts from registers
     - 218 ps plus the 10% derate
   * - Merge head registers to output buffer
     - registered compare results, 4:1 mux of 192 bits
     -
   * - Insertion delay
     - 350 ps
     - 75 pin to controller, 45 controller, 230 tree
   * - Skew
     - 80 ps over every sink of each fast tree
     -

The macros' 50 ps hold at FF is met with hold buffers, about two on each of some 1,700 to 3,000 macro inputs, so 3,300 to 6,000 cells belong to them and the pin channels leave room for them. Cells are LVT and RVT, with SLVT on the controllers, the clock trees and critical paths, and on no more than 25% of all cells.

Verification
------------

The reference model (``model/pbx_ref.py``) is the executable form of the interface document. Two Murphi models check the ordering protocol and the merge pipeline; the protocol models document says what each covers and leaves out. The self-checking top-level testbench is written from the interface document alone. Its sustained workload run prints ``FIGURE prim_per_kcycle``, ``FIGURE bin_per_kcycle`` and ``FIGURE ring_per_kcycle`` (transfers in 1,000 steady-state cycles of the link's own clock) and ``FIGURE pass_cycles`` (the longest pass-through seen, in RING_CLK cycles).
