Edge clock restart after a failed training pass
===============================================

Converter B's lane and frame clock ECLKSYNCB take one STOP through separate
routes. When they restart one edge apart, the frame clock's IDDRX2F works two
bits off the lanes and every training pass fails. Before this change a failed
pass went straight back to the start of the training engine, so the edge
clocks were never restarted and B stayed unlocked until something else reset
its capture domain. In ``frame_edge_apart_b`` on commit 5eb5676 (record
``runs/2026-12-21-gearing-followups``) B started ten passes in the 1,049 us
after the reset whose restart landed apart and never locked:

.. code-block:: none

   FAIL converter B rejoined after the capture reset (no JOIN seen)
   FAIL converter B capture reset at sample 34542: locked again within 282.29 us (not locked again, run ends 1049.3 us later)

The capture path RTL (``converter_port``, ``clock_supervisor``,
``capture_crossing``) and the ECP5 models are the same on commit 7f498c7, on
which this change was made. The failing run was not repeated there.

Fix
---

Commit 918d5bf sends every failed pass back through the clock supervisor.
The training engine enters a restart state, sets ``restart_request`` and
waits. The supervisor takes the flag through a two-flop synchronizer and goes
to its lost state, whose capture reset clears the flag, and then runs the
gearing start sequence (STOP, CLKDIVF and IDDRX2F released inside the stop,
restart, 256 steady cycles). The flag is a level held until the capture reset
acknowledges it. The pass count in TRAINING bits 12:11 moved to flops that
only the power-on reset clears. It steps on entering the restart state and
starts again at 1 only when a pass begins that does not follow a failed one.
The specification's retrain budget gains 2.84 us per failed pass, so two
passes give 943.11 us and the checker's training bound goes from 282.29 us to
285.13 us.

``check_case.py`` now reads the pass count at each lock and compares it with
``training_passes`` where a case names it. ``first_pass_fail`` and
``first_pass_no_ramp`` name A ``[1, 2]`` and B ``[1]``. The check was seen to
fail when ``check_case.py`` was run by hand on a copy of the output of
``first_pass_fail`` whose ``case.json`` named A as ``[1, 1]`` (39 passed, 1
failed):

.. code-block:: none

   FAIL converter A locked after the training passes the case names, TRAINING bits 12:11 ([1, 2], named [1, 1])

Results
-------

The figures below are the same on commits 918d5bf and c24cfd8.

.. list-table::
   :header-rows: 1

   * - ``frame_edge_apart_b``, converter B after the second reset
     - Commit 5eb5676
     - Commit c24cfd8
   * - training passes started
     - 10, none locked
     - 3, the third locked
   * - late restarts of the frame clock (whole run)
     - 1
     - 2
   * - locked again after the reset
     - never (run ends 1,049 us later)
     - 360.79 us
   * - valid again after the reset
     - never
     - 365.95 us
   * - TRAINING_B bits 12:11 at the lock
     -
     - 3
   * - checks
     - 46 passed, 2 failed
     - 50 passed, 1 failed

The restart after the first failed pass drew a late frame clock again (the
model draws each release at even odds), so the second pass failed as well,
and the pass after the second restart locked. Both restarts put 2.83 us
between the start of the transfer that clears the test pattern and the start
of the one that sets it again. All 8,711 frames were
bit-exact, converter A kept flowing, and B rejoined within 1 ms. The case
still fails one check:

.. code-block:: none

   FAIL frame_edge_apart_b: converter B capture reset at sample 34542: locked again within 285.13 us of the end of the disturbance (358.79 to 360.79 us)

The miss is a third pass, which the specification places outside the 1 ms
budget, and the case is kept as it is.

Runs
----

Commit c24cfd8 loads the training timer on entry to the restart state, which
918d5bf left counting for one cycle. No state reads the timer there, so the
behaviour in simulation is the same, and the repeated runs gave the same
figures. The specification and ``check_case.py`` read by the checker were
those of commit c359f4a (training bound 285.13 us) in every run. The nine
cases of the second row ran before ``first_pass_fail`` and
``first_pass_no_ramp`` named their pass counts.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
   * - 918d5bf
     - ``make lint``
     - clean
   * - 918d5bf
     - ``python3 scripts/run_case.py first_pass_fail first_pass_no_ramp
       gearing_resets dr12_dco_loss dr12_full_length loss_frame lane_skew_limit
       divider_start_late_a divider_start_late_b --jobs 3``
     - 430 passed, 0 failed; TRAINING_A read 2 passes after the retrain in
       both first pass cases
   * - 918d5bf
     - ``python3 scripts/run_case.py --ci --jobs 3``
     - 434 passed, 0 failed
   * - 918d5bf
     - ``tb/unit/capture/timing.sh converter_training clock_supervisor``
       (seed 1)
     - ``converter_training`` 205.63 MHz against 200 MHz,
       ``clock_supervisor`` 238.21 MHz against 133 MHz
   * - c24cfd8
     - ``make lint-verilator``, ``tb/unit/capture/lint.sh``
     - clean, 12 passed
   * - c24cfd8
     - ``python3 scripts/run_case.py frame_edge_apart_b first_pass_fail
       first_pass_no_ramp --jobs 2``
     - 134 passed, 1 failed (the training bound of ``frame_edge_apart_b``
       above); pass counts A ``[1, 2]`` and B ``[1]`` in both first pass
       cases
   * - c24cfd8
     - ``tb/unit/capture/run.sh`` (``JOBS=2``)
     - 230 passed, 0 failed
   * - c24cfd8
     - ``tb/unit/capture/timing.sh converter_training`` (seed 1)
     - 220.07 MHz against 200 MHz
   * - c24cfd8
     - ``python3 scripts/run_case.py --ci --jobs 3``
     - 434 passed, 0 failed (model and checker self-tests and the nine CI
       cases)

Open
----

The array clock and the converters' bit clocks come from the same reference,
and 10 ns is exactly three bit clock periods, so in the device every STOP
release falls at the same phase of the bit clock, moved only by drift. A
release that splits the two edge clocks once is then likely to split them on
the restarts that follow, until the delay drifts, and the restart after a
failed pass may not help there. The model draws each restart afresh and does
not show this. Releasing STOP on another phase of the array clock after a
failed pass would move the release by a fraction of a bit clock period. It is
not made here.

A capture reset from another source asserted inside the setup window of the
first edge of the restart state can leave the pass count at 0 or 3 instead of
2 (Clock and reset plan, section Gearing start).

Not run: ``make ci`` as a whole (synthesis, pack, planted faults), ``make
sim`` with every case, place and route and the crossing check, so the new
synchronizer's first stage has not been matched against its row in the
netlist.
