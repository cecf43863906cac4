Pointer synchronizer first stages
=================================

The crossing check of seed 1 of commit aead35c failed 55 synchronizer first
stages: the five Gray pointers of the host crossing (50 flops) and the receive
buffer write pointer (5 flops). Each was cleared synchronously outside Run or
while ``read_clear`` was high, and synthesis put the clear in a LUT4 in front
of the flop, so the first stage could sample a changing pointer through a gate
that its own side's clear was switching.

Commit b9304e6 lets each of these first stages load its source pointer on
every edge, reset only asynchronously by its own side's power-on reset
(``ethernet_reset`` for the receive buffer), and clears only the second stage
and the converted count. Commit c6bca99 does the same for the receive buffer
read pointer, whose clear synthesis had placed on the flop's synchronous reset
input (``LSR``, ``SRMODE`` ``LSR_OVER_CE``). The check reads only the data
input, so that first stage passed before. The edge counts that keep a sample
taken during a clear out of the second stage are in the Clock and reset plan
(sections Crossings and Reset as a unit).

Synthesis and the crossing check
--------------------------------

``make synth`` ran on commit b9304e6 and again on commit c6bca99, and the
synchronizer part of ``flow/crossing_check.py`` was run on each netlist
without ``--extremes``, so the routed minimums and ordered pairs were not
checked. On b9304e6 all 55 pointer first stages passed, and two new first
stages failed:

.. code-block:: none

   synchronizer host.rgmii_receiver.delay_synchronizer.acknowledge_synchronizer.stage[0] (bus synchronizer handshake): takes host.rgmii_receiver.delay_synchronizer.acknowledge on rgmii_rxc, the plan says array_clk, ethernet_clk
   synchronizer host.rgmii_receiver.delay_synchronizer.request_synchronizer.stage[0] (bus synchronizer handshake): is clocked by rgmii_rxc, the plan says array_clk, ethernet_clk

These are the handshake of the RGMII_DELAY bus synchronizer, which came in
after commit aead35c and which the plan's bus synchronizer row did not list.
Commit db0d9be adds a row for it. On the netlist of c6bca99 with that row
the check passed (``synth-crossing-check.txt``):

.. code-block:: none

   host FIFO pointers, unnamed                                      gray     20  PASS    host_crossing.sv
   host FIFO pointers, unnamed                                      gray     30  PASS    host_crossing.sv
   host.rgmii_receiver.read_gray_first                              gray      5  PASS    host.rgmii_receiver.read_gray
   receive buffer write pointer, unnamed                            gray      5  PASS    host.rgmii_receiver.write_gray
   199 first stages in 62 groups, 0 pass-through LUTs followed
   result: PASS

.. list-table::
   :header-rows: 1

   * - Netlist
     - First stages
     - Failing
     - LUT4
     - TRELLIS_FF
   * - aead35c (seed 1 record of the crossing check)
     - 196 in 59 groups
     - 55 pointer bits
     - not compared
     - not compared
   * - b9304e6
     - 199 in 62 groups
     - 2 (receive delay handshake, not in the plan)
     - 18,783
     - 32,960
   * - c6bca99 with the plan row of db0d9be
     - 199 in 62 groups
     - none
     - 18,830
     - 32,960

In the netlist of c6bca99 the 55 pointer first stages and the 5 read pointer
first stages have no clock enable. Their ``LSR`` inputs are the array
power-on reset (30), the Ethernet power-on reset (20), ``ethernet_reset`` (5,
asynchronous) and constant 0 (the read pointer, 5).

The two syntheses took 8.7 and 5.5 minutes at a load average of about 23.
The check output kept here was made again on the same netlist with the plan
of commit 8fffecf, with the same result.

Simulation and model
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``tb/unit/crossing/run_tests.py --ci``
     - b9304e6 (old cases), a88486e (new cases)
     - 208 passed, 0 failed, both times
   * - same, Icarus runs ``reset_cut``, ``random_seed1``, ``random_seed2``
       at full length (3,000 commands)
     - a88486e
     - 62 passed, 0 failed (lint included)
   * - same, ``--ci`` with the new check ``clear_settled``
     - 957625f
     - 220 passed, 0 failed (``clear_settled`` evaluated 167,691 times in
       ``random_seed1``)
   * - ``tb/unit/crossing/run_tests.py --mutants``
     - 957625f
     - 25 passed, 0 failed (6 design mutants, 19 check mutants including
       ``late_clear``), 7.8 minutes
   * - ``tb/unit/mac/run_tests.py``
     - b9304e6 and c6bca99
     - 159 passed, 0 failed, both times
   * - ``tb/unit/host/run_tests.py`` (full)
     - b9304e6
     - 99 passed, 0 failed (the host units use stand-ins for the crossing
       and the receive buffer)
   * - ``scripts/run_case.py host_resets host_protocol host_frames
       host_side_effects rgmii_receive_delay --jobs 1``
     - c6bca99
     - 262 checks passed, 0 failed (60, 53, 52, 53 and 42), 7.3 minutes
   * - ``make model``
     - c418dcd
     - both models pass, bank activation 5,808,120 states (4,602,296 before)
   * - ``make -C models check-mutants``
     - c418dcd
     - every mutant caught, two counterexamples differ (below)
   * - ``make -C models check-mutants``
     - 8fffecf
     - every mutant caught, test cases current
   * - ``make lint``
     - 8fffecf
     - clean

The bank activation model now lets the first stage sample outside Run and
holds only the second stage at zero. Its mutants were all still caught, but
the counterexamples of ``handshake_on_domain_reset`` and
``pending_survives_reset`` each lost one clock edge, so ``check-mutants``
failed on the stale cases in ``tests/cases/host``. ``make -C models cases``
wrote them again (commit a88486e).

The crossing testbench gained the check ``clear_settled``: on every edge on
which a side is in Run, the far pointer that its second stage loads must have
been sampled on the second edge of that side after the far side's last clear
or later. It was shown to fail once by the planted mutant ``late_clear``,
which clears the Ethernet pointers on the way from Release to Run, when the
array side already runs. The design mutants of the model now also fail
``clear_settled`` in ``one_sided_reset`` and ``handshake_spread``. The
mutant's first failure reads:

.. code-block:: none

   FAIL clear_settled: array side loads an ethernet pointer sampled on edge 0 after the ethernet clear (at 210001 ps)

The count in the message is the number of the side's own edges between the
far clear and the loading edge, so 0 means the sample was taken before the
clear and 1 means it was taken on the first edge after it.

The mutants ``handshake_on_domain_reset`` and ``pending_survives_reset`` are
not caught by their own model cases, only by the extra cases in
``tests/cases/crossing``. The same two mutants were run on the cases of
commit c111704, before they were written again, and passed those too (17 and
14 checks, none failed), so the new cases lose nothing.

Two mutants of the host crossing were run by hand from a script in the build
folder, not committed: the second stages and converted counts of one side
never cleared, once for each side. Each passed all ten Icarus runs (the eight
bank activation cases, ``random`` with seed 1 and 600 commands, and
``cut``). RTL simulation never takes a mixed sample, and the far pointer is
already zero on the edges that the clear covers, so no test can see that
clear. It rests on the edge count alone.

Not run
-------

Place and route was not run on these commits, so the routed minimums, the
ordered pairs and the crossing classes have not been checked on the new
netlist, and no seed has yet passed ``flow/pnr.sh``. The RGMII receive buffer
has no testbench check of its clearing order like ``clear_settled``. The
crossing check still does not look at a first stage's synchronous reset
input, so a clear placed there would pass it, as the read pointer's did.

The Verilator runs of the crossing testbench (``run_tests.py verilator`` on
commit 957625f, the six case replays, ``directed_verilator`` and
``random_seed3_verilator`` with 20,000 commands) failed because their build
timed out. The script stopped the Verilator build after its limit of 3000 s
at a load average of about 23, still compiling the C++ of the testbench, and
reported ``crossing: 9 passed, 8 failed`` (the nine lint checks, and eight
runs with no build). These runs have no result on the new RTL.
