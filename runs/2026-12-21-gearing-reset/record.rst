Reset of the X2 gearing
=======================

The ECP5 simulation models of commit 905a23e release CLKDIVF, IDDRX2F and
ODDRX2F on one of the first four edge clock edges after the reset input
falls, chosen per instance from its own random stream, when the edge clock
runs through the release, and on the first edge after the restart when
ECLKSYNCB has stopped the clock through it. Before that commit every DDR cell
was aligned with its divider whatever the reset did, so no simulation could
show a cell that starts one edge clock cycle away from its divider.

Failing run
-----------

The RTL of commit aead35c (ODDRX2F reset from ``output_clk`` with STOP tied
low, IDDRX2F reset from the capture clock after the edge clock restart) was
built against the models, testbench and checker of commit 905a23e, from an
export of that tree, and run with
``python3 scripts/run_case.py nominal domain_resets dr07_divider_start
--jobs 3`` (Verilator, release seed equal to each case's seed). 82 checks
passed and 11 failed:

.. code-block:: none

   FAIL nominal: marker, reserved bits and check code of every slot away from restarts (1386 bad, first [0, 1, 2, 3, 4])
   FAIL nominal: no epoch was set: no frame left the output with a timestamp
   FAIL domain_resets: marker, reserved bits and check code of every slot away from restarts (3918 bad, first [0, 1, 2, 3, 4])
   FAIL domain_resets: no epoch was set: no frame left the output with a timestamp
   FAIL dr07_divider_start: marker, reserved bits and check code of every slot away from restarts (211 bad, first [3292, 3293, 3294, 3295, 3296])
   FAIL dr07_divider_start: converter B rejoined after the capture reset (no JOIN seen)
   FAIL dr07_divider_start: every divider and gearing cell left reset inside a stop of its edge clock (126 on a running clock, 8 in a stop)

In ``nominal`` every idle slot of output pair 2 reads
``000000000000000000000002`` where the fixed design reads
``800000000000000000000000``: the slot's last bit arrives two bit times late,
in bit 1 of the next slot, while the frame pair and pairs 0 and 1 are in
place. The check code of the slot then fails, and the checker, like the
receiver, drops 1,386 of 1,422 slots. Neither converter aligned (status LED
pattern 1001 to the end of the run). ``dr07_divider_start`` ran with the first-edge and second-edge
catch for most of its length, which moves every cell alike, and failed after
its switch to the random catch. The count of releases on a running edge clock
was 30 in ``nominal``, 68 in ``domain_resets`` and 126 in
``dr07_divider_start``.

Cause and fix
-------------

Each gearing cell fixes the edge clock edge on which it moves a word when it
leaves reset. A release on a running edge clock, reaching the cells through
untimed routes, can be taken on a different edge by each cell. Commit 32168de
follows the X2 start-up sequence of the vendor's I/O guide: the clock
supervisor of each converter and ``edge_clock_start`` for the output data and
forwarded clock groups raise ECLKSYNCB STOP, release CLKDIVF and the gearing
resets inside the stop and then restart the clock, on every reset that reaches
the group. A wrong output divider phase is corrected by restarting the edge
clock on the other array cycle parity, since ALIGNWD would slip the divider
against the ODDRX2F.

Passing rerun
-------------

The fix was first run before it was committed, with the RTL of commit
32168de and the checker and case as they were then:
``python3 scripts/run_case.py nominal domain_resets dr07_divider_start
gearing_resets --jobs 3`` gave 245 checks passed and 1 failed,
``gearing_resets: FRAMES_LOST (7) covers the frames missing at the output
(11)``. The checker counted frames lost before the case's board reset, which
clears FRAMES_LOST, so the checker of commit 905a23e counts only the frames
after the last board reset. In the same run converter B had not rejoined
after its bit clock stop before the case's array reset, so that reset was
moved 80 us later. On commit 32168de, ``python3 scripts/run_case.py
gearing_resets dr07_divider_start nominal --jobs 3`` passed all 190 checks.

.. list-table::
   :header-rows: 1

   * - Case
     - Commit aead35c RTL
     - Commit 32168de
   * - ``nominal``
     - 1,386 slots with a bad check code, no converter aligned
     - every frame bit-exact, slot end 1,290,001 ps after its reference edge
   * - ``domain_resets``
     - 3,918 slots with a bad check code
     - every frame bit-exact, slot end 1,290,001 ps
   * - ``dr07_divider_start``
     - 211 slots with a bad check code, converter B never rejoined
     - every frame bit-exact, slot end 1,290,001 ps, 8 late output edge clock
       restarts corrected
   * - ``gearing_resets``
     - not run
     - every frame bit-exact, slot end 1,290,001 ps, 10 late restarts, 186
       releases inside a stop and none on a running clock

CI cases
--------

``python3 scripts/run_case.py --ci --jobs 2`` on commit 32168de gave 428
checks passed and 1 failed:

.. code-block:: none

   FAIL ci_mixed: converter A bit clock stop at sample 16897: rejoined on the first sync pulse after it locked again (JOIN 17152 at 176.52 us, locked between 174.28 and 174.28 us)

The old models caught a CLKDIVF release inside a stop on the second edge
when the case asked for the random catch, so converter A's divider started on
its other phase on commit aead35c (slip count 0 there, 4 on commit 32168de)
and the same case joined on the pulse at 175.24 us. A debug copy of the
crossing showed the cause on commit 32168de: the last failed release was at
174.16 us, the edge map window that ended at 174.63 us held it, and the next
window ended at 175.27 us, 30 ns after the pulse at 175.24 us, which the
crossing therefore skipped. The 0.2 us stall leaves the converter locked, so
its windows run on and the first clean one can end up to two windows after the
last failed release, while the checker allowed one. Commit 36ce985 allows two
windows for a stall that leaves the converter locked and keeps one after a
retrain, where the windows restart at the lock. The checker of commit 36ce985,
run again on the same simulation output of ``ci_mixed``, passes all its
checks. The changed bound was not run against a planted late join.

Late restarts and unit testbenches
----------------------------------

With every capture divider released inside a stop, the case setting
``late_mode`` no longer moves a capture divider to its other start phase.
Commit cb99872 draws a late ECLKSYNCB restart from the time of the STOP
release, so converter B's two buffers restart together, and the capture unit
testbench sets ``+stop_late_mode`` with its divider mode. On that model,
``tb/unit/capture/run.sh`` passed 230 checks with 0 failed and covered both
divider phases of each converter, and ``python3 scripts/run_case.py
dr07_divider_start gearing_resets --jobs 2`` passed 157 checks with 0 failed
(9 and 10 late output edge clock restarts, no release on a running clock). The
ECP5 model self-test passed 35 of 35 in Icarus and in Verilator, and the
output unit tests (``tb/unit/output/run_tests.py``, Icarus) passed 6 of 6,
with 1 to 3 restarts on the other parity where the edge clock restarted late;
they had passed 6 of 6 on commit 32168de as well.

Checks seen to fail
-------------------

The new checks were each run once on a bad input. The case check that no
divider or gearing cell left reset on a running edge clock failed on the old
RTL above, and the checker self-test ``running_release`` (planted in the
synthetic run of ``nominal``) fails it in every CI run. The model self-test,
run in Icarus against a copy of the models that treats every release as one
on a running clock, failed three checks:

.. code-block:: none

   FAIL CLKDIVF released in a stop starts on the first edge after the restart
   FAIL gearing released in a stop starts on the first edge after the restart, aligned to SCLK
   FAIL releases inside a stop counted
   32 passed, 3 failed

and against a copy that takes every release on a running clock on its first
edge it failed
``gearing released on a running edge clock lands on either word phase``
(all 16 cells aligned in each of the four rounds).

Not checked
-----------

No top-level case moves a capture divider to its other start phase any more:
``late_mode`` acts only on releases on a running edge clock, which the design
no longer makes, and no case sets ``+stop_late_mode`` for the converters.
The CI cases were not run again after commit cb99872, whose model change acts
only with ``+stop_late_mode``, which no CI case sets. The array PLL lock loss
is not modelled by the top-level testbench (the
reference clock never stops); it drives the same reset nets as the board
reset, which ``gearing_resets`` runs. The two ECLKSYNCB of converter B are
always restarted on the same edge by the model, so a restart one edge apart
is not simulated. The RTL of commit 32168de was synthesized (``make
synth``) and packs (``flow/pnr.sh --pack-only``: 32,779 of 83,640 flip-flops,
35,076 of 83,640 LUTs). A place and route run on seed 1 was stopped while
routing after 70 minutes on the shared machine, so the STOP and reset routes
and the crossing classes of the DDR cells were not checked in a routed
design.
