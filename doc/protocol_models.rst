Protocol models
===============

The ordering protocol of ``doc/interface.rst`` is checked with two Murphi models. ``model/pbx_messages.m`` follows entries, watermarks, credits and configuration round a ring of dies, and ``model/pbx_merge.m`` follows one die's merge cycle by cycle, with the watermark steps of the merge RTL since commit a32c878. Both are explicit-state models for rumur, so every reachable state at the chosen sizes is visited. The sizes are scaled far below the RTL and are listed with each model.

Running the models
------------------

You run both models and the deliberate faults with the runner, which ``make model`` also calls:

.. code-block:: sh

   model/run_models.sh          # models, then faults
   model/run_models.sh models   # models only
   model/run_models.sh faults   # deliberate faults only

For each file the runner generates the verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with ``MODEL_THREADS`` threads. A model passes when the verifier reports no error. A fault passes when the verifier fails and its log contains the property named on the first line of the fault file. A missing tool, a compile error or a time-out is a failure. The logs and verifiers go to ``build/model``.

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

.. list-table:: Results on the development machine (3 threads, a place-and-route run on the other cores)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``pbx_merge.m``
     - 442,793
     - 5,221,732
     - 73 s
   * - ``pbx_messages.m``
     - 5,511,863
     - 17,617,336
     - 145 s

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

The merge model follows one die's merge on ``core_clk``. Four sources (queues 0 to 2 and the loopback) each feed a FIFO, and every cycle can write one entry into each FIFO. A source holds its head register and its three-entry prefetch, which the model counts together as one read-ahead of ``PREFETCH_DEPTH`` (4) entries. A read is issued when the held entries plus the read in flight are below ``PREFETCH_DEPTH`` and the registered count is above zero, and the read data arrives one cycle later. The merge sees the head and the entry behind it from registers, but not the FIFO read data.

The merge keeps a stored watermark with a valid bit and a registered pairwise compare for each source. The compare is recomputed every cycle from the next heads that the merge can see, which are the kept head or the entry that moves up to it. A source whose next head is not known counts as having no record, which is safe because its stored watermark bounds every record it can hold. A watermark that moves up to a head counts in the compare as if it were stored already. A record leaves into a two-entry output buffer when the buffer holds fewer than two entries, and ``bin_ready`` is free in every cycle.

A watermark or map entry at a head is consumed in the cycle it is held, beside a leaving record, without using an output slot. A watermark at a head takes a watermark directly behind it along. A watermark directly behind a record head never reaches the head, because it is folded into the stored watermark by one of two steps:

.. list-table::
   :header-rows: 1

   * - Step
     - When
     - RTL
   * - Skip
     - The watermark is held behind a record that stays at its head in this cycle
     - ``skip`` in ``pbx_merge_source``
   * - Stack
     - The watermark is held behind a record that moves up to its head in this cycle
     - ``stack`` in ``pbx_merge_source``

Both steps take a second watermark directly behind the first, and the stored watermark takes the tag of the last one taken (``fold_tag``). While a folded watermark stands behind a record head, that record leaves without writing its own tag into the stored watermark. The model keeps the number of folded watermarks behind the head, and a count above zero plays the part of ``mark_ahead``, so it stays set until the head moves on.

The model checks the rate with a presence rule of its own. A record is present from the cycle after the one in which it reaches the read-ahead, so the model keeps one bit per source that marks the entry that arrived last. Every cycle in which the oldest record not yet taken is present, every other source shows that it is the oldest and the output buffer has room, a record must be selected. A source shows this with a present record at its head, with a present watermark at its head at or after the record's tag, or else with its stored watermark at or after that tag.

.. list-table::
   :header-rows: 1

   * - Source
     - Entries
   * - 0
     - records 1, 2, 3, 4, watermark 5, record 6, watermark 15
   * - 1
     - map entry, record 8, watermark 15
   * - 2
     - record 9, watermark 15
   * - 3
     - records 7, 10, watermarks 11 and 15

Source 0 holds the four oldest records. Record 6 stands behind watermark 5, so record 4 moves up with the watermark behind it, and once record 4 leaves, record 6 must follow in the next cycle. Record 10 of source 3 moves up with a run of two watermarks behind it and then waits for records 8 and 9. The model has two start states, one with the FIFOs written at any time and one with every entry written before the first cycle.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - RTL
     - Model
   * - Sources
     - 4
     - 4
   * - Read-ahead per source
     - head register and three-entry prefetch
     - 4 entries
   * - FIFO depth
     - 128 (loopback bucket), 64 (queues)
     - 5, of which at most 3 are used
   * - Watermarks consumed together
     - up to 3 at a head and in a skip, 2 in a stack
     - 2
   * - Output buffer
     - 2 entries
     - 2 entries
   * - Tags
     - 16 bits, modulo
     - 0 to 15, no wrap
   * - Records
     - any number
     - 9 over 16 entries

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Draw order
     - Tags leave on the binner link in increasing order (assertion)
   * - Emission rule
     - A record selected by the registered compare may leave by the interface rule applied to the current heads and stored watermarks, and at most one is selected (invariants)
   * - Rate
     - The oldest record leaves while it is present, shown to be the oldest and the output buffer has room (invariant ``oldest present record leaves while the output buffer has room``)
   * - Burst
     - When source 0 holds its four records, every other source already shows a later record or watermark and ``bin_ready`` stays high, the four records leave in four consecutive cycles (assertion)
   * - No loss or duplication
     - Records taken from the heads equal records delivered plus records in the output buffer (invariant)
   * - Stored watermark
     - Each stored watermark holds the tag of the last record or watermark taken from its source, and only watermarks directly behind a record head are folded (invariants)
   * - No deadlock
     - Every state that stops changing has delivered all nine records (rumur deadlock check)
   * - Reachability
     - Nine ``cover`` properties, each of which must be met, among them a full burst, a full output buffer, a record waiting for its compare, a skip, a stack and a run of two watermarks folded together

The rate check counts from the model's presence rule, so a shallower read-ahead only makes a record present later. It checks the skip and the stack, but a copy of the model with three entries of read-ahead and no burst check passed it (327,703 states). The burst check reads the FIFO contents instead, and it is the one that catches that depth.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The map write itself, the resets and tag wrap-around.
- The head register as a stage of its own. An entry that reaches an empty source is at the head in the model one cycle before it reaches the RTL's head register, and a watermark there is consumed at once. The compare sees it in the same cycle in both.
- The interface's rate bound, one cycle of delay for each watermark or map entry in front of a record in its source. The rate check starts from the model's presence rule instead.
- Three watermarks in a row. The RTL takes up to three together at a head or in a skip, and no sequence here has more than two.
- Part of the old workload. With the ten records over 17 entries used before the watermark steps, a first version of these steps reached 1,572,127 states and took 361 s at three threads, over the limit. The present workload has one record fewer, and only source 0 has a watermark between two of its records. No source begins with a watermark, and sources 1 and 2 have one record each.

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
- The interface says nothing of when a record held read ahead can leave or of the entries that show it to be the oldest. The model counts a record as present from the cycle after the one in which it reaches the read-ahead. The rate check counts a record or watermark at another head only once it is present too, because the compare that selects the record is registered one cycle earlier. A stored watermark counts at once.

Deliberate faults
-----------------

Each file in ``tests/cases`` is a copy of a model with one rule broken. Its first line says so and names the property that must fail.

.. list-table::
   :header-rows: 1

   * - File
     - Broken rule
     - Expected failure
   * - ``pbx_merge_no_fold.m``
     - No stack, so a watermark behind a record that moves up to its head holds that head for a cycle after the record leaves
     - oldest present record leaves while the output buffer has room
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
