Per-lane training and the crossing's capture registers
======================================================

The converter port now trains every lane's delay on its own against the
converter's ramp, and each capture crossing keeps local copies of CAPTURE_A or
CAPTURE_B. Both were placed and routed out of context with
``tb/unit/capture/timing.sh`` (``synth_ecp5 -nowidelut``, ``nextpnr-ecp5
--out-of-context --placer static``, one thread), at 200 MHz for the capture
domain and 133 MHz for the array domain, a third above their clocks.

The first per-lane engine reached 76.62 MHz with 4,699 LUT and carry cells.
Its table index was a multiply (a MULT18X18D was inferred) feeding a 54-way read
in the same cycle. With the index kept as counters and the read split into a
per-lane and a per-rotation stage it reached 139.59 MHz. The remaining paths
were, in turn, the 12-bit ramp compare of four elements into the state machine,
the step checks (subtract and compare into the survivor flags), the longer-run
compare into the table's enables, the zero test of the return counters, and the
run lengths computed from the tap at the end of each dwell. Each got a register
stage, and the sweep a hold cycle per tap (128 cycles, 0.85 us per pass, in
the retrain budget of the specification).

.. code-block:: none

   capture_clk     200.00 MHz target   200.04 MHz achieved  PASS
   posedge capture_clk -> posedge capture_clk: 5.00 ns  slack 0.00 ns

Copying the capture phase into the crossing made the phase select a timed
path from a local flop through the held count into the release check, 7.86 ns
(127.23 MHz). The held count is now selected before its register, in parallel
with the landing registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - Commit 4975a19
     - Now, seeds 1, 2, 3
     - Cells (LUT and carry, flip-flops)
   * - ``converter_training``
     - 200 MHz
     - 270.12 MHz
     - 200.04, 195.66, 207.86 MHz
     - 499 and 358, now 4,028 and 3,145
   * - ``capture_crossing``, array side
     - 133 MHz
     - 149.16 MHz (seed 1)
     - 146.37, 135.76, 126.45 MHz
     - 399 and 291, now 434 and 319

Seed 2 misses the capture target by 0.11 ns and seed 3 the array target on
the half-cycle path from the 270 degree sampler's falling-edge landing flop
into the held count (3.95 ns against 3.76 ns). At the image's 100 MHz that
path has 1.05 ns of slack. Selecting the 270 degree count first was tried and
gave 122.67 MHz on seed 3, so it was not kept.

The timing check of the crossing also reports every cross-clock pair of the
unit as missing from the crossing table, because the table's register names
carry the image's hierarchy (``*.crossing.write_gray*``). Commit 4975a19 gives
the same report, so it is not from this change.

The capture unit testbench passes 230 checks in 11 runs (``tb/unit/capture/run.sh``,
4 min 14 s), and the top-level cases pass 657 checks, every case
(``scripts/run_case.py --all``, 8 min 44 s), with the top level's
``LANE_TRAINING = 0``. ``dr12_full_length`` is again valid 802.906 us after
the loss. The full-size unit run locked converter B after one pass 133.1 us
after its power-on reset and converter A after two passes in 246.9 us, within
the 139.77 us and 279.54 us of a pass and two passes plus the 2.75 us restart.

The whole image synthesizes (``synth_ecp5 -nowidelut``) to 9,167 LUT4, 3,604
CCU2C and 19,473 flip-flops with ``LANE_TRAINING = 0`` (commit d31f772: 8,273,
3,488 and 18,521), and to 12,358 LUT4, 4,413 CCU2C and 24,155 flip-flops with
``LANE_TRAINING = 1``; the first packs for the device.

Not run: a full place and route of the image with these units, and the
top-level cases with ``LANE_TRAINING = 1``, which need the converter SPI engine
and a converter model that answers it.
