Switch cases on the first switching RTL
=======================================

The thirteen ``switch_`` cases were run in Verilator with ``python3
scripts/run_case.py --jobs 1`` on commit b2198b0, the merge of the switching
RTL (switch-rtl at d441cd1) with the switch model and checker, using the
scripts of commit aa342e1. ``switch_bank`` and ``switch_stale_retransmission``
were run again on commit 0d82aec after the change to the model below.

The switch model accepted every header, every host answer and every switching
register read in every case but the two reads below, so the queue, the entry slot, the
held changes, the acceptance codes, the operation count of retransmissions
and the epoch count agree with the specification. Two faults remain, both in
the register port rather than in the switching itself.

Register port held during an entry check
----------------------------------------

``control`` drops ``register_ready`` for the two cycles in which a switch entry
is checked and decided. A read granted in the cycle after a SWITCH_COMMAND push
then returns its data five cycles after the grant, where the Microarchitecture,
section Register port, gives three, and the port is seen not ready right after
a capture, output or Ethernet reset when a push comes first, and while the
host port pushes entries:

.. code-block:: none

   FAIL switch_refusals: read data valid three cycles after the request (seen [3, 5])
   FAIL switch_domain_resets: capture_a reset at 165.400 us: register port kept serving across the end of the reset (accesses [16, 17, 18, 24, 28, 32] cycles after the reset write)
   FAIL switch_host_retransmit: ethernet reset at 648.070 us: register port kept serving across the end of the reset (accesses [16, 17, 21, 25, 344, 348] cycles after the reset write)

Every case with a register push fails the first check, and the two cases with
resets next to pushes fail the second. The checks are left as they are. Either
the hold is documented in the Interface and the Microarchitecture, with the
read latency after a push, or the RTL keeps the port ready and holds the
request behind the check.

POINTING read before the first epoch
------------------------------------

In ``switch_host_retransmit`` the set-up reads POINTING at 3.95 us, before the
first sync pulse at 5 us. The Specification, section Held changes, keeps a
POINTING write held while no epoch is set and has POINTING read the pointings
in force (0), but the RTL returns the written value:

.. code-block:: none

   FAIL switch_host_retransmit: switch: every switching register read follows the switch model (404 reads, 1 that no candidate explains, first ['read of 0x009 at 3.950 us gave 0x5828, the model 0x0 (mask 0xffffffff)'])

The other cases read POINTING after the first epoch, because their set-up loads
more weights.

Stale replay and SWITCH_REFUSED
-------------------------------

The first model counted a replay refused as stale in SWITCH_REFUSED. The
negative control of ``switch_stale_retransmission``, which adds one to the last
read of SWITCH_REFUSED, then passed against the model while the plain run
failed, so the read was 0 where the model said 1. The executor refuses such a
replay before any entry reaches ``control``, and the specification counts
refused entries, so commit 0d82aec counts a stale refusal only when no entry
of the command was done. The specification does not say this in so many
words.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Checks passed
     - Failed
     - Wall time (s)
   * - ``switch_refusals``
     - 41
     - 1 (read latency)
     - 58
   * - ``switch_held_changes``
     - 36
     - 1 (read latency)
     - 52
   * - ``switch_resync``
     - 46
     - 1 (read latency)
     - 45
   * - ``switch_scan``
     - 49
     - 0
     - 59
   * - ``switch_bank``
     - 50
     - 0
     - 590
   * - ``switch_stale_retransmission``
     - 56 (54 before the model change)
     - 0 (2 before, both from SWITCH_REFUSED)
     - 55
   * - ``switch_host_activation``
     - 51
     - 0
     - 57
   * - ``switch_weights``
     - 50
     - 0
     - 83
   * - ``switch_loss_output``
     - 47
     - 1 (read latency)
     - 88
   * - ``switch_jtag``
     - 59
     - 1 (read latency)
     - 84
   * - ``switch_power``
     - 50
     - 1 (read latency)
     - 80
   * - ``switch_domain_resets``
     - 60
     - 5 (read latency, four resets)
     - 155
   * - ``switch_host_retransmit``
     - 62
     - 5 (read latency, POINTING, three resets)
     - 251

The reset sweep of ``switch_host_retransmit`` bisected the reset delay over
eight probes and cut the three-entry schedule after no entry (resets 1.751 and
2.643 us after the step began), one (2.754 us), two (2.810 us) and all three
(2.866 us and later). Each retransmission was answered as the operation count
gives, behind the entry pushed through the JTAG path: words 0x400, 0x401 and
0x402 with result 2, and 3 with result 4 after all three. The lost clear was
answered with result 4 and the JTAG entry stayed queued. The slot
end after the reference edge was 1,290,001 ps in all twelve cases of the
run.

``python3 scripts/run_case.py --ci --jobs 1 --no-build`` on the same commit
gave 532 passed and 2 failed, the read latency check of the two CI switch
cases. Every other CI case and every checker self-test passed with the
header's epoch count and switched bit checked by the model. The two switch
cases add 44 s and 54 s of simulation to the CI set.

Not run: the exact check cycle and a POINTING write or activation on every
cycle before a boundary (left to the unit testbench of ``control``), line
coverage and the netlist smoke test with the switching RTL.

Port hold, POINTING and write-only entry registers
--------------------------------------------------

Both register port faults above were settled in the interface rather than in
the RTL. ``control`` keeps ``register_ready`` low for the two cycles after it
takes a switch push, and read latency counts from that grant. The testbench
drives the JTAG side of the register arbiter, so the read in the cycle after a
push was granted by the arbiter while ``control`` was still ready and then
waited two cycles in the arbiter's register. The testbench now logs the edge on
which ``control`` takes each of its accesses and every cycle of an entry check,
and the checker subtracts the cycles held. The reset checks accept a drop of
``register_ready`` in an entry check. A POINTING write is now taken at once
when no entry can reach the next boundary, so the read at 3.95 us in
``switch_host_retransmit`` is the written value. The switch model marks the
part of a frame before the head compare for this rule, and it reads
SWITCH_TIME_LOW, SWITCH_TIME_HIGH and SWITCH_SETTING as zero.

The thirteen cases were run again with ``python3 scripts/run_case.py --jobs 2
--build-jobs 2`` on commit 748774c, before the second RTL commits were merged.
Every failure left was a read of SWITCH_TIME_LOW or SWITCH_SETTING that the RTL
still returned:

.. code-block:: none

   FAIL switch_resync: switch: every switching register read follows the switch model (399 reads, 10 that no candidate explains, first ['read of 0x070 at 162.010 us gave 0x6320, the model 0x0 (mask 0xffffffff)', ...])

switch-rtl at 9f9678f makes those registers write-only and has the executor
check the epoch of every skipped entry. It was merged as commit 4169382, and
the cases, the new ``switch_traces`` and the CI set were run on it.

The new checks were seen to fail on changed copies of real runs.
``switch_domain_resets`` with the ``switch_hold`` lines taken out of its
events failed the wait check (44 other waits) and the four reset checks, with
accesses at [16, 17, 18, 24, 28, 32] cycles as before. ``switch_refusals``
with one held read made a cycle later failed the latency check (seen [3, 4]).
``switch_traces`` with the first schedule answer changed by one was rejected by
the switch model at 160.260 us.

Every check of the fourteen cases passed on commit 4169382:

.. code-block:: none

   PASS switch_refusals: read data valid two cycles after control takes the read, three after the grant (seen [3] after the grant, less the cycles held, 32 reads held [2] cycles)
   PASS switch_domain_resets: capture_a reset at 165.400 us: register port kept serving across the end of the reset (accesses [16, 17, 18, 24, 28, 32] cycles after the reset write)
   PASS switch_host_retransmit: switch: every switching register read follows the switch model (404 reads, 0 that no candidate explains, first [])

.. list-table::
   :header-rows: 1

   * - Case
     - Passed / failed on d441cd1 (first run)
     - Passed / failed on 748774c with d441cd1
     - Passed / failed on 4169382
     - Wall time on 4169382 (s)
   * - ``switch_refusals``
     - 41 / 1
     - 42 / 1
     - 43 / 0
     - 51
   * - ``switch_held_changes``
     - 36 / 1
     - 37 / 1
     - 38 / 0
     - 44
   * - ``switch_resync``
     - 46 / 1
     - 47 / 1
     - 48 / 0
     - 39
   * - ``switch_scan``
     - 49 / 0
     - 51 / 0
     - 51 / 0
     - 56
   * - ``switch_bank``
     - 50 / 0
     - 51 / 0
     - 51 / 0
     - 625
   * - ``switch_stale_retransmission``
     - 56 / 0
     - 57 / 0
     - 57 / 0
     - 50
   * - ``switch_host_activation``
     - 51 / 0
     - 52 / 0
     - 52 / 0
     - 44
   * - ``switch_weights``
     - 50 / 0
     - 51 / 0
     - 51 / 0
     - 64
   * - ``switch_loss_output``
     - 47 / 1
     - 48 / 1
     - 49 / 0
     - 75
   * - ``switch_jtag``
     - 59 / 1
     - 60 / 1
     - 61 / 0
     - 76
   * - ``switch_power``
     - 50 / 1
     - 51 / 1
     - 52 / 0
     - 79
   * - ``switch_domain_resets``
     - 60 / 5
     - 65 / 1
     - 66 / 0
     - 118
   * - ``switch_host_retransmit``
     - 62 / 5
     - 67 / 1
     - 68 / 0
     - 231
   * - ``switch_traces``
     -
     -
     - 72 / 0
     - 120

The failure left in each case on 748774c is the read of the entry registers.
The counts rise mainly because every case now also checks where its accesses
waited. The reset sweep of ``switch_host_retransmit`` again cut
schedules after none, one, two and all three entries, and the slot end after
the reference edge was 1,290,001 ps in every case.

``switch_traces`` replays seven counterexamples of the beam switching model.
The schedule naming the epoch before a resync was answered with result 2 and
word 0x100, the retransmission after the array reset with 0x101 and the one
after the resync with 0x102. The weight word to the bank of a queued entry was
refused. The activation after the array and host port reset was answered at
433 us, 51 us after the reset, behind the hold-off and the first sync pulse.
The eight traces that need a cycle-exact event were not replayed.

``python3 scripts/run_case.py --ci --jobs 2 --build-jobs 2 --no-build`` on
commit 4169382 gave 545 passed and 0 failed in about 10 minutes, with the
checker self-tests, the model self-test and the eleven CI cases, whose slot
end was 1,290,001 ps in every case.

Not run: the netlist smoke test (the testbench logs neither grants nor entry
checks on a netlist, so its read latency is still counted from the arbiter),
line coverage, and a planted fault of the new wait and latency checks in
``run_case.py --checker``, which were shown to fail only by the changed copies
above. The checker still places a register access anywhere in its three
cycles and the head compare anywhere between two boundaries, so the POINTING
window is checked only as loosely as that.

switch-rtl at cf1c411 moved a lint waiver into ``control`` and rewrapped a
comment, with no change of logic. It was merged as commit 15443da.
``run_case.py --ci --jobs 2 --build-jobs 2`` gave 546 passed and 0 failed
(the 545 above and the testbench build), and ``switch_traces``,
``switch_resync``, ``switch_stale_retransmission`` and
``switch_host_activation`` gave 230 passed and 0 failed. The other nine switch
cases were not run again on that commit.
