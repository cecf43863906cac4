Third attempt at the switching growth of control
================================================

Each unit was synthesized alone with ``scripts/unit_cells.py`` (yosys 0.69,
``read_slang`` and ``synth_ecp5 -nowidelut``, a CCU2C counted as two cells) on
commit f07a8a0 (release 1.0), on commit 12276ba and on the changed RTL of
commit 0fab5ce.

Commit 0fab5ce was made on a branch that was never merged, and it is not in
the repository. Its figures below (2,340 and 2,322 cells) therefore have no
committed source and cannot be rebuilt. The figures of f07a8a0 and 12276ba
can be.

The change of 0fab5ce was checked by unit synthesis, the control unit
testbenches, a lockstep comparison with 12276ba and the switching cases. It
was not placed and routed, and it is not part of release 1.1, whose RTL of
control is that of 12276ba. It deepens the deepest path into
``register_read_data`` from eight to nine LUT levels on two bits.

.. code-block:: none

   control: 1806 cells (1538 LUT4, 134 CCU2C), 802 flip-flops      f07a8a0
   control: 2391 cells (1915 LUT4, 238 CCU2C), 1216 flip-flops     12276ba
   control: 2322 cells (1836 LUT4, 243 CCU2C), 1240 flip-flops     0fab5ce
   beamformer: 1353 cells (449 LUT4, 452 CCU2C), 2306 flip-flops   f07a8a0
   beamformer: 1341 cells (437 LUT4, 452 CCU2C), 2324 flip-flops   12276ba and 0fab5ce

The figures of 12276ba differ from those the specification gave before
(2,400 cells and 1,184 flip-flops for control, 1,351 cells for a beamformer),
which were taken on earlier RTL.

Cause
-----

Removing each part from a copy of ``control.sv`` and reading the mapped
netlist showed where the cells of 12276ba go. Without any read of the switch
registers, control had 210 cells and 83 flip-flops fewer, and the counts alone
accounted for 74 of those cells. The pre-registered 32-bit select of the switch
registers took 88 LUTs by itself. The select of the entry's frame number
between the register push and the host entry takes 44 LUTs, and 44 inverters
behind it make the complement for the queue and the two difference chains,
because ``last_frame`` needs the true value. The three 44-bit chains take 66
CCU2C.

Fix
---

The seven switch registers are read in the main read case. A read there
samples a cycle after its request, so the queue depth, the slot flag and the
head are read from copies registered every cycle, and SWITCH_APPLIED (from
``entry_taken``) and SWITCH_FLUSHED (from a registered flush and amount) are
counted a cycle after their event. SWITCH_REFUSED and SWITCH_RESULT are read
directly, because ``register_ready`` is low in a cycle that decides an entry,
so neither can change on the edge after a granted read. The three counts stop
at the carry out of their adder.

.. list-table::
   :header-rows: 1

   * - ``control``
     - Cells
     - Flip-flops
   * - 12276ba
     - 2,391
     - 1,216
   * - switch registers in the main read case, copies, late counts
     - 2,340
     - 1,240
   * - counts stopped at their carry out (0fab5ce)
     - 2,322
     - 1,240

The beamformers and control together grow by 492 cells against the limit of
381 and by 474 flip-flops against 543. Variants that were measured and not
kept are listed in the specification, section Growth estimate.

The deepest path into ``register_read_data`` in the mapped netlist grew from 8
to 9 LUT levels on 2 of its bits. No place and route was run, so its effect on
the array clock is not known.

Tests
-----

.. code-block:: none

   control: 193 passed, 0 failed                    tb/unit/control/run_tests.py
   control switch equivalence: 2 passed, 0 failed   run_tests.py --switch-against 12276ba
   control mutants: 108 passed, 0 failed            run_tests.py --mutants
   817 passed, 3 failed                             run_case.py --jobs 2 --build-jobs 2 tests/cases/switch_*.json
   rc=0                                             make lint

Two planted faults of ``run_tests.py`` now follow their rewritten lines: the
step of 2 in SWITCH_APPLIED is planted in ``applied_increment`` and the flush
without the slot in ``flush_amount``. The lockstep comparison with 12276ba ran 1,000,000 cycles in Verilator and
50,000 in Icarus with every output equal. It failed with ``entry_applied`` in
place of ``entry_taken`` in the applied count, and with the head copy taken
from ``queue_read``.

The three failures are all in ``switch_host_retransmit``. The simulation ends
before the case's steps 4 and 5 (a read and the lost clear), so the cut after
two entries and the answer of the replayed clear are not seen. The same three
failures, with the same details, come from the case on an export of 12276ba,
so they are not caused by this change:

.. code-block:: none

   FAIL switch_host_retransmit: switch: host port resets cut schedules after the numbers of entries the case names ([0, 1, 3] seen, [2] missing)
   FAIL switch_host_retransmit: host: every request answered after retransmission (1 unanswered, first [('clear_replayed', 38941, 2)])

Not run: the CI set, the full top-level set outside the switch cases, place
and route and the routed utilization by unit.
