Rejoin bound of drift_past_phase after a crossing
=================================================

The release run of commit 6246e64 failed one check of case drift_past_phase:

.. code-block:: text

   FAIL drift_past_phase: converter A loss at sample 22496 without a pin event:
   rejoined on the first sync pulse after it locked again (JOIN 29696 at
   301.96 us, locked between 300.01 and 300.01 us, edge map usable from
   231.43 us)

Every other check of the case passed, the frame check included (2899 frames,
0 wrong).

What the design did
-------------------

The case times are shifted by the 150 us training allowance that the case
runner adds, and the epoch starts on the sync pulse at sample 500 (5.00 us),
so LOSS 22496 lies at 229.96 us and JOIN 29696 at 301.96 us. Converter A's
``tpd`` rises from 4.0 ns at 160 us to 8.0 ns at 240 us, so the loss falls at
7.50 ns, the crossing point that the case names. The register reads of the
run (every 2 us) show one loss only:

.. list-table::
   :header-rows: 1

   * - Read at
     - STATUS
     - EVENTS
     - EDGE_MAP
     - TRAINING_A
     - LOSS_A, JOIN_A
   * - 179.82 us
     - ``0x71f``
     - 0
     - ``0x3939``
     - ``0x8836``
     - 0, 13056
   * - 181.82 us
     - ``0x73f`` (phase alarm A)
     - 0
     - ``0x393a``
     - ``0x8836``
     - 0, 13056
   * - 229.82 us
     - ``0x73f``
     - 0
     - ``0x3933``
     - ``0x8836``
     - 0, 13056
   * - 231.82 us
     - ``0x737`` (A locked, not aligned)
     - ``0x401``
     - ``0x3935``
     - ``0xa836`` (bit 13)
     - 22496, 13056
   * - 301.82 us
     - ``0x737``
     - ``0x401``
     - ``0x3935``
     - ``0x8836``
     - 22496, 13056
   * - 303.82 us
     - ``0x73f``
     - ``0x401``
     - ``0x3935``
     - ``0x8836``
     - 22496, 29696

The nearest write edge of A moved from the quarter before the held phase
(180 degrees) to the quarter after it. The release of sample 22496 failed
(underrun A) and the crossing set TRAINING_A bit 13 and EVENTS bit 10. Neither
the bit clock nor the frame lock was lost, so STATUS kept A locked and no
retrain ran. A stayed invalid through 27 sync pulses until the CAPTURE_A write
of ``0xc00`` (phase 0, offset 12) at 300.01 us, and joined on the next pulse,
301.96 us, bit exact. This is the behaviour that the specification's section
Sync, alignment and resync gives for a crossing.

Cause
-----

Commit 65d1f33 counts the rejoin wait of a loss that leaves the converter
locked from the failed release of sample LOSS (0.19 us plus 1.28 us). That
branch ignored the CAPTURE write that releases a converter held after a
crossing, which the retrain branch and the earliest pulse already take, so the
latest allowed pulse was 232.84 us. The same simulation output passes the
checker of commits 319a5f6 and 65d1f33^ and fails the checker of 65d1f33 and
9e8685c. The case output of an earlier build, with the same LOSS_A and JOIN_A,
fails the checker of 9e8685c in the same way. The design is not at fault, and
the case still tests what it describes.

Fix
---

When a read between the loss and the CAPTURE write shows TRAINING bit 13, the
wait ends no earlier than the write plus the lock margin (0.1 us), which
covers its copy into the crossing one array cycle later. The edge map needs no
new window, because the map has stayed fresh since the failed release.

.. list-table::
   :header-rows: 1

   * - Input
     - Checker of 9e8685c
     - Fixed checker
   * - release output of 6246e64
     - fail (usable from 231.43 us)
     - pass (usable from 300.11 us), 36 of 36
   * - same output with the CAPTURE write moved to 297.01 us, so the join
       comes one pulse late
     - fail
     - fail (usable from 297.11 us)
   * - same output with bit 13 taken out of every TRAINING_A read
     - fail
     - fail (usable from 231.43 us)
   * - drift_past_phase simulated again at 9e8685c
     - not run
     - pass, 39 of 39, LOSS 22496, JOIN 29696
   * - checker self-test (``run_case.py --checker``)
     - not run
     - pass, 33 of 33, late_stall_join caught

Not checked
-----------

The retrain branch still counts one edge map window (0.64 us) from a releasing
CAPTURE write, which would accept a join one pulse late when a pulse falls
within 0.74 us after the write. The specification's rejoin table has no row
for a crossing released by a CAPTURE write. The rest of the release run was
not repeated.
