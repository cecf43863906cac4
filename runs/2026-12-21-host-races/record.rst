Replay key, snapshot read and phase crossing
============================================

Three weaknesses of the host path and the capture crossing were each given a
failing test first, run on the design before the fix, and run again on the
fix. The unit runs are Icarus unless named otherwise, and the top-level cases
run in Verilator through ``scripts/run_case.py``.

Replay key and the array reset
------------------------------

The crossing testbench run ``reset_cut`` (``python3
tb/unit/crossing/run_tests.py reset_cut``) sends a register write of three
words, then a register write of four words or a weight block of six, and
asserts the array reset on each edge from four before to four after the edge
that writes the second command's key. Each edge is run twice, with the reset
0.1 ns before the edge and 5 ps after it. A zero-delay simulation settles both
runs cleanly, so the check ``key_cut`` compares the key and count after the
edge between the two runs. In the device a reset inside the setup window lets
every flop take either value, so they must agree. On commit d46d59b, where the
executor wrote the key from logic that the array reset clears:

.. code-block:: none

   FAIL key_cut: register write, reset at edge 0 from the key write: earlier key with 3 done with the reset just before the edge, cut key with 0 done just after
   FAIL key_cut: register write, reset at edge 2 from the key write: cut key with 0 done with the reset just before the edge, cut key with 1 done just after
   FAIL key_cut: weight block, reset at edge 0 from the key write: earlier key with 3 done with the reset just before the edge, cut key with 0 done just after
   FAIL key_cut: 7 of 18 evaluations failed

The replays themselves were right in both runs of every edge (checks
``result``, ``side_effects`` and ``replay_rule`` passed), because a
zero-delay simulation never produces the mix. Commit 4aa27f7 registers the
take and each counted operation in one flop outside the array reset and
writes the key from those flops on the next edge, and ``reset_cut`` passes
with 19 checks.

Snapshot read against a new capture
-----------------------------------

The snapshot unit test ``snapshot_race`` arms a capture at sample index 10,000
and reads all 16,384 words of the previous capture from cycle 6,000, so the
index arrives at cycle 10,122, inside the read. On the buffer of commit
c0173af the capture started at index 10,000 and the read returned 13,485
words of the new capture:

.. code-block:: none

   FAIL snapshot_race (9 s): trigger index inside the read: status 0002ff04 first 10000, expected 0002ff04 first 22264; read of word 6144 at cycle 12144: 8f2c8311, expected 85248227; ...

The case ``host_snapshot_race`` does the same over UDP with a read of 362
words that crosses from element 0 into element 1. On the RTL of commit
aead35c it failed two checks:

.. code-block:: none

   FAIL host: snapshot 0: 980 samples of 9 reads equal the stimulus at sample index 15120 for all eight elements (290 wrong, ...)
   PASS host: snapshot 1: trigger index 24362 reached the pins at 248.620 us, between the end of the read request at 247.358 us and its response at 253.108 us
   FAIL host: snapshot 1: capture deferred past the read, first stored sample 24368 (248.680 us), after the trigger's 24368 and before the read's response

Commit 49aa453 keeps storing from starting while a read command executes. The
unit test passes (capture started at index 22,264, after the read, every word
of the read from the earlier capture), and ``host_snapshot_race`` passes all
44 checks, the capture starting at index 24,760 (252.600 us).

Crossing of the held capture phase
----------------------------------

Commit 88ef23b sets EVENTS bit 10 or 11 when a write edge crosses the held
capture phase, and extends ``drift_past_phase`` with reads of TRAINING_A and
EVENTS after the crossing. The checker's new test was run on the RTL of
commit aead35c, which has no such event bit:

.. code-block:: none

   FAIL drift_past_phase: converter A: crossing of the held capture phase shown from 229.81 to 231.81 us on, TRAINING_A bit 13 in 35 reads and EVENTS bit 10 in 35 reads until the CAPTURE write (0 EVENTS reads with it before, 35 and 0 without it after)
   36 passed, 1 failed

On commit 88ef23b the case passes, with TRAINING_A bit 13 and EVENTS bit 10
set in every read from the crossing to the CAPTURE write and bit 13 clear in
the 85 reads after it.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the fix
     - After the fix
   * - crossing ``reset_cut``
     - 18 passed, 1 failed (``key_cut``, 7 of 18)
     - 19 passed, 0 failed
   * - snapshot unit ``snapshot_race``
     - failed
     - passed
   * - ``host_snapshot_race``
     - 42 passed, 2 failed
     - 44 passed, 0 failed
   * - ``drift_past_phase``
     - 36 passed, 1 failed
     - 37 passed, 0 failed

Not checked here: the case that an array reset lands on a grant edge, where
the register arbiter's slot and the executor's count flop sample the grant
separately (Clock and reset plan, section Resets), has no test, and a write of
the held CAPTURE value is covered in the control unit testbench only, not in a
top-level case.
