Board sync register in the fabric
=================================

In the release run of commit 6246e64 the worst array clock paths of seeds 1
and 4 started at the board sync I/O register, which the pin plan fixes at
X126/Y89 on the right edge, and ended in the epoch logic of ``control`` more
than half the die width away:

.. code-block:: none

   seed 1  slack 0.12 ns  9.88 ns  span 77 x 38 (61 % x 40 %)  X126/Y89 -> X59/Y71  board_sync$tr_io$IOL -> control.filter_tag_..._CE
   seed 4  slack 0.42 ns  9.58 ns  span 73 x 47 (57 % x 49 %)  X126/Y89 -> X77/Y53  board_sync$tr_io$IOL -> control.filter_tag_..._CE
   seed 1  slack 0.29 ns  9.71 ns  span 16 x 11 (12 % x 11 %)  control.refusals_... -> the weight refusal count

The I/O register fanned out through ``epoch_start`` and ``sync_on_epoch`` to
the 48-bit epoch counter, the schedule, the front ends, the capture
crossings, the framer, the snapshot buffer and the power monitor. The third
path is the saturating refusal count, whose 33-bit carry selected all 32
flops.

Fix
---

Commit aad7299 gives the I/O register one load, a register in the fabric
(``control.sync_registered``). Every unit now learns of the sync cycle ``S``
in ``S + 1`` and makes up the cycle there, so the pins behave as before. The
arming flops of ``control`` run a cycle behind the pulse, ``epoch_cycle`` and
the schedule restart at 1, and the crossings, front ends, framer, snapshot
buffer and power monitor undo in ``S + 1`` what they did in ``S`` for the old
epoch (Microarchitecture, section Epoch and schedule). The refusal count's
carry sets a sticky flag, and a read of a set flag returns all ones.

Place and route of seed 1 on that commit failed the array clock at 94.82 MHz
(``paths-aad7299-seed1.txt``). The I/O register stayed in its I/O cell and
no longer appears in any path, but the fabric register, placed at X33/Y53,
now led the worst 397 of 400 array endpoints: 367 ended in the filterbank's
coefficient lookup (-0.55 ns), through the gate that took a frame start
decoded in ``S`` off ``filter_first`` in ``S + 1``, and 28 in the host
executor (-0.06 ns), through the ``frame_bank`` select of ``S + 1`` and the
weight refusal decode. No refusal count path was among the 400.

Commit 7e19eb1 leaves such a frame start on ``filter_first`` and drops it
from the filterbank's frame marker only, with one gate on one flop. The
rest of that start's work runs unmarked, which the DFT does not take, and
the next frame start sets the position, history age and valid counts again.
The ``frame_bank`` select was not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit aad7299
     - Commit 7e19eb1
   * - control unit testbench, Icarus and Verilator
     - 37 passed, 0 failed (Icarus)
     - 37 passed, 0 failed in each; bridge runs 12 passed each
   * - lockstep with the control of f7615d2, pulse a cycle later (Verilator)
     - 2,000,000 cycles, 4,738 epoch starts (194 on a frame start decode),
       no difference
     - the same figures, no difference
   * - lockstep from refusal counts of 0xFFFFFF00
     - 1,415 reads of all ones, no difference
     - 1,415 reads of all ones, no difference
   * - DSP unit tests (Verilator)
     - not run
     - 6 passed, 0 failed (filterbank 10,119 and 15,629 checks, chain
       6,902)
   * - CI cases and ``full_rate_2ms``, ``dr02_phase_sweep``,
       ``dr03_phase_alarm``, ``dr08_resync_late``, ``drift_past_phase``,
       ``gearing_resets``
     - 435 and 327 passed, 0 failed, in two runs
     - 728 passed, 0 failed, in one run
   * - slot end after the reference edge
     - 1,290,001 ps in every case
     - 1,290,001 ps in every case
   * - pin captures of those 15 cases against commit f7615d2 (events,
       slots, figures, host frames)
     - identical
     - identical
   * - seed 1, array clock
     - 94.82 MHz, fails
     - not finished when this record was written

Commit f7615d2 ran the same 15 cases for the comparison (692 passed, 0
failed). The release run of 6246e64, whose RTL f7615d2 keeps, reached
101.25 MHz on seed 1.

The checks were seen to fail on planted faults: the lockstep on a refusal
flag that is not sticky (11,441 cycles differ) and on a copy of aad7299's
control without its ``filter_first`` gate (26 cycles), the revised sync depth
check on the control of f7615d2, whose I/O register drives six loads, and the
control unit testbench on each planted fault of the new code (11 of 11 on
7e19eb1).

Open
----

A planted removal of the gate that keeps the stale ``epoch_cycle`` of
``S + 1`` from arming a boundary passed 2,000,000 lockstep cycles, because
the random pulses never gave that case (an epoch start in old phase 13, a
one-cycle pulse and a second pulse one cycle later). The gate rests on
reading, as does the filterbank's handling of a withdrawn start, which no
case was shown to reach. The path from the fabric register through
``frame_bank`` into the host executor (-0.06 ns on aad7299) is unchanged. The
Icarus half of the lockstep testbench also fails on the control
of f7615d2 against itself, on unknown bits of unconnected reference outputs,
so only the Verilator half counts. Seeds 2 to 4 were not placed, and ``make
ci``, ``make sim`` and coverage were not run.
