Protocol models
===============

The ordering protocol of ``doc/interface.rst`` is checked with two Murphi models before the merge and ring RTL is written. ``model/pbx_messages.m`` follows entries, watermarks, credits and configuration round a ring of dies, and ``model/pbx_merge.m`` follows one die's merge cycle by cycle. Both are explicit-state models for rumur, so every reachable state at the chosen sizes is visited. The sizes are scaled far below the RTL and are listed with each model.

Running the models
------------------

You run both models and the deliberate faults with the runner, which ``make model`` also calls:

.. code-block:: sh

   model/run_models.sh          # models, then faults
   model/run_models.sh models   # models only
   model/run_models.sh faults   # deliberate faults only

For each file the runner generates the verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four threads. A model passes when the verifier reports no error. A fault passes when the verifier fails and its log contains the property named on the first line of the fault file. A missing tool, a compile error or a time-out is a failure. The logs and verifiers go to ``build/model``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_BUILD``
     - ``build/model``
     - Directory for the generated C, the verifiers and the logs
   * - ``MODEL_THREADS``
     - 4
     - Verifier threads
   * - ``MODEL_TIMEOUT``
     - 300
     - Limit in seconds for each verifier run

Both models are checked with rumur's default deadlock rule, which flags a state whose every step leads back to itself. A finished run toggles a flag, so only a state that stops short of the work is flagged.

.. list-table:: Results on the development machine (4 threads, other jobs running)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``pbx_merge.m``
     - 484,641
     - 15,507,304
     - 148 s to 181 s
   * - ``pbx_messages.m``
     - 5,511,863
     - 17,617,336
     - 160 s to 180 s

Message model
-------------

The message model has three dies on a unidirectional ring with one flit slot per link. A ring cycle is one atomic step in which every ring stop handles its incoming flit at R1 and fills its free slot and fields at R2, as in the ring stop section of the interface. The CORE side of each die, that is the bucket writer, the idle refresh and the resets, takes separate atomic steps that interleave freely with the ring cycles, so every relation between the two clocks is covered. Each die's merge runs to completion after every step. It consumes the watermark and map entries at the heads and then lets records leave, oldest first, by the emission rule of the interface.

A configuration agent sits just upstream of each die. It sends the credit configuration flit after power-up and after the ring reset, and one map configuration entry to each die at power-up. The primitive links start only after every die has consumed its map entry.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - RTL
     - Model
   * - Dies
     - 4
     - 3
   * - Ring stages per die
     - 3 (4 cycles per hop)
     - 1
   * - Bucket depth
     - 128
     - 2, or 1 in the reset scenarios
   * - Queue depth and configured credits
     - 64
     - 2, or 6 credits in the saturated ring, where entries are consumed on arrival
   * - Watermark gap of the bucket writer
     - 32 tags
     - 2 tags
   * - Hungry after
     - 32 cycles
     - 2 cycles
   * - Throttle after
     - 7 injections
     - 2 injections
   * - Credit fields per die
     - 1 in 4 cycles
     - 1 in 2 cycles (saturated ring), every cycle elsewhere
   * - Tags
     - 16 bits, modulo
     - 0 to 3, no wrap

The workload has three records. Die 0 sends record 1 (owned by dies 1 and 2), record 2 (owned by dies 0 and 2) and marker 3. Die 1 sends record 3 (owned by dies 0 and 2). Die 2 is an idle source whose link carries only marker 3. Die 2 therefore merges records from two sources, die 0 receives one record from its loopback and one from die 1, and record 2 is the record whose watermark toward die 1 the gap rule holds back.

Scenarios
~~~~~~~~~

The model has four start states, and the run explores all four. The state counts below leave out the few copies of finished states that the deadlock flag adds.

.. list-table::
   :header-rows: 1

   * - Start state
     - What happens
     - States
   * - records in draw order
     - The full workload with no reset
     - 17,389
   * - CORE reset of one die and a stalled link
     - Records 1 and 3, one CORE reset of any die at any time after the map is written, with a window of any length in which entry flits for the die are dropped, and a permanent stall of die 0's link at any time
     - 4,706,966
   * - ring reset
     - Records 1 and 3 and one ring reset at any time, followed by the credit configuration
     - 126,156
   * - saturated ring
     - Every die always has a watermark for each other die, the merges consume on arrival, and six credits cover the credit round trip, so the ring fills and only hungry and throttle let a die in
     - 652,457

Only die 0 can stall. A stall of die 1 or 2 leaves that link's coverage at tag 0, so no record has to arrive, and a stall only removes behaviour, so it adds no check.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Every record that leaves a merge is owned by that die, comes from its source die and leaves once (assertions)
   * - Draw order
     - The tags at each binner strictly increase, also across a CORE reset of that die (assertion)
   * - Credits never exceed queue space
     - For every sender and receiver, counter plus flits in flight plus queued entries plus owed credits plus credit fields equals the configured value, or 0 before configuration (invariant), and no entry flit finds its queue full (assertion)
   * - Deadlock freedom
     - Every state from which no step changes anything has delivered every record covered by all links, or lost it to a reset, and has every credit home (rumur deadlock check)
   * - Unexpected messages
     - An entry flit from the die itself, a credit for the die's own number, a second credit configuration, a map entry from the loopback or a credit above the configured value is an assertion failure
   * - Bounded injection wait
     - In the saturated ring a die with a sendable flit injects within 6 slots (assertion on a wait count, bound ``WAIT_BOUND`` of 7)
   * - Credit return
     - In the saturated ring a die that owes credits fills a field within 6 slots, and everywhere else every owed credit is home when the work is done
   * - Idle source
     - Covered by die 2, which sends only markers, in every scenario
   * - CORE reset
     - The die's queues are flushed with their credits owed, entry flits dropped during the reset are credited, its source sends a marker first, and lost watermarks are written again by the idle refresh of the other dies
   * - Ring reset
     - Flits, buckets and queues are cleared, counters and owed credits are zero, and traffic resumes after the credit configuration
   * - Reachability
     - Twelve ``cover`` properties, each of which must be met, for example a watermark held back by the gap rule, a flit dropped during a CORE reset, a throttled die leaving a slot empty and a record delivered past a stalled link

What it leaves out
~~~~~~~~~~~~~~~~~~

- Tag wrap-around and the 2^15 window. Tags are small integers.
- The fourth die. Three dies are enough for pass-through flits and for merges of two remote sources.
- Reserved flits and the ``ring_error`` flag. A flit the model does not expect stops the run instead.
- Map changes while records are in flight. The map is written once before the first record.
- A repeated idle refresh that writes a tag the bucket has already carried since the last reset. Such a watermark changes no stored watermark, and leaving it out lets the state space close. The refresh is enabled toward a die again after its CORE reset ends and after the ring reset, whatever the state of ``prim_valid`` or ``prim_ready``.
- Merge timing. The merge runs to completion after every step, so a slow binner is not modelled here. The merge model covers it.
- The watermark priority and round-robin order of the sender. The sender picks either remote bucket when both can be served.
- Hungry, throttle and the credit field spacing outside the saturated ring, where they only change timing.

Merge pipeline model
--------------------

The merge model follows one die's merge on ``core_clk``. Four sources (queues 0 to 2 and the loopback) each feed a FIFO that is written at any time. Each FIFO is read through a prefetch that issues a read when its held entries plus the read in flight are below ``PREFETCH_DEPTH`` and the registered count is above zero. The read data arrives one cycle later. The merge sees the head and the next entry of each prefetch from registers, but not the FIFO read data.

The merge keeps a stored watermark with a valid bit and a registered pairwise compare for each source. The compare is recomputed every cycle from the next heads that the merge can see, which are the kept head or the registered next entry. A source whose next head is not known counts as having no record, which is safe because its stored watermark bounds every record it can hold. A watermark or map entry at a head is consumed in the same cycle, beside a leaving record, without using an output slot. The record leaves into a two-entry output buffer when the buffer holds fewer than two entries, and ``bin_ready`` is free in every cycle.

.. list-table::
   :header-rows: 1

   * - Source
     - Entries
   * - 0
     - records 1, 2, 3, 4, watermark 15
   * - 1
     - watermark 2, map entry, records 5, 9, watermark 15
   * - 2
     - record 6, watermark 8, record 11, watermark 15
   * - 3
     - records 7, 10, watermark 15

Source 0 holds the four oldest records. The model has two start states, one with the FIFOs written at any time and one with every entry written before the first cycle.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Draw order
     - Tags leave on the binner link in increasing order (assertion)
   * - Emission rule
     - A record selected by the registered compare may leave by the interface rule applied to the current heads and stored watermarks, and at most one is selected (assertions)
   * - No loss or duplication
     - Records taken from the heads equal records delivered plus records in the output buffer (invariant)
   * - No deadlock
     - Every state that stops changing has delivered all ten records (rumur deadlock check)
   * - Burst
     - When source 0 holds its four records, every other source already shows a later record or watermark and ``bin_ready`` stays high, the four records leave in four consecutive cycles (assertion)
   * - Reachability
     - Five ``cover`` properties, among them a full burst, a full output buffer and a record waiting for its compare

The model leaves out the map write itself, the resets and tag wrap-around.

Findings
--------

The runs found the following. Each is written as a case for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Outcome
   * - Burst of four oldest records from one queue with ``bin_ready`` high
     - Merge model with a three-entry prefetch
     - With the issue rule ``held + in_flight < 3`` a prefetch at full rate holds one entry, so the next entry is never registered. Records 1, 2 and 3 leave in consecutive cycles and record 4 one cycle late. A four-entry prefetch that issues while ``held + in_flight < 4`` keeps the next entry registered and passes.
   * - CORE reset of die 1 while die 2's only watermark toward die 1 is on the ring, then die 0's link stalls after record 1
     - Message model with the refresh enabled only when the reset is asserted
     - The watermark is dropped during the reset, and record 1 waits at die 1 until die 2's idle refresh writes the watermark again. Enabling the refresh toward die 1 at the end of its reset passes.
   * - Burst whose covering entries arrive late
     - Merge model, first burst check
     - Source 1's record 5 was not yet written, so record 3 waited legitimately. The burst check now starts only when every other source already covers the burst.

Rules the interface leaves open
-------------------------------

The models take the following reading where ``doc/interface.rst`` is silent.

- The credit configuration flits and the map configuration entries come from an agent on the ring, not from a pbx sender. The agent sends map entries only while every bucket and queue is empty and holds the primitive links until every die has consumed its entry. Map entries cost no credit and earn none. If a pbx sender sent them under the rule that every entry flit costs one credit, each map entry would lose one credit for good.
- A credit configuration is sent once after the ring reset and never while credits are in flight.
- A die stops being hungry when it injects and also when it has no flit that it may send. Otherwise a die that waits for credits keeps every other die throttled.
- An injection run is counted until the die lets a free slot pass empty, and a slot taken by a pass-through flit does not end it.
- The marker that the source sends after a CORE reset carries the tag of the last record or marker it handed over before the reset, or 0 if there was none.
- A record at a head covers every lower tag of its own link, because tags on one link strictly increase.
- A record that reaches an empty prefetch leaves one cycle after it reaches the head register, because its compare is registered. The interface rule that one record leaves in every cycle while the oldest record is present holds from then on.

Deliberate faults
-----------------

Each file in ``tests/cases`` is a copy of a model with one rule broken. Its first line says so and names the property that must fail.

.. list-table::
   :header-rows: 1

   * - File
     - Broken rule
     - Expected failure
   * - ``pbx_merge_no_watermark_check.m``
     - A source with no record at its head never holds a record back
     - selected record may leave
   * - ``pbx_merge_three_entry_prefetch.m``
     - Prefetch of three entries
     - oldest records leave in consecutive cycles
   * - ``pbx_messages_no_throttle.m``
     - A throttled die never leaves a free slot empty
     - bounded injection wait
   * - ``pbx_messages_no_refresh.m``
     - No idle refresh
     - deadlock
   * - ``pbx_messages_credit_overwrite.m``
     - The receiver writes a credit field over a valid one
     - credits match queue space

A variant of the message model in which the idle refresh runs only while ``prim_ready`` is high found no deadlock at these sizes, so the model does not show that the refresh must run while ``prim_ready`` is low.
