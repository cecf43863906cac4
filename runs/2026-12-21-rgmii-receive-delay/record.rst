RGMII receive delay, overrun count and host port timers
=======================================================

The RGMII receive window holds only while the delay of RXC through the global
network, less the data input delay, lies between -0.80 and +0.90 ns, and
nextpnr gives the network no delay. Commit 11e6bda puts a DELAYF on RX_CTL and
each RXD input, stepped on ``rgmii_rxc`` to the RGMII_DELAY register (default
64 taps). The same commit counts a frame that finds both receive buffers full
in HOST_COUNTERS_8 instead of HOST_COUNTERS_3. Commit fa0ed38 adds
``timer_tb``, which runs the host port with its real PHY reset and hold-off.

Implementation
--------------

``make pack`` on commit 11e6bda synthesized and packed. The five new DELAYF
cells share the I/O logic of their pins with the IDDRX1F cells:

.. code-block:: none

   Info: IOLOGIC component host.rgmii_receiver.data_input[0].delay connected to PIO Bel X74/Y0/PIOB
   Info: IOLOGIC component host.rgmii_receiver.control_delay connected to PIO Bel X74/Y0/PIOA
   synth_stat: 23 DELAYF (18 converter lanes, 5 RGMII), 5 IDDRX1F
   Info:           TRELLIS_FF:   32900/  83640    39%
   Info:         TRELLIS_COMB:   35100/  83640    41%

The same netlist was then placed and routed on the committed seed 1
(``flow/pnr.sh``, ``--placer static``, two threads, about 73 minutes on a
loaded machine). Every clock met setup, nextpnr reported no hold violation,
828 crossing paths were classified with none over its bound, and the bitstream
packed. The new class of the delay word has 7 paths:

.. code-block:: none

   array_clk                  100.00 MHz constraint   107.04 MHz achieved  PASS
   ethernet_clk               125.00 MHz constraint   131.51 MHz achieved  PASS
   rgmii_rxc                  125.00 MHz constraint   238.44 MHz achieved  PASS
   receive delay word                     7  1.746 ns       8.00 ns  PASS
   828 crossing paths, 0 unclassified, 0 over bound
   result: PASS

The other clocks are in ``seed1-clocks.txt`` and every class in
``seed1-crossings.txt``. Seeds 2 to 4 were not run on this commit.

Receive delay case
------------------

``python3 scripts/run_case.py rgmii_receive_delay`` on commit 88a638a: the PHY
model sends the data 0.8 ns after RXC instead of 1.6 ns before it, so at the
default tap the data reaches the IDDRX1F 0.2 to 0.6 ns after the clock edge and
every nibble pairs with the wrong half of its byte. The case passes, 41 checks
and none failed (76 s). Both echo requests at the default tap stay unanswered.
After RGMII_DELAY is written to 0 through the testbench's JTAG register path,
the status request is answered at the first try with HOST_COUNTERS_0 at 1 and
the drop counters at 0, so the earlier requests never reached the MAC.

The same case without the RGMII_DELAY write (a copy in the build folder, not
committed) fails, 37 checks passed and 3 failed:

.. code-block:: none

   FAIL ...: host: every frame of the host was sent (5 of 6, 1 left in the queue)
   FAIL ...: host: every command answered with its key, the expected result and data (0 commands, 3 wrong, ...
   FAIL ...: host: every request answered after retransmission (1 unanswered, first [('ready', 3061, 4)])

Every host case now sends the data 1.6 ns ahead of RXC, the network delay that
the default tap assumes. Five release host cases were run on commit 72d52a7
with that default (``host_frames_slow_phy``, ``host_spi``,
``host_side_effects``, ``host_protocol``, ``host_power``): 238 checks passed
and none failed. ``host_weights_full``, ``host_snapshot_full`` and
``host_resets_full`` were not run.

Overrun count
-------------

``host_frames`` now sends a frame of 1,600 bytes and, behind a long echo
request whose reply holds the head buffer, a short echo request and a second
one at the 12-byte gap. The first run on the new steps (RTL of 11e6bda) failed
with 45 checks passed and 3 failed, because the simulation ended at the old
``run_us`` of 100 before the new steps. With ``run_us`` at 220 (commit 7401e2f)
it passes, 51 checks and none failed (163 s on a loaded machine):

.. code-block:: none

   too_long frame dropped ... counted as too long (counter changes [1, 0, 0, 1, 0, 0, 0, 0], expected [0, 0, 0, 1, 0, 0, 0, 0] ...)
   overrun frame dropped ... counted in none of the eight status counters (counter changes [3, 0, 0, 0, 0, 0, 0, 0], expected [2, 0, 0, 0, 0, 0, 0, 0] ...)
   HOST_COUNTERS_8 counts each of the 1 frames dropped at full receive buffers exactly (read [0, 1])

A copy of the tree with the old counting in ``mac_receiver`` (the overrun
counted as too long, ``count_overrun`` held at 0) fails the same case with 49
passed and 3 failed: the read of HOST_COUNTERS_8 returns 0, the status shows
``[3, 0, 0, 1, 0, 0, 0, 0]`` around the overrun, and the exact count check
reads ``[0, 0]``.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``tb/unit/mac/run_tests.py``
     - 11e6bda
     - 159 passed, 0 failed
   * - ``tb/unit/mac/run_tests.py --mutants``
     - 11e6bda
     - 31 passed, 0 failed (the four new mutants among them)
   * - ``tb/unit/host/run_tests.py``
     - fa0ed38
     - 99 passed, 0 failed; ``timer_verilator`` 3 passed, 29.6 s of run
       after a 32 s build
   * - new host mutants (counter place, PHY count, hold-off one cycle short,
       hold-off without end), run alone
     - fa0ed38
     - 4 caught of 4
   * - ``tb/unit/control/run_tests.py``
     - 3f9be60
     - 129 passed, 0 failed

CI (``python3 scripts/ci.py --jobs 1``) on commit 40bf54c failed one check:
the control unit testbench's register map check still took 0x053 and 0x05C as
unassigned and read 64 at 0x053 (``register 0053 reads 00000040, expected
00000000``). Commit 3f9be60 expects RGMII_DELAY and HOST_COUNTERS_8 there, and
the control unit run then passes. Every other CI check of that run passed:
synthesis and pack, lint, reference model, the nine CI cases with the checker
self-tests (423 checks) and the other unit testbenches, and each of the three
active planted faults was caught (F001 by the control unit testbench, F003 by
the LPF check, F004 by Verilator lint). The run ended with ``21 passed, 1
failed`` after about 63 minutes with one job. CI was not run again on 3f9be60.

The first MAC unit run failed ``receive_minus_100ppm`` with a time-out: with the
data lead raised to 3.6 ns the first data change of seed 12 fell before time 0,
and the comparison with the unsigned ``$time`` waited for ever. The first edge
now comes after the lead. The Icarus run then failed ``no_unknown`` although
every bit was known, because Icarus reported ``$isunknown`` of the 11-bit
concatenation as true; the check is now made in two parts.

``timer_tb`` measured:

.. code-block:: none

   pass phy_reset_count: phy_reset_n rose on edge 1048579 after the request fell, expected 2**20 + 3
   pass hold_off_drop: request ending on edge 2097152: 0 entries, 0 responses
   pass hold_off_end: request ending on edge 2097153: 3 entries, first 05a170003

.. list-table::
   :header-rows: 1

   * - Item
     - Before (aead35c)
     - After
   * - receive data 2.4 ns off the assumed network delay
     - every frame lost, a new image needed
     - frames received after one register write
   * - short frame at full receive buffers
     - HOST_COUNTERS_3 (too long)
     - HOST_COUNTERS_8
   * - hold-off and PHY reset in simulation
     - 4,096 and 64 cycles only
     - ``2**21`` and ``2**20`` cycles in ``timer_tb``

Not checked
-----------

The IDDRX1F model has no setup or hold window, so the case loses frames by a
whole half-cycle shift of the nibbles, not by sampling inside the window. The
25 ps step, the DELAYF insertion delay, the MOVE and LOADN timing of the cell
and the real network delay are not checked against a vendor model or a board.
A RGMII_DELAY write while a frame arrives is not simulated. The JTAG register
path of the case is the testbench's access at the JTAG bridge's register port,
not the TAP pins. Out of context the DELAYF stand-in passes the data straight
through, so the stepper is not timed there, and ``make ooc`` was not run.
