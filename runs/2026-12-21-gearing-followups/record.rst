Rejoin bound, divider start phases and split edge clock restarts
================================================================

These runs follow the start-up sequence of the X2 gearing (record
``runs/2026-12-21-gearing-reset``). The RTL is that of commit c111704
throughout. Only the checker, the testbench, the synthetic run, the cases and
the documents changed.

Rejoin after a gap that leaves a converter locked
-------------------------------------------------

Commit 36ce985 allowed two edge map windows between a bit clock gap that leaves
the converter locked and its rejoin pulse, counted from the end of the gap with
the 0.1 us lock margin on top. The bound had never been seen to fail. The
synthetic run of the checker self-test now keeps converter A locked through a
bit clock gap shorter than the supervisor's detection, fails only the release
of sample LOSS and joins on the first sync pulse at least 128 cycles after that
release. The planted fault ``late_stall_join`` joins one pulse later. On the
synthetic output of ``ci_mixed`` (0.2 us gap, sync period 1.28 us) the checker
of commit c111704 accepted the late join:

.. code-block:: none

   PASS converter A bit clock stop at sample 1898: rejoined on the first sync pulse after it locked again (JOIN 2176 at 26.76 us, locked between 24.28 and 24.28 us)
   46 passed, 0 failed

The bound ran from 24.28 us plus 1.38 us, which let the pulse at 26.76 us
through. The specification now derives the wait (section Converter loss and
retrain). The failed release is on cycle ``S + 1 + RELEASE_CYCLE + LOSS``, the
window holding it is discarded, and the next window is clean, so a usable map
is in place at most 128 cycles after the release. The checker reads that row
and counts from LOSS, and the same input fails:

.. code-block:: none

   FAIL converter A bit clock stop at sample 1898: rejoined on the first sync pulse after it locked again (JOIN 2176 at 26.76 us, locked between 24.28 and 24.28 us, edge map usable from 25.45 us)

In the simulated ``ci_mixed`` on commit 5eb5676 the release of sample 16897
failed, the map was usable from 175.44 us, the pulse at 175.24 us was skipped
and converter A joined on the pulse at 176.52 us, which the new bound accepts.
The check takes the longest wait, because it does not know where the window
boundaries fell. A join one pulse later than the design would make is
therefore still accepted when both pulses lie at or before the first pulse
after the longest wait. A join on any later pulse is rejected.

Capture divider start phases
----------------------------

The testbench now logs the capture clock's phase against the bit clock on the
20 ns grid each time a converter locks, and the checker compares the phases
with those a case names. ``divider_start_late_a`` and ``divider_start_late_b``
restart one converter's edge clocks one bit clock cycle late after every STOP
(``+stop_late_mode=1``) and reset that converter's capture domain once.

.. list-table::
   :header-rows: 1

   * - Case
     - Late restarts
     - Phases of A
     - Phases of B
     - Slot end after the reference edge
   * - ``divider_start_late_a``
     - 2 (A)
     - 0, 1
     - 0
     - 1,290,001 ps
   * - ``divider_start_late_b``
     - 4 (both buffers of B)
     - 1
     - 1, 0
     - 1,290,001 ps

Every frame of both cases was bit-exact. The phase does not follow the late
restart alone. It also follows where the STOP release falls against the bit
clock, so a late restart does not always give the other phase from the one an
on-time restart gives in another case. The named phases are those seen. The
check was seen to fail on the output of ``divider_start_late_a`` with A named
as ``[0, 0]``, and with the phase lines removed from the events, where both
converters fail.

The same log shows that the earlier record was too cautious in saying that no
top-level case moved a capture divider to its other start phase. With on-time
restarts the phases at each lock were:

.. list-table::
   :header-rows: 1

   * - Case
     - Phases of A
     - Phases of B
   * - ``gearing_resets``
     - 1, 0, 0, 0
     - 0, 1, 0, 1
   * - ``dr07_divider_start``
     - 1, 1, 0
     - 0, 1, 1
   * - ``domain_resets``
     - 1, 1
     - 0, 1

Converter B's edge clocks one edge apart
----------------------------------------

``frame_edge_apart_b`` restarts only the frame clock's ECLKSYNCB one edge late,
at random per STOP release (``+stop_late_mode=2``). With seed 86 the restarts
at power-on and after the first capture reset of B land together, and the one
after the second reset (200.53 us in the case, 350.53 us of simulated time)
lands apart. The case fails:

.. code-block:: none

   FAIL converter B rejoined after the capture reset (no JOIN seen)
   FAIL converter B capture reset at sample 34542: locked again within 282.29 us (not locked again, run ends 1049.3 us later)

After that reset converter B asked for the ramp pattern ten times, once for
each training pass, about 113 us apart. Nine passes failed, the tenth was
running at the end, and B never locked. STATUS read ``0x70B`` (B neither
locked nor aligned), EVENTS 0, EDGE_MAP 0 for B and TRAINING_B ``0x0846``, the
tap of the last lock with bit 15 clear. Converter A and the output stayed
bit-exact. A failed pass returns to the start of the training engine, and the
clock supervisor restarts the edge clocks only after a capture reset, a bit
clock loss, a loss of frame lock (which needs a lock first), an array PLL lock
loss or a power-on, so nothing restarts them.

Probe runs of the same case with four capture resets (seeds 86 to 88, same
RTL, not committed) locked B again only after the next capture reset, whose
restart landed together, 310.79 us after the reset that split them. A probe
with every restart of the frame clock late (``+stop_late_mode=1``) never
locked B after power-on.

The fix proposed in DR-41 passes a failed pass to the clock supervisor as a
retrain request. It needs a request from the training engine, synchronized to
the array clock, into the supervisor's retrain input in the top level. The
pass count in TRAINING must then survive the capture reset that follows, and
the retrain budget gains a divider restart per failed pass (2.75 us). It is
not made here.

Runs on commit 5eb5676
----------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 scripts/run_case.py --ci --jobs 3``
     - 435 passed, 0 failed, including the checker self-tests ``none`` and
       ``late_stall_join`` on ``ci_mixed``
   * - ``python3 scripts/run_case.py gearing_resets dr07_divider_start
       domain_resets divider_start_late_a divider_start_late_b
       frame_edge_apart_b --jobs 3``
     - 350 passed, 2 failed: ``gearing_resets`` 77 and ``dr07_divider_start``
       78 checks, ``domain_resets`` 60, ``divider_start_late_a`` and
       ``divider_start_late_b`` 44 each, all passing, ``frame_edge_apart_b`` 46
       passed and the 2 failures above, and the slot end of 1,290,001 ps equal
       in all six cases

Not run
-------

``make ci`` as a whole (lint, synthesis, pack and planted faults) was not run,
nor ``make sim`` with every case. No place and route was run, so the skew
between the two STOP routes of converter B, which sets how often they restart
apart, is not known. The phase measurement reads the bit clock at the pins
without the models' internal delays, which are zero in the ECP5 models.
