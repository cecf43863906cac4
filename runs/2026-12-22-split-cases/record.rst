Split of converter B's edge clocks absorbed in one pass
=======================================================

Three cases state that a split of exactly one edge clock cycle between
converter B's frame clock and its lanes, of either sign, must be absorbed
inside the training pass. The pass must lock with the frame pattern taken two
bits off the lanes, the beams must match the model with the slot end of every
other case, and TRAINING_B bits 12:11 must read 1 at every lock of B.

.. list-table::
   :header-rows: 1

   * - Case
     - Split
     - Model
   * - ``frame_edge_late_b``
     - frame clock late on every restart from power-on
     - ``+stop_late_mode=1``, match ``converter_path[1].port.frame_edge.frame_edge_clock``
   * - ``lane_edge_late_b``
     - lanes (and the capture divider) late on every restart from power-on
     - ``+stop_late_mode=1``, match ``converter_path[1].port.edge_clock``
   * - ``frame_edge_split_reset_b``
     - together at power-on, frame clock late on the restart after a capture
       reset of B at 20.41 us
     - ``+stop_late_mode=3``, 800 ps window, B's delay and drift as in
       ``frame_edge_phase_b``

The two power-on cases also hold both converters aligned within 165 us of
power-on (``align_within_us``). On commit e053bf5 converter B aligned
135.36 us after power-on when its edge clocks started together
(``frame_edge_split_reset_b``), and a failed pass ends about 115 us after it
begins, so a second pass cannot fit under 165 us. After the mid-run reset the
time is held by the checker's training bound from the specification
(285.13 us, two passes) together with the pass count. No one-pass time bound
is typed into that case, because the new pass's duration was not known when
the case was written.

Each case names the number of restarts the model took late
(``late_edge_clock_restarts``, a new expectation), so a match that names no
instance fails instead of passing without a split.

Run on the RTL of e053bf5
-------------------------

The cases and checker of commit b63c5c0 were run with the RTL of e053bf5
(``run_case.py --no-build --jobs 2``, Verilator 5.046, about 50 to 60 s of
simulation each). All three fail, as they must before the split is absorbed:

.. code-block:: none

   FAIL frame_edge_late_b: epoch 0: both converters aligned within 165 us of the power-on, or on the first pulse of an epoch set later (not aligned: ['B'])
   FAIL frame_edge_late_b: enough frames with all eight elements valid (0, at least 300)
   FAIL frame_edge_late_b: converter B locked after the training passes the case names, TRAINING bits 12:11 ([], named [1])
   FAIL frame_edge_late_b: checker rejects a model with converter B shifted by 1 sample(s)
   FAIL lane_edge_late_b: epoch 0: both converters aligned within 165 us of the power-on, or on the first pulse of an epoch set later (not aligned: ['B'])
   FAIL lane_edge_late_b: enough frames with all eight elements valid (0, at least 300)
   FAIL lane_edge_late_b: converter B locked after the training passes the case names, TRAINING bits 12:11 ([], named [1])
   FAIL lane_edge_late_b: checker rejects a model with converter B shifted by 1 sample(s)
   FAIL frame_edge_split_reset_b: converter B locked after the training passes the case names, TRAINING bits 12:11 ([1, 2], named [1, 1])
   110 passed, 9 failed

.. list-table::
   :header-rows: 1

   * - Figure on e053bf5
     - ``frame_edge_late_b``
     - ``lane_edge_late_b``
     - ``frame_edge_split_reset_b``
   * - late restarts taken by the model
     - 3 (power-on and two after failed passes)
     - 3
     - 1 (after the reset; the restart after the failed pass, on the falling
       edge, was on time)
   * - TRAINING_B bits 12:11 at each lock
     - never locked in 250 us
     - never locked in 250 us
     - 1, 2
   * - B locked again after the reset
     -
     -
     - 244.91 to 246.91 us (bound 285.13 us)
   * - frames checked, wrong
     - 1,524, 0 (B never valid)
     - 1,524, 0 (B never valid)
     - 2,774, 0
   * - slot end after the reference edge
     - 1,290,001 ps
     - 1,290,001 ps
     - 1,290,001 ps

The negative control of the two power-on cases (B's model shifted by one
sample) fails on e053bf5 only because B is never valid there, so the shift
changes no checked sample. It must pass on a design that locks B.

``frame_edge_split_reset_b`` printed the release of every restart of the
frame clock's buffer:

.. code-block:: none

   frame_edge_clock: STOP release at 880000 ps, 967 ps before the sampling edge, restart        on time
   frame_edge_clock: STOP release at 170790000 ps, 567 ps before the sampling edge, restart one cycle late
   frame_edge_clock: STOP release at 284895000 ps, 2234 ps before the sampling edge, restart        on time

The late count check failed on bad input in three ways. A copy of
``frame_edge_late_b`` whose match names no instance
(``converter_path[1].port.frame_clock_edge``) ran with B locking on its first
pass and every other check passing, and failed only on the count
(``(0, named 1 to any)``). The checker run on a copy of the
``frame_edge_split_reset_b`` output failed with the range set to 2 to 2
(``(1, named 2 to 2)``) and with the ``edge_clock_releases`` line taken out
of its events (``(no count, named 1 to 1)``).

Not checked
-----------

The cases were not run on the integrated RTL. A split of more than one edge
clock cycle, and a split that differs between the lanes of B, are not
modelled. Case ``frame_edge_split_reset_b`` rests on the release staying on
the rising array clock edge at power-on and after the reset, and if another
phase is chosen its exact late count fails rather than passes. Cases
``frame_edge_phase_b`` (which names passes 1, 2 for B) and
``frame_edge_apart_b`` were not changed and were not run here.
