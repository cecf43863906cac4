Split edge clocks absorbed by the training pass
===============================================

``frame_edge_apart_b`` was the only failing case of the release run of commit
3138d7f. After converter B's second capture reset the frame clock's ECLKSYNCB
restarted one edge after the lanes' one, so the frame clock's IDDRX2F worked
two bits off the lanes. The lanes had no eye on the frame clock's rotation,
the pass failed at the end of its scoring, and the restart after it, on the
other release phase, drew a split again under the case's random model. Only
the third pass locked:

.. code-block:: none

   FAIL frame_edge_apart_b: converter B capture reset at sample 34542: locked again within 285.13 us of the end of the disturbance (358.79 to 360.79 us)

Fix
---

Commit b66677f lets the pass lock on split clocks. When some lane has no eye
on the frame clock's rotation, the lane entries are scored again on the
rotation two bits later and then on the one two bits earlier, and the first
rotation that finds every lane sets ``frame_offset`` (1 or 2). A rotation on
which some lane has no run at all is passed over, so a pass without the ramp
fails at the same cycle as before. The frame pattern is now compared at eight
shifts of a 13-bit window, one bit longer than before at its older end, and
the match register takes the four shifts that the offset selects. The word alignment,
the ramp check, the lock check and the locked state's frame monitoring all
read that register, while the samples and their write time follow the lanes
alone. The offset is cleared in the start state and by the capture reset.
TRAINING bit 7, the only free bit of bits 15:0, is set when the lock was made
on a non-zero offset. It does not give the direction.

Each extra round of the lane scoring takes at most 17 capture cycles. This
was measured with a state trace in a copy of the capture unit testbench (not
committed): on a normal pass 37 cycles from the end of the sweep to the
return, on a split pass the lane scoring took 29 cycles (a round that found no
entries, then a full one). The specification's scoring row grows from 39 to
73 cycles (two rounds of 17 more), a pass to 140.00 us and the retrain to 943.57 us, and the checker's
training bound, read from that table, from 285.13 to 285.59 us.

With the ECP5 models a split gave offset 2 both when B's frame clock
restarted late and when its lanes' clock did. Offset 1 is reached only in the
capture unit testbench, by moving both frame clocks 3,333 ps (two bits)
earlier than their lanes.

Out-of-context timing
---------------------

On b66677f ``converter_training`` reached 189.39 MHz against 200 MHz on
seed 1. The worst path ran from the registered distance choice through the
nearest-eye compare into the enable of the best-eye registers, 1.67 ns of
logic and 3.61 ns of routing. That path was not changed, but the placement
moved. Commit 27d9292 registers the distance itself in the offset stage, in
the same cycle, which takes a LUT and a route off the path.

.. list-table::
   :header-rows: 1

   * - ``tb/unit/capture/timing.sh converter_training``
     - e053bf5 (before)
     - b66677f
     - 27d9292
   * - seed 1
     - 220.07 MHz, pass
     - 189.39 MHz, fail
     - 201.13 MHz, pass
   * - seed 2
     - 192.53 MHz, fail
     - not run
     - 204.21 MHz, pass
   * - LUT4, flip-flops
     - 4,017, 3,148
     - 4,064, 3,158
     - 4,070, 3,150

The seed 1 margin on 27d9292 is 0.03 ns, and the worst path is the
pre-existing run tracking of the eye table (``lane_rotation`` to
``close_end``). Seed 2 of the tree before the change already failed.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``frame_edge_apart_b``, converter B after the second capture reset
     - 3138d7f release run, and e053bf5
     - 27d9292
   * - passes at each lock of B (TRAINING bits 12:11)
     - 1, 1, 3
     - 1, 1, 1
   * - TRAINING_B bit 7 at each lock
     - 0, 0, 0
     - 0, 0, 1
   * - late restarts of the frame clock (whole run)
     - 2
     - 1
   * - locked again after the reset
     - 358.79 to 360.79 us
     - 130.79 to 132.79 us
   * - valid again after the reset, JOIN_B
     - 365.95 us, 70912
     - 135.55 us, 47872
   * - checks
     - 50 passed, 1 failed
     - 51 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - ``frame_edge_phase_b``, converter B after the capture reset
     - 6b29632 (split-phase record)
     - 27d9292
   * - passes at each lock of B
     - 1, 2
     - 1, 1
   * - restarts after the reset
     - 2, the first split
     - 1, split
   * - locked again after the reset
     - 244.91 to 246.91 us
     - 130.91 to 132.91 us
   * - valid again after the reset
     - 251.67 us
     - 136.47 us

``frame_edge_phase_b`` named B's passes as ``[1, 2]``, which the change makes
``[1, 1]``. Its expectation now names ``[1, 1]`` and ``frame_offsets`` ``[0,
1]`` (TRAINING bit 7 at each lock), and its description says that the pass
after the reset must absorb the split. The release phase bit is no longer
exercised by a split in any top-level case. It is still toggled by the failed
first passes of ``first_pass_fail`` and ``first_pass_no_ramp``, whose STOP
edges the testbench assertions check.

The eight other cases that passed before (``divider_start_late_a``,
``divider_start_late_b``, ``gearing_resets``, ``first_pass_fail``,
``first_pass_no_ramp``, ``dr12_dco_loss``, ``loss_frame``,
``lane_skew_limit``) produce ``slots.txt`` and ``events.txt`` byte for byte
equal to those of the release run of 3138d7f, whose RTL, models, testbench
and checker are the same as on e053bf5. Their figures differ only in the
training bound and in the new ``frame_offsets`` figure (all 0).

Checks seen to fail
-------------------

The new checks were seen to fail on planted faults, each in a copy of
``converter_port.sv`` of b66677f with one line changed, built with the
capture unit testbench of 2f5d18b. With the extra scoring rounds disabled,
``split_frame_late`` never locked B. With the offset multiplexer's entries 1
and 2 swapped, ``frame_lead`` locked neither converter:

.. code-block:: none

   FAIL time-out
   0 passed, 1 failed

The ``frame_offsets`` check of ``check_case.py`` was run by hand on a copy of
the output of ``frame_edge_phase_b`` whose ``case.json`` named B as ``[0,
0]`` (44 passed, 1 failed):

.. code-block:: none

   FAIL converter B locked with the frame clock offsets the case names, TRAINING bit 7 ([0, 1], named [0, 0])

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
   * - e053bf5
     - ``python3 scripts/run_case.py frame_edge_apart_b`` in an export of the
       tree
     - 50 passed, 1 failed, the figures of the release run
   * - b66677f (RTL)
     - ``python3 scripts/run_case.py frame_edge_apart_b``
     - 51 passed, 0 failed, with the figures of 27d9292 (training bound
       285.13 us, the specification's table not yet changed)
   * - b66677f
     - ``make lint``, ``tb/unit/capture/lint.sh``
     - clean, 12 passed
   * - 2f5d18b
     - ``python3 scripts/run_case.py`` with the ten cases of the 27d9292 row
       below, ``--jobs 2``
     - 480 passed, 1 failed: the pass count of ``frame_edge_phase_b``
       (``[1, 1]``, named ``[1, 2]``), before its case was changed
   * - 2f5d18b
     - ``JOBS=1 tb/unit/capture/run.sh``
     - 280 passed, 0 failed
   * - 27d9292
     - ``python3 scripts/run_case.py frame_edge_apart_b frame_edge_phase_b
       divider_start_late_a divider_start_late_b gearing_resets
       first_pass_fail first_pass_no_ramp dr12_dco_loss loss_frame
       lane_skew_limit --jobs 2``
     - 483 passed, 0 failed; the figures of the two split cases above, the
       outputs of the eight others equal to the release run's
   * - 27d9292
     - ``python3 scripts/run_case.py --ci --jobs 3``
     - 435 passed, 0 failed (model, SPI model, host and checker self-tests
       and the nine CI cases)
   * - 27d9292
     - ``JOBS=3 tb/unit/capture/run.sh``
     - 280 passed, 0 failed (241 on e053bf5 and 39 in the three split runs)
   * - 27d9292
     - ``make lint``, ``tb/unit/capture/lint.sh``
     - clean, 12 passed
   * - 27d9292
     - ``tb/unit/capture/timing.sh`` (seed 1)
     - 3 passed, 1 failed: ``converter_training`` 201.13 MHz,
       ``element_front_end`` 150.08 MHz, ``clock_supervisor`` 242.37 MHz;
       ``capture_crossing`` meets its clocks but fails the crossing lookup
       (below)
   * - e053bf5
     - ``tb/unit/capture/timing.sh capture_crossing`` in the export
     - fails in the same way

Open
----

``tb/unit/capture/timing.sh`` fails on ``capture_crossing`` before and after
the change. ``timing_check.py`` looks up each crossing by clock pair in the
clock plan's crossing table, whose rows name the clocks as
``capture_clk[0]``, ``capture_clk[1]`` and list several in one cell, so no
pair matches and all eight crossings of the unit are reported as not
listed. The unit's clocks are met (141.48, 639.39 and 345.78 MHz). This was
not changed here.

No synthesis of the whole image, place and route, crossing check, coverage
or netlist smoke test was run on this change. TRAINING bit 7 now comes from a
capture-domain flop into the crossing's status word, inside the existing
``write_training_status`` crossing class, but no routed design shows it.

A split and another fault in the same pass (for example a lane without an
eye on every rotation) still fail the pass, and the restart then moves to the
other release phase as before. A split by more than one edge is not absorbed.
The direction of the offset is not in the register map.
