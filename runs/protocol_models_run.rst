Protocol model run
==================

``make model`` was run on the two Murphi models and their six deliberate faults as they stand at the commit that adds this record, the child of 275dc37. In that tree the merge model takes the watermark steps of the merge RTL, checks the rate under a presence rule of its own, and has a new fault, ``pbx_merge_no_fold.m``. The message model and its three faults are unchanged since 7406158. The runner used rumur v2025.02.02-1 and ``cc`` 12.4.0, with three verifier threads instead of the default four, because a place-and-route run held 12 of the 15 cores. The limit per verifier stayed at 300 s::

   make model BUILD_DIR=<scratch>/model-root MODEL_THREADS=3
   model runs: all passed

The whole target took 267 s.

Cause
-----

The merge model was last changed before the merge changes of release 1.2 (ecb2222) and of a32c878. In it a watermark behind a record reached the head and was consumed there, so the model still had the idle cycle that those changes remove. Its only rate check was the burst of four records from source 0, which has no watermark between them, so it could not show the difference.

Change
------

The model now folds a watermark directly behind a record head into the stored watermark, by skip while the record waits and by stack as it moves up, each together with a second watermark behind the first. The stored watermark takes the last tag folded, and the record in front of a folded watermark leaves without writing its own tag, as ``mark_ahead`` makes it do in the RTL. A watermark that moves up to a head counts in the compare as stored, as in ``pbx_merge_compare``. A new invariant checks that the oldest record leaves while it is present, shown to be the oldest and the output buffer has room, and two more check the stored watermark. Source 0 now has record 6 behind watermark 5 after record 4, which is the case that a32c878 repairs.

The steps and the presence bit multiplied the state count. With the old workload, a first version of the model reached 1,572,127 states in 361 s at three threads, over the limit, so the workload was cut. ``doc/protocol_models.rst`` says what the cut leaves out.

.. list-table::
   :header-rows: 1

   * - Merge model
     - Records over entries
     - States
     - Rules fired
     - Run time, 3 threads
   * - Before, 7406158
     - 10 over 17
     - 484,641
     - 15,507,304
     - 146 s
   * - After, this record's commit
     - 9 over 16
     - 442,793
     - 5,221,732
     - 73 s

The rules fired fell because a cycle now enumerates only the FIFO writes that land.

Results
-------

Both models passed:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Verdict
   * - ``pbx_merge.m``
     - 442,793
     - 5,221,732
     - 73 s
     - No error found, all nine covers met
   * - ``pbx_messages.m``
     - 5,511,863
     - 17,617,336
     - 145 s
     - No error found

Every fault failed on the property named on its first line, as it must:

.. list-table::
   :header-rows: 1

   * - Fault
     - States at the failure
     - Run time
     - Property that failed
   * - ``pbx_merge_no_fold.m``
     - 192
     - 0 s
     - oldest present record leaves while the output buffer has room
   * - ``pbx_merge_no_watermark_check.m``
     - 148
     - 0 s
     - selected record may leave
   * - ``pbx_merge_three_entry_prefetch.m``
     - 102
     - 0 s
     - oldest records leave in consecutive cycles
   * - ``pbx_messages_credit_overwrite.m``
     - 2,437
     - 0 s
     - credits match queue space
   * - ``pbx_messages_no_refresh.m``
     - 48,121
     - 1 s
     - deadlock
   * - ``pbx_messages_no_throttle.m``
     - 131,623
     - 3 s
     - bounded injection wait

With three threads the search stops at the first error that any thread finds, so the state counts at a failure change from run to run. Run alone with one thread, ``pbx_merge_no_fold.m`` failed after 376,486 states in 179 s and ``pbx_merge_three_entry_prefetch.m`` after 211,996 states in 117 s, both within the limit. The trace of ``pbx_merge_no_fold.m`` ends with record 4 gone, watermark 5 at the head of source 0 and record 6, held since the cycle before, behind it without a compare. With the stack, watermark 5 would have been folded as record 4 moved up.

A copy of the merge model with three entries of read-ahead and no burst check passed every other check (327,703 states in 59 s). The rate check counts from the model's presence rule, so only the burst check catches a read-ahead that is too shallow.

Not checked
-----------

The merge model follows the interface and the merge's documented steps at the sizes of ``doc/protocol_models.rst``, not the RTL signal by signal. The RTL's fold of three watermarks, its head register as a stage of its own, the resets and tag wrap-around are outside it. Neither the bench nor the merge unit test was run for this record.
