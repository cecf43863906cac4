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
