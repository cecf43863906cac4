Verification
============

The image is verified against the bit-exact reference model of the
specification. The top-level testbench drives the converter lanes at bit level,
reads the output pairs and checks every frame against the model. Lint,
constraint checks, synthesis and packing for the device run beside it, and
planted faults test that these checks catch errors.

Checks fall into two sets. The CI set runs on every change from a clean
checkout and aims at twenty minutes on 15 cores. The release set holds the
full-size runs, which are run outside CI from a clean checkout before a
release.

Continuous integration
----------------------

``.ci/run`` installs the Debian packages that CI needs (``make``, ``g++``,
``git``, ``perl`` and NumPy for the chosen Python), checks that yosys with
``read_slang``, nextpnr-ecp5, ecppack, Verilator, Icarus and ``vvp`` are
installed and then runs ``make ci``. A missing tool fails the run. ``make ci``
runs ``scripts/ci.py``, which starts every check below in parallel, prints one
line per check with its verdict and reason, and ends with the line
``N passed, N failed``. Logs are written to ``build/ci/logs`` and the results to
``build/ci/results.json``. The number of checks run side by side is the
number of cores, or ``CI_JOBS`` where it is set.

.. list-table::
   :header-rows: 1
   :widths: 14 28 44 8

   * - Check
     - Command
     - Fails when
     - Time-out (s)
   * - ``lint-verilator``
     - ``make lint-verilator``
     - Verilator ``--lint-only -Wall`` reports any warning or error
     - 600
   * - ``lint-slang``
     - ``make lint-slang``
     - slang (``read_slang`` in yosys) cannot elaborate the top
     - 600
   * - ``lint-icarus``
     - ``make lint-icarus``
     - Icarus ``-g2012`` cannot compile and elaborate the top
     - 600
   * - ``refmodel``
     - ``make refmodel``
     - a model unit test fails, or the committed coefficients differ from the
       generator's output
     - 600
   * - ``lpf``
     - ``scripts/check_lpf.py``
     - a pin, I/O standard, I/O setting or clock of the constraint file differs
       from the tables of the pin plan and the clock plan
     - 300
   * - ``pin-plan``
     - ``scripts/pin_plan.py --check``
     - the committed constraint file or pin table differs from the pin plan
       generator's output
     - 300
   * - ``sim``
     - ``scripts/run_case.py --ci``
     - a result line reads ``FAIL``, the closing ``N passed, N failed`` line is
       missing, or no case ran
     - 1200
   * - ``synth``
     - ``make synth``
     - yosys exits with an error; an ABC run of the log stops before its
       ``&verify`` reports equivalent networks, or reports an assertion or
       error (``flow/abc_check.py``, which fails on the three planted logs of
       ``tests/cases/synth`` in ``ci-machinery``); or the board sync copies
       did not survive as flops of their own (``flow/sync_copies.py``)
     - 1200
   * - ``pack``
     - ``make pack`` (after ``synth``)
     - see below
     - 900
   * - ``unit-capture``, ``unit-dsp``, ``unit-output``, ``unit-control``, ``unit-mac``,
       ``unit-host``, ``unit-snapshot``, ``unit-crossing``
     - the unit testbench runners in ``tb/unit``; ``unit-crossing`` runs
       its random traffic with a fifth of the commands (``--ci``), and the
       full count runs without the option. Its run ``reset_cut`` lands an
       array reset just before and just after each edge from four before to
       four after a key write and requires the key to leave the edge the same
       way in both runs, since a reset inside the setup window lets each flop
       take either value. Its runs ``grant_cut`` and ``grant_cut_weight`` land
       an array reset on each edge from four before to four after the grant of
       a register write, a register read and a host weight word, run every mix
       of the arbiter's and executor's registers outside the reset that differ
       between the two sides of the edge, and require every word to take
       effect once over the retransmission, with a JTAG write between the
       attempts surviving; the grant runs end at their first unanswered
       command. Outside CI, ``run_tests.py --seeds FIRST-LAST`` runs the
       random traffic of each seed in Icarus and Verilator and fails when a
       run fails or a seed's closing lines differ between the two. Its run
       ``switch`` replays two beam switching
       counterexamples against a stand-in of control's switch port (section
       Beam switching unit testbench). Its run ``fill`` fills the answer
       FIFO of the crossing alone, which the executor never does, and checks
       ``answer_ready`` at 512 entries. ``unit-control`` runs ``slot_tb``
       (section Register port at an array reset) in Icarus and the lockstep
       runs against release 1.1 (section Lockstep against release 1.1)
     - a unit check fails, or the closing ``N passed, N failed`` line is
       missing
     - 900
   * - ``unit-mult``
     - ``make mult-model``
     - the MULT18X18D model differs from the product of its operands, or a copy of
       the model with operand A taken as unsigned, or with operand B's input
       register left out, passes
     - 300
   * - ``unit-dp16kd``
     - ``make -C tb dp16kd-model``
     - the DP16KD model fails its write and read checks (a 36-bit write read as
       four 9-bit words, byte enables, old data on the writing port), or a copy
       with the halves of a 36-bit write swapped passes
     - 300
   * - ``ci-machinery``
     - ``python3 -m unittest`` in ``scripts/faults``
     - a unit test of the fault operators, the line following, the verdicts,
       the CI log parsers or the seed and release verdicts fails, or none ran
     - 300
   * - ``fault-table``
     - (internal)
     - the fault table is missing, malformed or not committed, has fewer than
       three active rows, or has no active row in the constraints or flow
       settings
     - none
   * - ``fault-F``\ *nnn*
     - ``scripts/faults/plant.py``
     - the planted fault is not caught, its line is lost, or it does not build
     - 1500

The ``sim`` set is the cases of ``tests/cases`` marked for CI. Together they
must cover short frames with stalls, converter errors, domain resets and
drifting converter clocks. The set also runs the self-tests of the ECP5 models
and of the converter SPI model, and the checker on the output of an ideal design
with and without planted faults, among them a late detection, a long and a
short training, a rejoin one sync pulse late after a retrain and after a bit
clock gap that leaves the converter locked, and an SPI timing violation. The
converter-side cases of the CI set are listed below with the item they cover.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``late_epoch``
     - a first sync pulse after the alignment budget: activation pending until the
       first frame boundary of the first epoch, both converters aligned on its first
       pulse
   * - ``pattern_check``
     - the ramp pattern check (CONTROL bit 2) at the top level: PATTERN_ERRORS of every
       element against the model's count, with planted errors on one element of each
       converter, an alignment delay and the check switched off across an error

The ``pack`` check runs nextpnr-ecp5 with ``--pack-only`` for the LFE5U-85F in
the CABGA554 package and reads its log. It fails on any of the following:

- nextpnr exits with an error, or the log has no utilisation report
- a resource of the device utilisation or the LUT4 count is over its capacity
- the LUT4 capacity is not 83,640 (another device was packed)
- any log line reports an unconstrained port
- a packed port has no ``IO_TYPE`` in ``constraints/ussuri_bf.lpf``, or a
  ``LOCATE`` names no packed port
- a flow script contains ``--lpf-allow-unconstrained``
- a MULT18X18D that clocks any of its registers has one of CE0 to CE3 not tied
  high or one of RST0 to RST3 not tied low in the packed netlist
  (``flow/multiplier_ties.py``, which fails on two netlist excerpts of
  ``tests/cases/synth`` in ``ci-machinery``). The output register's enable
  select has no bits in the Trellis database, so every enable and reset must
  be inactive whichever the register uses. Multipliers without a register
  clock (the power monitor's two) are listed and not checked.

The derived clock frequencies that nextpnr reports after packing are recorded
in ``results.json`` but are not compared with the clock plan.

A check whose command cannot start, crashes or times out fails. Nothing is
skipped.

Release runs
------------

A release runs the full-size set from a clean checkout with one make target,
``make release``, outside CI. Its figures and a short record of each deciding
run are kept in ``runs/``. The make target covers the simulation, place and
route on four seeds with the crossing check and bitstream, the out-of-context
runs, the protocol models, the line coverage of the RTL, the netlist smoke
test and the four-state run. The converter-side cases outside the CI set are
listed below with the item they cover.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``spi_registers``
     - converter SPI through SPI_COMMAND, SPI_STATUS and CONVERTER_RESET against the
       converter model: write and read of each converter, a command ignored while busy,
       a converter reset, the ramp test pattern on each converter's lanes, and the
       assumed converter timing on every transfer
   * - ``lane_skew_limit``
     - skew of every data lane against its frame clock at the assumed limit (0.6 ns), of
       both signs on each converter, with the assumed eye closure
   * - ``first_pass_fail``
     - a retrain whose first pass fails (frame clock inverted in one sample of 40 across
       the first eye search), within the training bound, with two passes in TRAINING_A
   * - ``first_pass_no_ramp``
     - a retrain whose first pass fails because the converter ignores the first write of
       its ramp test pattern, within the training bound, with two passes in TRAINING_A
   * - ``drift_past_phase``
     - a converter delay drifting past the held capture phase, beyond the guard band of
       the phase alarm: the converter never valid on another sample index, TRAINING_A
       bit 13 and EVENTS bit 10 read after the crossing and clear again after the pin,
       and joining bit exact once the capture constants of the rule are pinned
   * - ``dr12_full_length``
     - the full loss budget, with the rejoin held on the second sync pulse after the loss
   * - ``jtag_registers``
     - register reads and writes through the JTAG tap and ER1 while frames flow, each
       result done and not refused, reads against the written or power-on values
   * - ``beam_saturation``
     - a full-scale plane wave with both output shifts at 0, so beam 0 saturates in
       every valid frame, bit exact against the model with the header's flags
   * - ``divider_start_late_a``, ``divider_start_late_b``
     - one converter's edge clocks restarting one bit clock cycle late after every STOP,
       at power-on and after a capture reset of that converter: each converter's capture
       divider locks on both start phases over the two cases (the phase at each lock is
       checked against the case), with bit-exact beams and the slot end of every other case
   * - ``frame_edge_apart_b``
     - converter B's frame clock edge clock restarting one bit clock cycle after its lane
       edge clock after the second capture reset, at random per STOP release: converter B
       locks on the first pass after that reset with the frame clock two bits off the
       lanes, within the training bound, and rejoins, bit-exact (Clock and reset plan,
       section Gearing start)
   * - ``frame_edge_phase_b``
     - converter B's frame clock edge clock restarting one bit clock cycle late exactly
       when the STOP release falls less than 800 ps before its sampling edge, so every
       release on the rising array edge splits: converter B locks on the first pass after
       its capture reset with TRAINING bit 7 set, within the training bound, and rejoins,
       bit-exact
   * - ``frame_edge_late_b``
     - converter B's frame clock edge clock one bit clock cycle after its lane edge clock on
       every restart from power-on, absorbed inside the training pass: one pass in
       TRAINING_B, both converters aligned within 165 us of power-on, bit-exact beams with
       the slot end of every other case, at least one late restart taken by the model
   * - ``lane_edge_late_b``
     - the same with the lane edge clock late against the frame clock (the other sign)
   * - ``frame_edge_split_reset_b``
     - converter B's edge clocks starting together at power-on and split by the restart after
       a capture reset in mid-run (800 ps window, delay and drift of ``frame_edge_phase_b``):
       one pass in TRAINING_B at each lock, locked again within the training bound, rejoin
       and bit-exact beams, exactly one late restart

The host-side cases drive the host port through the PHY model and are listed
below. The first four are in the CI set and take about four minutes of
simulation together. The others are release cases.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``host_frames``
     - ARP, ICMP echo, register read and write, each kind of bad frame (a frame of
       1,600 bytes among them) dropped without a response and counted in
       HOST_COUNTERS, a short echo request sent at the minimum gap behind a long
       one and a short one, which finds both receive buffers full while the long
       one's reply is sent and is counted in HOST_COUNTERS_8 alone (read before
       and after, the change exactly one), receive clock 100 ppm fast
   * - ``host_weights``
     - weight block writes into the inactive bank, the activation answered after the
       frame boundary whose header names the bank, the load time against the
       Interface's figure
   * - ``host_snapshot``
     - two snapshots against the stimulus, the second armed at a trigger index and
       taken across a bit clock stop of converter A
   * - ``host_resets``
     - Ethernet reset in mid-command and in mid-load, receive reset in mid-frame and
       0.3 us before a frame, array reset in mid-command, each command answered after
       retransmission (as a replay where an operation had taken effect)
   * - ``host_frames_slow_phy``
     - as ``host_frames`` with the receive clock 100 ppm slow, a full-size echo request
       and a response of 362 words
   * - ``host_weights_full``
     - a full bank of 32,768 words in 92 requests, its activation and the load time
       against the Interface's figure
   * - ``host_snapshot_full``
     - two full snapshots of 16,384 words, the second at a trigger index across a bit
       clock stop
   * - ``host_snapshot_race``
     - a capture armed at a trigger index that falls inside a 362-word read of the
       previous capture crossing from element 0 into element 1: every word of the read
       from the previous capture, the new capture started after the read
   * - ``host_resets_full``
     - as ``host_resets`` with a full bank cut by an Ethernet reset at request 40
   * - ``host_power``
     - power reads of four periods of 64 frames, one with a bank activation inside,
       against the model's beams
   * - ``host_spi``
     - SPI_COMMAND write and read of both converters over UDP
   * - ``host_side_effects``
     - RESET bit 4 through the port answered as a replay after the hold-off, and
       replays of an EVENTS clear, a resync request and a PATTERN_ERRORS read with no
       effect repeated
   * - ``host_protocol``
     - every counterexample of the command protocol model through the PHY, and a
       restarted host reusing its last sequence number
   * - ``rgmii_receive_delay``
     - the receive data 2.4 ns later against RXC than the default RGMII_DELAY
       assumes (the PHY model's data skew at +0.8 ns instead of -1.6 ns, its
       lead swing 0.2 ns): two echo requests lost at the default tap, then
       RGMII_DELAY set to tap 0 through the JTAG register path, and a status
       request answered at the first try with HOST_COUNTERS showing it as the
       only frame received, an echo request, ARP and a read of RGMII_DELAY
       answered
   * - ``host_bad_requests``
     - a datagram with another magic and one shorter than a request header, each
       dropped and counted as a bad UDP datagram; every kind of bad request answered
       with result 3 and no words, the key kept after a request that fails the
       command engine's checks and moved after one that fails only the executor's
       (register range, weight block range); the power-on host addresses and a
       snapshot trigger index written and read back

The full-length cases ``full_rate_2ms``, ``dr12_full_length``,
``host_weights_full``, ``host_snapshot_full`` and ``host_resets_full`` also
measure the stated rates (section Rates below).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Covers
   * - ``full_rate_2ms``
     - both converters at nominal timing with drift and lane skew for 2.1 ms
       after training, no reset or fault; at least 2 ms of continuous output
       with no frame dropped, and the negative controls of the rate check

``make release`` runs ``scripts/release.py``. It starts the parts below side by
side on the cores of the machine (``RELEASE_CORES``, all cores by default), the
four seeds first with four cores (nextpnr routes on one core) because they
take longest. Every other part
starts as soon as the cores it is given are free, the earliest in the table
first. Each part runs as a plain
make target or testbench runner in a process of its own with its own time-out.
The script prints one line per part and writes ``build/release/summary.txt``
with the commit, one line per part with its verdict and key figure, and the
closing line ``N passed, N failed``. It exits non-zero unless every part
passes. A part whose make target does not exist fails with that reason, so a
release check that is not yet written is never skipped. Logs are in
``build/release/logs``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Part
     - Command
     - Passes when
   * - ``pnr-seeds``
     - ``make pnr-seeds``
     - see below
   * - ``sim``
     - ``make sim``
     - every case of ``tests/cases`` passes, with the rate checks of the
       full-length cases, and the closing ``N passed, N failed`` line
       shows no failure
   * - ``ooc``
     - ``make -k ooc``
     - every unit reaches its target, a third above its clock; ``-k`` times
       every unit even after one has failed. Each unit is placed on one
       thread, since on three the static placer gave one netlist two results
       (release run of commit 78b149d)
   * - ``ooc-capture``
     - ``make ooc-capture`` (``tb/unit/capture/timing.sh``)
     - the converter training unit reaches 200 MHz, the capture crossing
       200 MHz and 133 MHz with every crossing inside its bound in the clock
       and reset plan, the front end and the clock supervisor 133 MHz; the
       closing ``N passed, N failed`` line shows no failure
   * - ``lint``, ``refmodel``
     - ``make lint``, ``make refmodel``
     - the target exits 0
   * - ``unit-capture`` to ``unit-snapshot``
     - the unit testbench runners of the CI set, ``unit-crossing`` with the full
       command count
     - the closing ``N passed, N failed`` line shows no failure
   * - ``coverage``, ``netlist-smoke``, ``four-state``
     - ``make coverage``, ``make netlist-smoke``, ``make four-state``
     - the target exits 0
   * - ``model``
     - ``make model``
     - the target exits 0
   * - ``crossings``
     - (from the seed reports)
     - every routed seed has its crossing summary with no unclassified path
       and none over its bound
   * - ``bitstream``
     - (from the seed reports)
     - ecppack wrote the bitstream of the committed seed
   * - ``io-budgets``
     - ``scripts/io_timing.py --budgets`` on the committed seed's routed
       design
     - every routed figure of External interface timing is read, every pin
       that the budgets take as registered in its I/O logic cell is, and no
       margin is negative; the part rewrites
       ``doc/generated/external_timing_routed.rst``. Its verdicts are
       unit-tested in ``ci-machinery`` on a routed design written by the test:
       a truncated SDF, a negative margin, a lane on a fabric path, a missing
       or unreadable figure and an unknown substitution each fail

``make pnr-seeds`` runs ``scripts/pnr_seeds.py`` after synthesis. It empties
``build/flow/seeds``, starts ``flow/pnr.sh`` on the committed seed
(``flow/seed``) and on the other three of seeds 1 to 4 side by side, three nextpnr threads
each, and waits for all four. Each seed is then judged from its own folder.
It passes when ``pnr.sh`` exited 0, every clock of the timing excerpt reads
``PASS``, the hold line is present and reports no violation, the crossing
summary is present with no unclassified path and none over its bound, the
excerpt ends in ``result: PASS`` and a bitstream was written in this run. A
missing line fails the seed. The target exits non-zero unless the committed
seed and at least one of the three others pass, and it prints a table of the
four seeds with the Fmax of every clock, the hold violations, the crossing
counts and the bitstream, which it also writes to
``build/flow/seeds/seeds.txt`` and ``seeds.json``. ``scripts/pnr_seeds.py
--judge`` judges the folders of an earlier run again. The verdicts of both
scripts are unit-tested on planted reports in ``ci-machinery``: a committed
seed with hold violations, an over-bound crossing, a missed clock, a missing
hold line or bitstream, too few seeds, and a missing make target.

nextpnr prints its hold line only when it finds a violation, so the excerpt's
``hold: 0`` rests on the absence of that line in a log that finished.

Rates
~~~~~

A case marked ``rates`` measures the stated rates from the pins. Every 10 us
the testbench writes, for each converter pin, output data pair, the link clock
and the frame pair, the count of rising edges, the time of the last one, the
count of level changes, the bit periods between changes (each interval
rounded to whole bits of 1.667 ns) and the time of the last change. A rate is
the difference of two such lines divided by the difference of their times, so
it is measured between edges and not between the sampling instants.

The output stretch is the longest run of intact frames on consecutive
timestamps (16 samples apart) with their slots one slot period apart. Each
converter is measured over its longest stretch without a planted pin fault
(bit clock stop, frame clock error or idle lanes). The converter rates check
the stimulus that the testbench drives. The output rates, and a stretch with
no frame dropped, show that the design keeps up with it.

A rate passes within 100 ppm of its stated figure, the tolerance of the
125 MHz clocks in the Clock and reset plan (section RGMII receive domain). The
sample reference has no stated tolerance, and the testbench drives it exact.
A frame dropped outside an output restart fails the case, and so does a
stretch shorter than the case's ``continuous_us``. The weight load includes
the host's turnaround and the crossings of every request, which no clock
tolerance bounds, so it is held to the Interface's load time (section Host
command protocol) within 2%, as the load time check holds it. The Interface states no
figure for a snapshot readout, so its rate is reported and the check only
requires that the whole buffer was read.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Rate
     - Stated
     - Measured from
   * - samples per second per element
     - 100 MS/s
     - the bit periods of both lanes of the element, divided by 6, and the
       rising edges of the frame clock
   * - converter bit clock
     - 600 Mb/s
     - the bit periods of the bit clock
   * - output frames per second per beam and subband
     - 6.25 M/s
     - the slots of the output stretch
   * - bits per second per output pair
     - 600 Mb/s
     - the bit periods of each data pair, the clock pair and the frame pair
   * - payload on the eight data pairs
     - 2.4 Gb/s of beam data and 2.4 Gb/s of headers
     - 384 bits of beam data and 384 of header in every frame of the stretch
   * - weight load of a full bank (``host_weights_full``)
     - 2.90 ms + 92 T for 32,768 words
     - the host's first request to its last response
   * - snapshot readout (``host_snapshot_full``)
     - none
     - the first read request to the last response of each snapshot
   * - host port transmit
     - 1 Gb/s
     - the bytes of every frame that the port sends, over their time at TXD

Two negative controls of ``full_rate_2ms`` run the checker on the same output
again, once with every time of the rate check stretched by 150 ppm and once
with the middle output frame taken out, and pass only when the rate check
fails. The figures measured at a release are in the table below; those of
commit 3138d7f come from its release run, in which every rate check passed
again with the same figures for the rows that still name 4161cd8.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Rate
     - Measured
     - Case
     - Commit
   * - samples per second per element
     - 99.999983 to 100.000016 MS/s (-0.2 to +0.2 ppm)
     - ``full_rate_2ms``, 2,230 us per converter
     - 4161cd8
   * - converter bit clock
     - 599.9999 and 600.0001 Mb/s
     - ``full_rate_2ms``
     - 4161cd8
   * - output frames per second per beam and subband
     - 6.250000 M/s (0.0 ppm), 14,024 frames over 2,243.84 us, none dropped
     - ``full_rate_2ms``
     - 4161cd8
   * - bits per second per output pair
     - 600.0000 Mb/s on every pair (0.0 ppm)
     - ``full_rate_2ms``
     - 4161cd8
   * - payload on the eight data pairs
     - 2.400000 Gb/s of beam data and 2.400000 Gb/s of headers
     - ``full_rate_2ms``
     - 4161cd8
   * - weight load of a full bank
     - 10.9508 M words/s (2,992.3 us for 32,768 words) against 10.9726 M
       words/s (-0.20%)
     - ``host_weights_full``
     - 3138d7f
   * - snapshot readout
     - 38.96 M samples/s (841.1 us for 32,768 samples in 46 reads), both
       snapshots, with the read register beside each block
     - ``host_snapshot_full``
     - 3138d7f
   * - host port transmit
     - 1.000000 Gb/s (0.0 ppm) in 95, 115 and 100 frames
     - ``host_weights_full``, ``host_snapshot_full``, ``host_resets_full``
     - 3138d7f

Every rate check of the five full-length cases passed in that run (41 checks),
and their longest continuous stretches were 1,978.72 us (``dr12_full_length``),
2,043.84 us (``host_snapshot_full``), 2,243.84 us (``full_rate_2ms``),
3,243.84 us (``host_weights_full``) and 3,350.08 us (``host_resets_full``;
3,348.48 us on commit 3138d7f), none with a frame dropped. Both negative controls of ``full_rate_2ms`` failed
the rate check as they must.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Passes when
   * - full-length simulation (Verilator)
     - every case of ``tests/cases`` passes and the stated rates are shown
   * - place and route
     - every clock meets setup and hold on the committed seed and on at least
       one of three other seeds, all four reported, without an allow-fail or
       allow-unconstrained option
   * - clock crossings
     - every crossing is listed, synchronized and bounded in the routed delays
   * - coverage (``make coverage``)
     - the top-level cases together cover at least 90% of the counted RTL lines,
       every case passes and every case's coverage data is present (below)
   * - netlist smoke test (``make netlist-smoke``)
     - the case ``netlist_smoke`` passes on the synthesized netlist, every frame
       bit-exact and every host command and JTAG read answered as on the RTL
   * - four-state run (``make four-state``)
     - no control output is X or Z after its domain's reset, and the first beams
       match the model
   * - bitstream
     - ecppack writes the bitstream
   * - protocol models (``make model``)
     - the Murphi models finish without a violation or deadlock

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the top-level testbench a second time with Verilator's
line coverage (``--coverage-line``, target ``top-coverage`` of ``tb/Makefile``)
and runs every case of ``tests/cases`` on it through ``scripts/run_case.py
--coverage``, three at a time. Each case is checked as in ``make sim`` and
writes its own ``coverage.dat`` in ``build/coverage/cases/NAME``. The ECP5
models and the testbench carry no coverage points (``tb/top/coverage.vlt``), so
only the files of ``rtl/files.f`` are counted. ``scripts/coverage_report.py``
merges the data with ``verilator_coverage --write``, annotates the merged data
with ``--annotate-all --annotate-min 1``, and writes the table per file and in
total to ``build/coverage/summary.txt`` and the unreached lines to
``build/coverage/uncovered.txt``. The unit testbenches are not run with
coverage and add nothing to the figure.

A line is counted when ``verilator_coverage`` annotates it, that is when it holds
at least one line or branch point. It is covered when its mark is blank or
``~`` (at least one of its points reached) and not covered when its mark is
``%`` (none reached). A branch that is never taken leaves the lines of its own
body marked ``%``, so a ``~`` line counts as covered and is shown in the
partial column. Packages, declarations and lines of continuous assignment
without a condition hold no point and are not counted. The bar is 90% of all
counted lines together, after exclusions, and is set by ``COVERAGE_BAR``.

The target fails when the total is under the bar, when a case has no coverage
data or data older than the coverage build, when the runner's log has a
``FAIL`` line, a line it cannot parse, a case that did not run or no closing
``N passed, N failed`` line, when ``verilator_coverage`` is missing or fails,
when a file of ``rtl/files.f`` with points has no annotated output or a file of
``rtl/`` is missing from ``rtl/files.f``, and when an exclusion has no reason,
matches no line or matches a line that was reached.

Exclusions are listed in ``tests/coverage_exclusions.txt``, one per line as
file, source text and reason, separated by a bar with a space on each side. A
rule names its lines by their text with white space collapsed, never by number,
so it follows the line when the file changes. Consecutive lines are joined by ``\n``, and a rule whose
first line opens a function covers the function through ``endfunction``. Only
lines that no simulation can reach are excluded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lines excluded
     - Reason
   * - ``crc32_linear``: the functions ``advance`` and ``rows_of_map``
     - constant functions, run only at elaboration to build the parameter ``ROWS``
   * - the ``default`` arm of the state machine case in ``clock_supervisor``,
       ``converter_port``, ``output_sequencer``, ``jtag_register_bridge``,
       ``rgmii_receiver``, ``command_engine``, ``host_executor``, both in
       ``host_protocol`` and both in ``host_crossing``
     - the case lists every value of the state enumeration, so the default arm
       is taken only by a state register that holds no enumerated value

On commit 54795f5 the 38 cases cover 4,076 of the 4,202 counted lines (97.0%),
with 48 lines excluded (``runs/2026-12-21-coverage-54795f5``). Only
``rgmii_receiver`` stays under 90% (88.8%), because the PHY model never signals
a receive error (RX_ER in a frame or a preamble), so the lines that handle one
run in the MAC unit testbench only.

Verilator does not count a branch of a function whose only statement is a
``return``. The arms of ``clamp`` in ``beamformer`` and of ``status_address`` in
``host_executor`` therefore read as unreached, although every beam sample and
every status command runs them. They are counted as not covered.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` runs ``scripts/netlist_smoke.py`` on the netlist that
``make synth`` writes (``write_verilog`` of the ``synth_ecp5 -nowidelut``
result). The netlist is simulated in Verilator with the top-level testbench and
these models:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells
     - Model
   * - LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4
     - yosys's ``ecp5/cells_sim.v``
   * - DP16KD
     - ``sim/ecp5/dp16kd.v``, because ``cells_sim.v`` declares DP16KD with its
       parameters and ports only, so its outputs are never driven. The script
       removes that declaration from a copy of ``cells_sim.v``.
   * - ``$_TBUF_`` (the converter SPI data pin)
     - the module of yosys's ``simcells.v``, copied into the build folder
   * - PLL, clock, I/O gearing and JTAGG cells
     - ``sim/ecp5/ecp5_primitives.v`` and ``sim/ecp5/ecp5_jtag.v``
   * - MULT18X18D
     - ``sim/ecp5/mult18x18d.v``

Before building, the script lists the cell types of the netlist and fails if
one has no model or if a module is defined in two model files. It prints the
parameter settings of every MULT18X18D. In the netlist of commit 2524cea the 90
multipliers all use one setting, with no input, pipeline or output register and
both operands signed, so the model's register modes are tested only by its own
testbench
(``tb/ecp5/mult18x18d_tb.sv``, ``make mult-model``). That testbench checks
4,000 random products in each of eight settings (no register, input, output,
input and output, all three, all three on other clock enable and reset
inputs with an asynchronous reset, and the output register with only the A or
only the B input register), with signed, unsigned and mixed operands,
the latency to the cycle, the clock enable hold and both reset modes.
From commit 579e82a the 64 filterbank multipliers are instantiated with the
output register on CLK0, so the model's output register also runs in the DSP
unit testbench and in every top-level case. From commit a57b5a0 the 24
beamformer multipliers use both input registers and the output register on
CLK0, so the input registers run in the output unit testbench's beamformer
test, in every top-level case and in the netlist smoke test. The other 2 keep
the setting above.

The same netlist uses DP16KD in four settings, all without output register: 18
bits on both ports with byte enables (66 blocks), 36 bits on both ports (6), 36
bits written and 9 bits read (24) and 4 bits on both ports (2). The DP16KD model
lays out a 36-bit word as the four 9-bit words from four times its index up, as
yosys's memory mapping assumes. That layout has not been compared with the
device.

The flattened netlist keeps no hierarchy, so the testbench reaches the register
port through the nets between the JTAG bridge and the register arbiter. These
nets carry a ``keep`` attribute in the top level so that they survive synthesis
under their own names, and the script fails if one of them is missing or is only
an alias of another net. The array clock is read from the net ``array_clk``.
The JTAG tap is the JTAGG cell ``jtag_bridge.tap``, whose TCK, TMS and TDI the
testbench forces and whose TDO it reads as on the RTL, and the script fails
unless the netlist has exactly this one JTAGG cell.

The netlist has the host port's full PHY reset (``2**20`` cycles) and hold-off
(``2**21`` cycles), about 25 ms of simulated time, which the RTL build of the
testbench shortens by parameter to 64 and 4,096 cycles (``tb/Makefile``). The
synthesized netlist keeps no name for either count, so the script finds each
count's flip-flops in the JSON netlist of the same synthesis
(``ussuri_bf.json``): they are the flip-flops whose D inputs are the bits of the
difference named by the source line of the count's decrement. The script fails
unless every bit has exactly one flip-flop and their REGSET parameters give the
top level's defaults, and then sets the REGSET parameters to the testbench's
values in the copy that it simulates. The counts load, run and end in the
netlist's own logic, as on the RTL, and only these two reset values differ from
the image. The full counts are checked on the RTL by ``timer_tb`` (Host port
timers).

The case ``netlist_smoke`` covers power-on, PLL lock, the training and alignment
of both converters, the first sync and at least 300 valid frames of both beams
from steering weights in bank 1, loaded through the register port. The host
port is driven through its RGMII pins by the PHY model and the host process of
the top-level host cases, and checked by the same host checker. The host
waits for the port with a status request, writes SNAPSHOT_TRIGGER_LOW and
SNAPSHOT_TRIGGER_HIGH and reads them back, loads the weights of the pointings in
use into bank 0 in 32 weight blocks of 8 words while bank 1 runs, activates bank
0 and reads WEIGHT_REFUSED. Three registers are read through the JTAG tap:
IDENTITY, POINTING and SNAPSHOT_TRIGGER_LOW after the host has written it.

The case passes only if every check of the top-level checker passes. These
include every frame bit-exact against the model, so the frames after the
activation are checked against the weights that the host loaded, and the host
checker's checks of every frame at the PHY, of every response's key, result and
words, of the load time and of the frame on which the activation lands. The
script also requires that each setting written by the setup (CONTROL, POINTING,
OUTPUT_SHIFT and the alignment delays) reads back as written through the
register port, and that host and JTAG checks are among the results, so a case
without them fails. The case also runs on the RTL in ``make sim``.

On commit ff82430 the case passes on the netlist of commit 5f69824 with 57
checks (runs/2026-12-23-netlist-host). The frames that the PHY model received
from the host port and the output slots are identical to those of the RTL run.
The Verilator build takes about 10 minutes on three jobs and the simulation
107 s, against 100 s for the case of release 1.1 without the host traffic on the
same netlist.

``scripts/netlist_smoke.py --planted`` inverts the INIT of one LUT4 in a copy of
the netlist and runs the same case. With ``--planted`` alone or ``--planted beam`` the
LUT4 is the first, in name order, that drives the D input of a flip-flop of a
beamformer's output register (``beamformer.out_i``), and the run passes only if
a beam check fails. With ``--planted host`` it is the LUT4 that drives bit 9 of
the command engine's entry stage (``host.command_engine.stage_entry``), and the
run passes only if a host check fails. The planted build starts from the clean
build where one exists, so only the C++ files that change are compiled again,
and the run fails at once if no generated file changes, which means that
Verilator removed the LUT4 as dead logic.

Four-state run
~~~~~~~~~~~~~~

``make four-state`` runs ``scripts/four_state.py``, which builds the whole top
level in Icarus with the top-level testbench (define ``TB_ICARUS``) and the
project's ECP5 models, and runs the case ``four_state`` from power-on through
PLL lock, converter training, the first sync and the first beams. A second root
module, ``tb/top/four_state_monitor.sv``, watches the control outputs. Each
signal is checked at the first release of its domain's reset and at every later
change, and any X or Z fails the run.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Signals
     - Domain reset
     - Checked
   * - ``adc_a_spi_cs_n``, ``adc_b_spi_cs_n``, ``adc_a_reset``,
       ``adc_b_reset``, ``adc_spi_sclk``, the SPI data enable, ``phy_mdc``
     - ``power_on_reset``
     - X or Z at any change
   * - ``adc_spi_sdio``
     - ``power_on_reset``
     - X at any change (Z between transfers)
   * - ``status_led``
     - ``array_reset``
     - X or Z at any change
   * - ``link_clk``, ``link_frame``
     - ``serializer_reset``
     - X or Z at any change
   * - ``link_data``, header bits (frame pair high), which hold the element valid
       mask, the aligned flags and the other status bits of the header
     - ``serializer_reset``
     - X or Z at every edge of the clock pair
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, ``phy_reset_n``
     - ``ethernet_reset``
     - X or Z at any change
   * - register port ready and read valid, and the data of every read
     - ``array_reset``
     - X or Z at every falling array clock edge

The case reads every address of the register map once near its end, besides the
testbench's periodic reads of STATUS, EVENTS, LOSS, JOIN, EDGE_MAP, TRAINING,
SYNC_MISMATCH and FRAMES_LOST, and the run fails if an address of the map was
never read. The payload bits of the link are not checked for X, and
``phy_mdio``, which the image never drives, is not checked. The run also fails
if a domain's reset is never released, if no header bit was sampled, or if the
top-level checker fails on the run, so the first beams are checked against the
model.

``scripts/four_state.py --planted`` removes the power-on reset of the sticky
EVENTS register in a copy of ``rtl/control.sv`` and passes only if the X check
fails. On commit 7ff66dc the run finds no X or Z on a listed signal, 163 frames
of the first beams are bit-exact, and the planted copy is caught in 83 reads of
EVENTS (runs/2026-12-21-four-state).

Planted faults
--------------

CI plants faults in copies of the design and fails unless its checks catch each
one. The faults are listed in the committed table ``tests/faults/faults.tsv``.
Every CI run plants each active row, and the table must hold at least three
active rows, one of them in the constraints or flow settings.

Drawing
~~~~~~~

``scripts/faults/draw.py`` draws lines at random and appends one row per line.
RTL rows come from the files of ``rtl/files.f`` and settings rows from
``constraints/ussuri_bf.lpf``, ``flow/*.sh``, ``flow/*.ys`` and ``flow/seed``.
The first table is started with a seed, which is kept in its first line. Row
*n* uses a random generator seeded with the table seed and *n*, so a draw
depends only on the seed, the row number and the files.

For each row the script takes a line uniformly from the lines of its pool that
some operator applies to and that no earlier row holds. It then picks one of the
operators that apply to that line, and one of the places on the line where that
operator applies. Comment and blank lines take no operator.

With ``--changed-since REV`` the pool holds only the lines that ``git diff
-U0 REV`` adds to the working copy, and ``--file`` narrows it to the named
files, so faults can be drawn from the lines of a change alone. The draw then
also depends on the revision.

Before a row is appended, an RTL fault is elaborated by slang and a fault in a
shell script is parsed with ``sh -n``. A row that fails is appended with the
status ``removed`` and another is drawn. Later draws only append rows.

.. list-table:: Operators
   :header-rows: 1
   :widths: 22 16 62

   * - Operator
     - Files
     - Change
   * - ``invert_condition``
     - RTL
     - an ``if`` or ``while`` condition, or the condition of ``?:``, becomes
       ``!(...)``
   * - ``off_by_one``
     - RTL, flow
     - a numeric literal is incremented, or decremented where the increment
       does not fit its size. The zero end of a range such as ``[7:0]`` is left
       alone.
   * - ``swap_operands``
     - RTL
     - the operands of ``-``, a comparison or a shift are exchanged, or the two
       parts of a concatenation
   * - ``changed_operator``
     - RTL
     - a binary operator is replaced (``+`` and ``-``, ``&`` and ``|``, ``&&``
       and ``||``, ``==`` and ``!=``, ``<`` and ``<=``, ``>`` and ``>=``, ``^``
       by ``&``)
   * - ``dropped_register``
     - RTL
     - a reader of a register that is assigned ``reg <= source`` takes
       ``(source)`` instead, so one pipeline stage is bypassed
   * - ``changed_pll_divider``
     - RTL, flow
     - a ``CLKI_DIV``, ``CLKFB_DIV`` or ``CLKOP`` to ``CLKOS3`` divider is
       incremented
   * - ``changed_locate``
     - constraints
     - a ``LOCATE`` site moves to a free bonded pin of the same bank and pair
       side, taken from the Trellis I/O database
   * - ``changed_io_type``
     - constraints
     - ``LVDS`` or ``LVDS25`` becomes ``LVCMOS25``, ``LVCMOS25`` becomes
       ``LVCMOS33`` and so on
   * - ``changed_io_setting``
     - constraints
     - a ``DRIVE``, ``SLEWRATE``, ``DIFFRESISTOR``, ``PULLMODE`` or
       ``TERMINATION`` value changes
   * - ``lowered_frequency``
     - constraints, flow
     - a ``FREQUENCY`` constraint or a ``--freq`` option is lowered by 10%
   * - ``dropped_constraint``
     - constraints
     - a constraint line is commented out
   * - ``dropped_option``
     - flow
     - one option of a tool command is removed, with its value. Options that
       only name an input, an output or a log, or set the thread count, are
       left alone.

Table
~~~~~

The table is tab-separated. Its first line names the generator and the seed and
its second line the columns. Tabs, line breaks and backslashes inside a field
are written as ``\t``, ``\n`` and ``\\``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - ``id``
     - ``F`` and the row number, never reused
   * - ``file``
     - the file the line was drawn from
   * - ``line``
     - its line number at the draw
   * - ``scope``
     - the enclosing module or package (RTL), the port (constraints), or the
       file and command word (flow)
   * - ``before``, ``after``
     - the nearest non-blank lines above and below
   * - ``anchor``
     - the drawn line without its indentation
   * - ``operator``
     - the operator
   * - ``target``, ``occurrence``
     - the text that is replaced and which of its occurrences in the anchor
   * - ``replacement``
     - the text put in its place
   * - ``status``
     - ``active``, ``equivalent`` or ``removed``
   * - ``reason``
     - why a row is equivalent or removed

Following a line
~~~~~~~~~~~~~~~~

A row follows its line when the line is moved, renamed or rewritten. The line
is searched for in every file of its kind, its own file first.

1. A line whose text equals the anchor, apart from white space, is taken. Where
   several lines qualify, the one whose neighbours and scope best match the row
   is taken, and between equal lines the one nearest the drawn line number.
2. Otherwise the most similar line is taken, scored by its own text, its
   neighbours, its scope and its file. Its text must be at least 60% similar to
   the anchor, or for RTL still hold the innermost expression around the
   target, and its score must be at least 0.7. A constraint row only follows
   lines of its own port. Where that port no longer appears, it follows the
   line that equals the anchor apart from the port name.
3. On an unchanged line the recorded occurrence of the target is replaced. On a
   rewritten line the operator is applied again, at the place whose text equals
   the target, or else at the place most similar to it.

Two rewritten candidates whose scores lie within 0.02 of each other, or two
equal lines at the same distance, make the row ambiguous. An ambiguous row, or
one whose line is not found, fails its check. If its logic was deleted, the row
is marked ``removed`` with that reason and another row is drawn.

Planting
~~~~~~~~

``scripts/faults/plant.py`` applies one row to a copy of the working tree in
``build/ci/faults/<id>/``, without ``build/`` and ``.git``, so the working tree
is never changed. Only the drawn line differs from the original. It then runs
the checks that can catch the fault, cheapest first, and stops at the first
check that catches it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row in
     - Checks, in order
   * - RTL
     - ``lint-slang``, ``lint-verilator``, ``lint-icarus``, the unit
       testbench of the file's unit (``unit-capture``, ``unit-dsp``,
       ``unit-output``, ``unit-control``, ``unit-mac``, ``unit-host``,
       ``unit-snapshot`` or ``unit-crossing``), ``sim``
   * - constraints
     - ``lpf``, then ``pack`` on the baseline netlist
   * - flow
     - ``synth``, ``pack``

A check catches a fault when it fails on the copy and passes on the unchanged
design. Where the unchanged design already fails the check, it catches the fault
only with a failure the unchanged design does not have, which is a result line
of ``sim`` that passes there and fails here, or for the other checks a new
diagnostic line. A fault that ``lint-slang`` rejects while the unchanged design
passes, or a flow script that no longer parses, does not build, and its row
must be marked ``removed``. In CI the
baseline results come from the same run of ``scripts/ci.py``. When
``plant.py`` is run alone it computes them in ``build/ci/faults/baseline/``.

The generator checks (``pin-plan`` and the coefficient check of ``refmodel``)
never count as catching a fault. They flag every edit of a generated file
without judging it.

Statuses
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Status
     - Meaning
   * - ``active``
     - planted in every CI run
   * - ``equivalent``
     - shown not to change the behaviour or the build, with the reason. The
       row stays listed and another row is drawn.
   * - ``removed``
     - the fault does not build, or its logic was deleted. The row stays listed
       and another row is drawn.

Statuses and reasons are set by hand. Rows are never deleted or reordered.

Commands
~~~~~~~~

.. code-block:: none

   python3 scripts/faults/draw.py --seed SEED --rtl 2 --settings 1   # new table
   python3 scripts/faults/draw.py --rtl 1                            # one more row
   python3 scripts/faults/draw.py --rtl 4 --changed-since f07a8a0 --file rtl/control.sv
   python3 scripts/faults/plant.py --show                            # locate every row
   python3 scripts/faults/plant.py --id F002                         # plant one row

Known limits
~~~~~~~~~~~~

CI does not place or route. A fault that only changes placement or timing, such
as another seed in ``flow/seed`` or a dropped optimization option, passes every
CI check and fails its row until a check for it exists.

A mutant simulation that hangs is stopped by the ``sim`` time-out and counts as
caught, but it holds its cores until then.

Host port timers
----------------

``timer_tb`` runs ``host_port`` with its own parameter defaults, the real
PHY reset of ``2**20`` cycles and hold-off of ``2**21`` cycles, which the
top-level testbench shortens. It is part of ``tb/unit/host/run_tests.py`` in
Verilator (4.2 million ``ethernet_clk`` cycles) and so of CI. Status requests
are driven into the command engine in place of the protocol layer, so the edge
that takes their end is exact.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``phy_reset_count``
     - ``phy_reset_n`` rises on edge ``2**20 + 3`` after the reset request
       falls, and stays high through a reset of the host port
   * - ``hold_off_drop``
     - requests ending on edge 5,000 and on edge ``2**21`` after the Ethernet
       reset are dropped: no command entry and no response
   * - ``hold_off_end``
     - after a second Ethernet reset, a request ending on edge ``2**21 + 1`` is
       executed: its three entries reach the crossing, the first one with its key

``run_tests.py --mutants`` shows each check failing once, in Verilator: a PHY
count one short, a hold-off one cycle short and a hold-off that never ends.

MAC unit testbench
------------------

``tb/unit/mac/run_tests.py`` lints each MAC module alone (Verilator ``-Wall``,
slang and Icarus) and runs two testbenches. ``mac_receive_tb`` drives
``rgmii_receiver`` and ``mac_receiver`` at the pins, with the data 3.6 ns ahead
of each RXC edge (2 ns as a PHY with internal delay gives it, and 1.6 ns for
the clock network delay that the default input delay assumes, since the models
give the clock none), and with the receive clock
offset from ``ethernet_clk`` so that the phase between them drifts through
every value. Frames are random, back to back at the 12-byte gap wherever the
consumer can keep up (the run prints how many), and include the shortest and
longest frames, bad FCS, runts, too long frames, RX_ER in a frame and in a
preamble, a one-byte preamble, gaps of 8 bytes, both buffers full (a short
good frame and a too long one behind two frames that a stalled consumer
holds), an input delay moved from the default 64 taps to 48, a receive
reset and an Ethernet reset in mid-frame, and a frame whose preamble starts at
the first RXC edge after each reset. A consumer reads every kept frame. The
FCS of the frames is computed by the testbench, whose CRC is checked against
the standard check value ``0xCBF43926``. ``mac_transmit_tb`` decodes the pins
of ``mac_transmitter`` and ``rgmii_transmitter`` 2 ns after each TXC edge and
loops them into a second receive path, whose clock lags by 3.6 ns for the
same reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
   * - ``receive_plus_100ppm``, ``receive_minus_100ppm``
     - RXC at +100 and -100 ppm
   * - ``receive_plus_200ppm``, ``receive_minus_200ppm``
     - RXC at +200 and -200 ppm, both clocks at opposite ends of their tolerance
   * - ``receive_overflow_plus_1000ppm``, ``receive_underflow_minus_1000ppm``
     - a 12,000-byte frame at ±1,000 ppm, far past the drift the buffer absorbs
   * - ``receive_four_state``, ``transmit_four_state``
     - short runs in Icarus
   * - ``transmit``
     - 31 frames back to back, 4 after pauses, an Ethernet reset in mid-frame

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``good_frames``
     - every good frame read from the buffers byte-exact, with its length, in
       order, and no other frame
   * - ``count_good``, ``count_bad_fcs``, ``count_runt``, ``count_too_long``,
       ``count_overrun``
     - each counter equals the frames of its class
   * - ``input_delay``
     - every one of the five DELAYF models and the stepper's count at 64 taps
       after power-on, at 48 taps after the setting changes, and still at 48
       after the receive and Ethernet resets
   * - ``count_pulses``
     - one cycle per pulse, one counter at a time
   * - ``stream_framing``, ``stream_contiguous``
     - the byte stream out of the elastic buffer opens and closes every frame,
       carries the error flag only on a last byte, and has no gap inside a frame
       of up to 1,522 bytes
   * - ``cut_marked``, ``overflow_marked``
     - the frames cut by RX_ER, a receive reset or an overflow, and only they,
       close with ``rx_error``
   * - ``reset_quiet``, ``reset_taken``, ``first_after_reset``
     - no transfer while in reset except the closing byte, every receive reset
       holds the buffer, and the frames sent at the first edge after a reset
       are delivered
   * - ``tx_preamble``, ``tx_data``, ``tx_padding``, ``tx_fcs``
     - seven 0x55 and 0xD5, the source bytes, zeros up to 60 bytes, the FCS
   * - ``tx_gap``, ``tx_control``, ``tx_clock``, ``tx_edge_aligned``
     - at least 12 idle bytes (exactly 12 back to back), TX_CTL equal on both
       edges, TXC at 8 ns and 4 ns high, data changing only on TXC edges and
       frames starting on a rising one
   * - ``tx_done``, ``tx_reset``, ``loopback``
     - one pulse per frame in the cycle after its last byte, a frame cut by the
       reset and the next one at the pins 32 ns after it, every frame received
       back with its FCS
   * - ``no_unknown``, ``crc_reference``
     - control outputs known after reset, the testbench CRC

``run_tests.py --mutants`` shows each check failing once. It copies one file
with one planted fault, runs a short Icarus run and passes only if the named
check fails. The faults are in the RTL except two in the receive testbench: a
wrong expected check value for ``crc_reference``, and for
``first_after_reset`` a frame sent two cycles after the reset starts instead
of after ``receive_in_reset`` falls. The RTL faults that were tried for
``first_after_reset`` (``receive_in_reset`` falling before the write side
runs) are absorbed by the two-cycle latency of the input registers, so the
check cannot tell them from the design.

Sync cycle corners
------------------

Every unit learns of the sync cycle ``S`` in ``S + 1`` and undoes there what
it did in ``S`` for the old epoch (Microarchitecture, section Epoch and
schedule). The top-level testbench cannot put an event on one exact array
cycle, so each of these gates has a unit test that places the event on
``S`` or ``S + 1``. Each test fails on a copy of the RTL with the gate
removed or moved by a cycle. The framer also restored ``slot_ok`` in
``S + 1``, but that value was never read while ``slot_counted`` was clear, so
no test could see it and the restore was removed.

.. list-table::
   :header-rows: 1

   * - Gate
     - Runner and test
     - Event and check
   * - ``boundary_next`` ignores the stale ``epoch_cycle`` in ``control``
     - ``tb/unit/control/run_tests.py``, ``control_tb``
     - a resync whose ``S + 1`` shows an old ``epoch_cycle`` of 14, then a
       pulse two cycles later, which must count as off the epoch
       (``stale_boundary``)
   * - the front end drops the old-epoch sample of ``S + 1``
     - ``tb/unit/capture/run.sh``, ``front_end`` and ``front_end_four_state``
     - six re-epochs with a valid old sample in the delay stage in ``S + 1``,
       no valid output before sample 0
   * - the framer drops a loss judged in ``S`` and counts no old slot that
       starts in ``S + 1``
     - ``tb/unit/output/run_tests.py``, ``resync_on_slot``
     - ``S`` on the slot start after a left-out frame, then ``S + 1`` on a
       slot start; the frames reported lost must equal the frames not sent
       within each epoch
   * - the filterbank withdraws an old-epoch frame start
     - ``tb/unit/dsp/run_dsp_tests.py``, ``filter_signals``
     - a frame start with ``epoch_restart`` between two epochs, which must
       give no ``out_first``
   * - the saturation flag is gathered over the frame's own 16 branch values
     - ``tb/unit/dsp/run_dsp_tests.py``, ``filter_edges``
     - single clamps on branch 15 of frame 12 and branch 0 of frame 24, with
       clean frames around them
   * - the crossing restores LOSS, JOIN and its valid flag in ``S + 1``
     - ``tb/unit/capture/run.sh``, ``join_in_sync``
     - a resync on the cycle in which converter A records its first join,
       and one on the cycle in which a frame clock error records its loss.
       JOIN and LOSS must read their values before ``S`` in ``S + 1``, both
       converters join the first new epoch on its sample 0 and A rejoins the
       second after its retrain
   * - the power monitor cancels the frame whose last sample arrives in ``S``
       and keeps the one before
     - ``tb/unit/snapshot/run_tests.py``, ``power``
     - a read of the set that ends with a frame completed in the cycle
       before the sync cycle

Register port at an array reset
-------------------------------

``slot_tb`` connects the register arbiter, ``control`` and the JTAG register
bridge as the top level does, with the JTAGG model behind the bridge, host
weight words into ``control``, and a host master modelled on the executor: its
request is cleared by the array reset, its fields only at power-on, and it
counts an access on ``host_taken``. It is part of
``tb/unit/control/run_tests.py`` (run ``slot_icarus``, about 9 s of simulation
in Icarus).

Every run starts from a power-on reset, so that all runs of a trial agree to
the picosecond up to the reset. A run without a reset finds the hand-off edge.
On each edge from four before to four after it, the array reset request is
then raised 100 ps before the edge in one run and 5 ps after it in another,
and the flops outside the array reset listed below are recorded just after the
edge. A zero-delay simulation takes every flop to the same side of the edge,
while a reset inside the setup window lets each flop take either side, so every
mix of the listed flops whose two values differ is also run, by writing one
side's values into the other side's run just after the edge (all mixes up to
five flops, otherwise each flop alone). After the reset the host retransmits
its command, skipping the accesses already counted as the executor's replay
does, and the JTAG side retries a refused access.

.. list-table::
   :header-rows: 1

   * - Check
     - Trial and hand-off edge
     - Required outcome
   * - ``slot_host_write``
     - a host write of SNAPSHOT_CONTROL (arm, mode 1), on the edge that passes
       it from the slot to ``control``; a JTAG write with mode 0 between the
       attempts
     - exactly two arms: mode 1 first when the write was counted before the
       retransmission, mode 0 first otherwise, so the JTAG write survives
   * - ``slot_jtag_write``
     - a JTAG write with mode 1 on the same edge; a host write with mode 0
       between the attempts
     - mode 1 first when answered done, mode 0 first when refused; never no
       answer
   * - ``slot_jtag_full``
     - a host write with mode 1 granted a cycle before a JTAG write with mode
       0, which is granted into the full slot on the edge on which ``control``
       takes the host write
     - each write takes effect once over the attempts, and before them
       exactly when counted or answered done
   * - ``slot_jtag_hold``
     - a JTAG write held by a host weight block that ends on the hand-off
       edge
     - one arm, before the retry exactly when answered done
   * - ``slot_weight``
     - a WEIGHT_Q word that meets twelve host words and waits in its slot, on
       the edge that offers it to a free table port
     - written once with its value, or refused and counted once, never both
   * - ``slot_weight_named``
     - a WEIGHT_Q word for a bank named by a queued switch entry, on its
       landing edge
     - written once or refused and counted once; the reset empties the
       queue, so both occur
   * - ``slot_jtag_read``
     - a JTAG read of OUTPUT_SHIFT, on the edge that takes its data into the
       bridge
     - answered with the data or refused with zero data, and the next read
       answered with the data
   * - ``slot_liveness``
     - every trial
     - the hand-off is found in the run without a reset, the write between
       the attempts is answered done, every other access is taken

The listed flops are the arbiter's slot, its fields and its weight block hold,
the bridge's request, request word, acknowledge, result, ``read_over`` and
``request_seen``, and ``control``'s ``port_reset``, ``port_busy``, snapshot
arm and mode, WEIGHT_ADDRESS, WEIGHT_I, the WEIGHT_Q slot and its two landing
flops, ``host_weight_landed``, the refusal counts, EVENTS and the output
shifts. The bits of one register always take one side together. The bridge's
refused flag and read data are taken as one register, because ``control``
clears the data and its valid flag alike and a split between them is not
closed, and the bridge's state register is left to its own run, because Icarus
takes no assignment to an enumeration from outside its module.

On commit f4d357a every check passed (evaluations: ``slot_host_write`` 40,
``slot_jtag_write`` 36, ``slot_jtag_full`` 40, ``slot_jtag_hold`` 56,
``slot_weight`` 229, ``slot_weight_named`` 88, ``slot_jtag_read`` 48,
``slot_liveness`` 828). ``port_reset`` differed on every one of the 63
edges. Besides it, the slot's request flop differed on the grant edge of a
host access, the weight block hold while a JTAG write waited for the block,
the two landing flops of the weight port while host words landed, the refusal
flop while a switch entry named the bank, and the bridge's ``read_over`` and
result on a read's data edge. No other listed flop differed on any edge.

``run_tests.py --bench slot_tb --mutants`` (about six minutes) runs the
copies below, each of which puts one decision back into several flops. Each
was seen to fail its check, and each passes the runs without a mix.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fails
   * - ``register_ready`` from the array reset instead of ``port_reset``
       (three copies)
     - ``slot_host_write`` (a counted write lost, and one done twice),
       ``slot_jtag_write``, ``slot_jtag_full``
   * - the WEIGHT_Q slot emptied by the offer itself instead of by the
       landing flops
     - ``slot_weight`` (a word neither written nor counted)
   * - the JTAG hold from the executor's ``host_weight_block``
     - ``slot_jtag_hold`` (a write answered done and not applied)
   * - the bridge's read end decided by the acknowledge, result and state
       flops each
     - ``slot_jtag_read`` (no answer until power-on)

Not covered: flops outside the list (the executor's own flops are covered by
the host crossing testbench with its ``control`` stand-in), a split between
the bits of one register, a POINTING write held for the next boundary, which
an array reset drops, and Verilator, which takes about seven minutes to build
this testbench.

Frame loss count
----------------

The top-level checker counts the frames of each epoch's stream that did not
leave the pins whole, since the last board reset: every timestamp missing
between two whole frames (marker and check code good) of one epoch. A slot cut
by an output reset is lost although its marker arrived. Every read of
FRAMES_LOST must equal the number of lost frames whose slot was due before it.
A read within 1 us of a lost frame's slot is not decided, and the last read
of a case must be decided. Frames after the last whole frame of an epoch are
taken as not lost, so a case that loses one there fails. ``run_case.py
--checker`` plants FRAMES_LOST one high in the ideal output of
``domain_resets``, which the earlier rule (at or above the frames missing)
accepted.

Under that earlier rule ``ci_mixed`` read 6 for 5 frames missing at the
output. The output reset at 171.38 us cut the slot of frame 1032, whose
marker arrived with a bad check code, and frames 1033 to 1037 were not sent.
The count rose to 5 by the read at 172.06 us and to 6 when frame 1037's slot
was judged, so the count was right and the checker had taken the cut slot as
received.

``frames_lost_resync`` (CI) reads FRAMES_LOST every 2 us across a resync
served by a periodic pulse on the epoch, whose next cycle is an old-epoch slot
start (DR-55), an output reset that cuts one slot and leaves five unsent, and
a resync served by a pulse one sample late. The count stays 0 across the
first resync, reads 6 after the reset and stays 6 across the second resync.
With the framer's ``slot_counted`` no longer gated by ``epoch_start`` (DR-55
undone) the first resync adds one and the case fails (22 reads wrong, the last
7 against 6).

Loss and join indices at an epoch start
---------------------------------------

The top-level checker takes a converter's valid set in each epoch from the
changes of LOSS and JOIN, and from 1 us after the epoch's sync cycle on it
fails any read that gives an index past the present sample (less the 0.5 us by
which a read may be dated early) or a LOSS that ends no valid stretch opened in
that epoch. A resync request does not end the old epoch's reads, which describe
it until the new epoch starts.

``epoch_loss_resync`` (CI) stops a converter's bit clock for 100 ns, short
enough to leave it locked, so that its failed release falls 43, 33 and 58
array cycles before the pulse that serves each of three resyncs (converters A,
B and A). LOSS of that converter is read between the failed release and the
pulse, and the converter with the gap realigns on the next periodic pulse. The
case names its valid set in each new epoch (LOSS 0, JOIN 512), which the last
reads of the epoch must give. On the RTL before DR-75 it fails 8 checks: LOSS
reads 18,370, 3,020 and 2,995, the old epoch's indices, in the three new
epochs, the converter aligned on each new epoch keeps its old LOSS, and the
other its old JOIN until it realigns.

Beam switching unit testbench
-----------------------------

``switch_tb`` drives ``control`` alone through its register port, the board
sync, the host activation, cancel and weight ports and the executor's entry port, and
checks the switching rules
of the specification, section Timestamped beam switching, cycle by cycle. It is
part of ``tb/unit/control/run_tests.py`` (runs ``switch_icarus`` and
``switch_verilator``) and so of the CI check ``unit-control``, and
``make -C tb switch`` runs it alone. The runner prints one line per check and
run.

A model inside the testbench follows every cycle. It takes the register writes
and host activations as the port takes them and checks each push in its check
cycle, the cycle after the SWITCH_COMMAND write or the executor's push. The
frame of that check is the one whose boundary cycle is the latest at or before
it. A clear is applied in the cycle of its write. On every boundary cycle the
model applies the due entry, or else the pending activation. The model also
keeps the entry slot, which is loaded on the head compare (the cycle after
``epoch_cycle[3:0]`` is 7) when the head is due on the next frame, and the
window from the cycle after a boundary cycle to that frame's head compare. A
POINTING write made outside the window while the slot is empty goes into the
pointings at once, and any other write is held until the first such cycle.

From this model the testbench expects ``frame_pointing`` and ``frame_bank`` in
the cycle after each boundary cycle, and in every other cycle the bank
unchanged and the pointings of the model. It also expects
``activation_done`` exactly two cycles after the boundary that answers a host
activation, the refusal of every host weight word, SWITCH_RESULT, POINTING as
read in the cycle after the request, the answers on the executor's port and
the three counts. Where ``control`` decides a push against the model, the
model takes the decision read, so that one miss does not fail every later
frame.

The frame number is preset by depositing ``epoch_cycle``, from which
``control`` takes the frame of every boundary. A whole number of frames is
added away from a boundary, so that every phase of the schedule is kept. The
signal is named once, in ``SWITCH_FRAME_REGISTER``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ``switch_reset_values``
     - the switch registers at power-on, SWITCH_TIME_LOW, SWITCH_TIME_HIGH
       and SWITCH_SETTING read as zero after a write, and a push before any
       SWITCH_TIME write names frame 0 and is too late before the first
       boundary
   * - ``switch_no_epoch``, ``switch_first_cycle_after_reset``
     - a push held through the power-on reset and through an array reset is
       taken in the first cycle after it and refused as stale, also when it
       names epoch 0 at power-on
   * - ``switch_first_frame``
     - before the first boundary of an epoch frame 0 is too late and frame 1
       is accepted and applied
   * - ``switch_on_frame``, ``switch_change_on_boundary``
     - the pointings and the bank of every frame are those of the model, and
       change only on the edge of a boundary cycle
   * - ``switch_too_late_edge``
     - with the push written in each of the 16 cycles of a frame, ``T = F +
       1`` is refused as too late and ``T = F + 2`` is accepted and applied on
       frame ``T``, ``F`` being the frame of the check cycle. With the write
       at offset 14 the check cycle is the cycle before a boundary and the
       queue write falls on the boundary edge
   * - ``switch_wrap``
     - from frame ``2**44 - 16``, entries for frames ``2**44 - 3``, ``2**44 -
       1``, 0 and 2 are accepted in order and applied on their frames; an entry
       ``2**43`` frames ahead is too late, with the queue filled and empty,
       one ``2**43 - 1`` ahead is accepted, and a frame before the wrap is too
       late after it
   * - ``switch_held_change``, ``switch_activation_done``, ``switch_pointing_read``
     - a POINTING write and a host activation in the same cycle, and a write
       of ACTIVATE alone, in each cycle from the boundary cycle of frame ``T -
       1`` to that of frame ``T``: the entry is in force on frame ``T``, the
       change on frame ``T + 1``, except one made in the boundary cycle of ``T
       - 1``, which is in force on that frame. The host activation is answered
       once, on the boundary where it takes effect. POINTING and STATUS bit 8
       read the values in force, and a POINTING write without an epoch goes
       into the pointings at once and is read back
   * - ``switch_consecutive``
     - with entries on frames ``T`` to ``T + 3``, the last one queued after
       the change, a change made in frame ``T - 1`` stays pending,
       unanswered, until frame ``T + 4``
   * - ``switch_weight_named``, ``switch_weight_released``
     - a WEIGHT_Q write and host weight words in every cycle to a bank named
       by a queued entry or the slot are refused and counted in WEIGHT_REFUSED,
       and pass again once the entries naming the bank are applied or cleared;
       a host word to a bank that a pending activation names is refused, and
       passes once a later activation replaces it
   * - ``switch_order``, ``switch_queue_full_at_16``, ``switch_slot_not_counted``, ``switch_head``
     - each refusal code with the later conditions true at once, the queue
       full at 16, a 16th queued entry beside a full slot, SWITCH_STATUS and
       the head
   * - ``switch_flush``, ``switch_epoch_count``
     - a resync while the slot and the queue hold three entries flushes them
       into SWITCH_FLUSHED and sets EVENTS bit 12, a resync with nothing
       queued does neither, the epoch count moves on at each, and the old
       epoch is stale
   * - ``switch_array_reset``
     - an array reset while the slot holds an entry empties the queue and the
       slot without a count, drops the held change, and keeps the counts and
       the epoch count
   * - ``switch_pointing_at_epoch_start``, ``switch_pointing_in_epoch_start_cycle``
     - with the slot and the queue empty, a new epoch is started 0 to 4
       cycles after a boundary of the old epoch, and POINTING is written once
       in one cycle from epoch cycle 1 to 9, or in the ``epoch_start`` cycle
       for the second check. The written value must be in the pointings on
       the next cycle without a held change, read back by a read requested in
       that cycle and still in force at epoch cycle 12. A write in the
       ``epoch_start`` cycle of an epoch that starts 1 to 4 cycles after a
       boundary is inside that boundary's window, so it must be held for
       that cycle and taken in the next
   * - ``switch_clear_on_boundary``, ``switch_clear_before``, ``switch_clear_wins``
     - a clear in the boundary cycle of the slot's entry lets it take effect
       and removes the next one, a clear in the cycle before removes it, and
       a write with both bits clears without a push
   * - ``switch_replay``, ``switch_counts``
     - a replayed push or clear has no effect; SWITCH_APPLIED,
       SWITCH_REFUSED and SWITCH_FLUSHED equal the model's counts
   * - ``switch_host_port``
     - entries and a clear from the executor's port: accepted and refused
       with the code in the answer, counted in SWITCH_REFUSED but not shown in
       SWITCH_RESULT, and a register push in the same cycle checked first
   * - ``switch_switched``
     - ``frame_switched`` is set in the cycle after each boundary that applies
       an entry and in no other cycle, and the ``epoch_count`` port equals
       the model's count
   * - ``switch_waits``, ``switch_no_unknown_output``
     - every frame that the testbench waits for comes, and the outputs it
       reads carry no X or Z

``run_tests.py --bench switch_tb --mutants`` (``make -C tb switch-planted``)
shows each check failing once on a copy of ``control.sv`` with one planted
fault.

The testbench drives the executor's entry port of ``control`` directly. The
decode of the schedule and clear commands in the executor, the operation count
and retransmission are not checked here. This includes the epoch check of
every entry of a retransmission, skipped or not, which the executor makes
itself, so a stale entry found there never reaches ``control`` and is not
counted in SWITCH_REFUSED. The host path testbench checks the answer count and
that epoch check against a stand-in of the port (below).

Model counterexamples on their cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven counterexamples of the beam switching model are replayed in
``switch_tb`` on the cycles that the model gives their events, each as a
check of its own, after the tests above. A trace starts with a resync, with
bank 0 and the pointings of setting 0 in force and the queue empty, and names
the frames of that epoch, whose frame ``F`` is -1 until the boundary cycle of
frame 0. The boundary cycle of frame ``f`` is epoch cycle ``68 + 16f`` and its
head compare is epoch cycle ``72 + 16f``. A model edge that takes a command
word is the cycle in which ``control`` takes it: the check cycle C1 of an entry
from the executor's port, or the cycle of a register write, of
``host_activate``, of ``host_activate_cancel`` or of a host weight word. The
model makes its compare before it takes a word on the same edge, so a word
that follows a compare is taken in the cycle after it. Setting ``s`` is bank
``s`` with the pointings ``0x40 + s`` (beam 0) and ``0x50 + s`` (beam 1).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check (trace)
     - Events, by epoch cycle
     - Passes when
   * - ``switch_trace_activation_on_entry``
     - entry for frame 1 checked in 56; host activation of bank 1 in 84, the
       boundary cycle that applies the entry
     - the activation is answered once, two cycles after the boundary of
       frame 2, with bank 1 in force
   * - ``switch_trace_activation_lost_on_entry``
     - the same with an activation of bank 0
     - the activation is pending in frame 1 and answered by frame 2
   * - ``switch_trace_activation_survives_port_reset``
     - host activation of bank 0 in 56; the executor's cancel (a host port
       reset) in 67, the cycle before the boundary cycle of frame 0
     - the activation is never answered and is not pending after the cancel
   * - ``switch_trace_held_change_dropped_by_later_entry``
     - entry for frame 1 (setting 0) checked in 56; POINTING of setting 0
       written in 69, inside the window before the compare; entry for frame
       2 (setting 1) checked in 72
     - both entries are applied on their frames, and from frame 3 the written
       pointings are in force and read back (BS-7)
   * - ``switch_trace_pointing_lost_on_entry``
     - entry for frame 1 checked in 56; POINTING of setting 1 written in 84,
       the boundary cycle that applies the entry
     - the written pointings are in force from frame 2 and read back
   * - ``switch_trace_short_lead``
     - entry for frame 1 checked in 72, the compare cycle of frame 0, as a
       retransmission that arrives after its first attempt was lost
     - the entry is refused as too late, or else applied on frame 1
   * - ``switch_trace_slot_bank_written``
     - entry for frame 1 naming bank 1 checked in 56; a host weight word to
       bank 1 in every cycle from 72 to 84, the first after the compare in 73
     - every word is refused and none is written

``run_tests.py --bench switch_tb --mutants`` also plants the fault of each of
these model mutants in a copy of ``control.sv`` and requires its check to
fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Model mutant
     - Fault planted in ``control``
   * - ``activation_on_entry``
     - the host activation is answered and dropped on the cycle after any
       boundary cycle, also one that applies an entry
   * - ``activation_lost_on_entry``
     - the pending activation is dropped on the cycle after any boundary
       cycle
   * - ``activation_survives_port_reset``
     - ``host_activate_cancel`` neither withdraws the pending activation nor
       stops its answer
   * - ``held_change_dropped_by_later_entry``
     - a count of the entries ahead of a POINTING write, and the held change
       dropped when an entry is applied with none ahead
   * - ``pointing_lost_on_entry``
     - the held change dropped when an entry is applied
   * - ``short_lead``
     - ``L = 1``, so that ``T - F`` in ``[1, 2**43)`` is in time
   * - ``slot_bank_written``
     - an entry leaves its bank's count when it moves into the slot

The host path testbench (``tb/unit/crossing``, run ``switch``) drives the
executor's switch port with ``switch_standin``, a stand-in of ``control`` that
checks an entry in C1 against the epoch, the queue and a frame that the
testbench holds, answers it in C2 and starts an epoch on the testbench's
sync. It replays the two traces whose fault is the executor's:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check (trace)
     - Events
     - Passes when
   * - ``trace_count_per_command``
     - a schedule whose two entries are checked in frame ``F``, the first for
       ``F + 2**43 - 1`` and the second for ``F + 2**43``, half the range
       ahead and so too late
     - the answer is result 2 with 1 accepted and reason 5, and one entry is
       queued
   * - ``trace_stale_on_first_entry``
     - BS-6: a schedule of two entries, both queued, its answer lost to a
       host port reset; the retransmission, and a sync on the edge after the
       executor takes the second word of the first entry, which it skips
     - the answer is result 2 with 2 accepted and reason 1, no entry is
       pushed again, and the sync came with exactly one entry skipped

``run_tests.py --mutants`` plants the executor's side of each model mutant:
for ``count_per_command`` the accepted count of a schedule is kept only when
every entry was accepted, so one cut by a refusal answers 0, and for
``stale_on_first_entry`` a retransmission checks the epoch at its first
skipped entry only. Each fails its check.

A head compare that falls in a sync cycle loads the slot in ``control``, which
flushes it on the next edge, but not in the model, which empties its queue in
the sync cycle. A POINTING write in the cycle after such a sync cycle would be
held by ``control`` and taken by the model. No test writes POINTING there.

Lockstep against release 1.1
----------------------------

``lockstep_tb`` runs the present ``control`` beside the ``control`` of release
1.1 (commit 72d435b) on one random stimulus and compares the outputs of the
two on every falling edge of the array clock. The release copy,
``tb/unit/control/control_release_1_1.sv``, is generated by
``tb/unit/control/release_reference.py`` from ``rtl/control.sv``,
``rtl/sync_bit.sv`` and ``rtl/ussuri_pkg.sv`` of that commit, with the suffix
``_release_1_1`` on each module and package name, so a later change of the
package or of ``sync_bit`` does not reach it. The copy is committed because a
clone may have no history, and ``release_reference.py --check`` compares it
with a fresh output.

Every input of ``control`` is driven from the rising edge, as the flops of the
top level drive it:

- the register port through a copy of the arbiter's slot, loaded when empty
  or taken by release 1.1 and back to back as a JTAG access can be, held
  through an array reset and cleared only at power-on, with a held read
  dropped in the first cycle after the reset. One access in 20 is marked as
  replayed. The accesses cover
  every address that ``control`` decodes, unassigned addresses, the switch
  registers and their aliases on address bits 15:4, push sequences through
  SWITCH_TIME_LOW, SWITCH_TIME_HIGH, SWITCH_SETTING and SWITCH_COMMAND (which
  often leave the time and setting as they were), clears, weight sequences,
  POINTING, ACTIVATE, OUTPUT_SHIFT, resync requests and RESET writes with the
  array bit
- the executor's ports as the executor drives them: an entry is held until
  taken and its fields until answered, bursts of 14 to 22 entries on
  consecutive frames fill the queue, clears come now and then and in the
  cycles around the boundary of the entry in the slot, an activation waits
  for its answer or is cancelled by a unit reset of the crossing, and a
  weight block of 1 to 24 words stops after a word that either design
  refuses. The array reset clears them
- the board sync, periodic on a fixed phase with a period of 16 to 1,024
  cycles and pulses of 1 to 3 cycles, with pulses off the epoch and a change of
  period now and then, and entries aimed at the sync cycle of a coming new
  epoch
- array resets from RESET, from a loss of the PLL lock and from outside, and
  power-on resets
- the status, snapshot, power, host counter and converter SPI inputs at random

A target frame is ``F + 1`` (too late) for 15% of the entries and ``F + 2``
(the lead ``L``) for 17%, ``F`` being the frame that the check will see. Others
are in the past, 3 to 300 frames ahead, one to three frames after the last
queued entry or not after it, within two frames of the half-range ``2**43``
ahead, or any 44-bit frame. One in 16 is not a frame start, and one in eight
names another epoch, often the one that a coming sync will set.

Once in most epochs the frame number is moved to within 60 frames of the wrap
at ``2**44``, or in one case of four to a random frame, by depositing
``epoch_cycle`` in both designs at once. The deposit is made at phase 12 of
the epoch count, while the queue and the slot are empty and no entry is under
test, and no entry is pushed for 40 cycles after it. A design that keeps the
frame number in another register must deposit that register too (macro
``LOCKSTEP_FRAME_DEPOSIT``).

Three rules keep the slot, which both designs see, out of cycles in which the
present register port takes or decides an access at another cycle than
release 1.1 (DR-67), so that a slot following one design would feed the other
a different sequence.
Each run prints how many accesses each rule left out.

- No access is offered in the cycle in which an array reset is asserted. The
  present control takes a write in that cycle, which release 1.1 refuses, and
  the slot would offer it again after the reset. ``slot_tb`` covers that
  cycle (section Register port at an array reset).
- No WEIGHT_Q write enters the slot while a host weight block runs, and no
  host word is offered while the slot holds one, as the arbiter's hold and
  the executor's wait for a free port keep them apart in the top level. A
  WEIGHT_Q word that waits beside a refused host word is decided a cycle
  earlier in the present control.
- No EVENTS write directly follows a WEIGHT_Q write. The present control sets
  the refusal event of a WEIGHT_Q word a cycle later, so a clear in that
  cycle would leave the event set in one design only.

The stimulus comes from a xorshift generator seeded by ``+seed``. Every draw is
a statement of its own, never an operand of ``&&`` or ``?:``, so a seed gives
the same stimulus in Verilator and Icarus. Seeds 1 and 2 of 50,000 cycles
print the same counts of every kind in both.

A mismatch prints the cycle, every output that differs with both values and
the last 24 stimulus events before it. The testbench also counts, from the
release copy, whether the stimulus reached the cases below, and the check
``lockstep_coverage`` fails unless each was reached at least once. The phase
is ``epoch_cycle[3:0]``, 4 being the boundary cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Count
     - Case
   * - too late, by phase
     - an entry for ``F + 1`` refused with code 5 with its check cycle at each
       of the 16 phases
   * - lead accepted, by phase
     - an entry for ``F + 2`` accepted with its check cycle at each phase
   * - written into an empty queue, by phase
     - an accepted entry written into an empty queue on the edge that ends each
       phase, and one for ``F + 2`` in the same way, which is due at the next
       head compare
   * - codes
     - each code 0 to 5 from the register port and from the executor (3 is a
       full queue)
   * - sync cycle
     - an entry refused as stale with its check cycle in epoch cycle 0 and one
       in epoch cycle 1, each naming the epoch count of its check cycle
   * - wrap
     - an entry accepted across the wrap of ``2**44`` and one applied after it
   * - other
     - a flush at a new epoch, a clear in the boundary cycle of the entry in
       the slot, a held POINTING write, a host weight word refused for a bank
       named by an entry, an array reset

Every output is compared on every cycle, with one exception for the weight
table's write bus and the two exemptions below. The bus fields
``weight_write_part``, ``weight_bank``, ``weight_pointing``,
``weight_subband``, ``weight_element``, ``weight_i`` and ``weight_q`` are
compared only in a cycle in which either design asserts ``weight_write``,
because the table reads them only then. Between writes the present control
drives them from the landed host word or the register slot, and release 1.1
from other sources.

An exemption is a class of differences that the present design makes on
purpose. Each class is named in the testbench, enabled by its own
``+exempt_`` option and applied only within its bound, and the run prints the
cycles it took. Any other difference fails the comparison.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Class
     - Design change
     - Exempted
   * - ``ready_at_reset``
     - ``register_ready`` comes from ``port_reset``, a flop beside the last
       stage of the array reset synchronizer, so it falls on the first edge
       after an asynchronous assertion instead of with the reset (DR-67)
     - ``register_ready`` in the cycle in which the array reset is asserted
       (high on the falling edge, low on the rising edge before it), only with
       release 1.1 low and the present control high
   * - ``activation_refusal``
     - a host word is also refused while a pending activation names its bank,
       so a block is decided whole at its first word (DR-68)
     - ``host_weight_refused`` for a host word that the present control
       refuses and release 1.1 does not, with ``activation_pending`` set and
       ``pending_bank`` equal to the word's bank. In the next cycle,
       ``host_weight_landed`` and the table write of that word in release 1.1,
       only with no write by the present control. A read of WEIGHT_REFUSED
       that returns release 1.1's count plus exactly the words so exempted
       since power-on, and a read of EVENTS that differs only in bit 3 (the
       weight refusal event), set in the present control alone after such a
       word and before the next clear of that bit

The executor stops a block after a word that either design refuses, so
``activation_refusal`` takes one word of a block, and the block ends there in
both designs.

``unit-control`` runs seed 1 for 1,000,000 cycles in Verilator
(``lockstep_verilator``) with both classes and its coverage judged, and seed 2
for 50,000 cycles in Icarus (``lockstep_icarus``) with both classes, in which
each class takes cycles, and only the comparison judged. Seed 1 reaches every
coverage case at 1,000,000 cycles, so CI meets every goal of the table above.
Built and run from an empty build folder the two took 59 s.
``make -C tb lockstep`` runs seeds 1 to 8 for 1,000,000 cycles each
(``LOCKSTEP_SEEDS``, ``LOCKSTEP_CYCLES``) and first runs
``release_reference.py --check``, which needs the history.
``LOCKSTEP_EXEMPT`` names the classes to apply (both by default, empty for
the plain comparison, and a class that the testbench does not know fails the
run), ``LOCKSTEP_CONTROL`` another control source from the repository root
and ``LOCKSTEP_SIMULATOR`` the simulator.

Seeds 1 to 8 of 1,000,000 cycles agree with both classes and reach every
coverage case. The run also prints how many cycles agree only by an
exemption, and that count equals the cycles that differ in the plain
comparison of the same seed. A cycle can fall in both classes (two cycles of
seed 5).

.. list-table::
   :header-rows: 1

   * - Seed
     - Cycles that differ without the classes
     - ``ready_at_reset`` cycles
     - ``activation_refusal`` word and landing cycles, words
     - ``activation_refusal`` read cycles
   * - 1
     - 5,816
     - 23
     - 50, 25
     - 5,743
   * - 2
     - 5,657
     - 28
     - 46, 23
     - 5,583
   * - 3
     - 6,475
     - 29
     - 62, 31
     - 6,384
   * - 4
     - 6,398
     - 25
     - 52, 26
     - 6,321
   * - 5
     - 6,221
     - 28
     - 38, 19
     - 6,157
   * - 6
     - 5,938
     - 27
     - 52, 26
     - 5,859
   * - 7
     - 5,710
     - 25
     - 66, 33
     - 5,619
   * - 8
     - 5,705
     - 30
     - 32, 16
     - 5,643

``make -C tb lockstep-planted`` shows the comparison failing on eight copies of
``control.sv`` with one planted fault each, 300,000 cycles of seed 3 in
Verilator with both classes: the too-late window one frame short, the order
check by numeric compare (wrong only across the wrap), a head compare on the
low four bits, no stale refusal in epoch cycle 1, a queue
that is never full, the switch registers decoded from address bits 11:4,
``register_ready`` back a cycle late after an array reset (``port_reset``
taken from the last synchronizer stage) and a host word refused for a pending
activation of either bank. The last two lie just outside the classes. Every
one was caught.

Seed 1 gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
   * - accesses taken
     - 99,551 reads, 206,664 writes
   * - entries checked
     - 13,017 register pushes, 23,966 from the executor
   * - codes 0 to 5, register port
     - 3,685, 1,853, 766, 97, 4,663, 1,951
   * - codes 0 to 5, executor
     - 10,982, 3,224, 1,327, 289, 6,247, 1,895
   * - ``F + 1`` refused, fewest and most at one phase
     - 60, 108
   * - ``F + 2`` accepted, fewest and most at one phase
     - 102, 148
   * - epochs, array resets, deposits, wraps of ``2**44``
     - 321, 74, 297, 181
   * - stale in epoch cycles 0 and 1
     - 20, 24
   * - entries applied, 1,631 of them after a wrap
     - 3,033
   * - flushes, clears on a boundary, held POINTING writes
     - 179, 110, 3,629
   * - accesses left out: at an array reset, WEIGHT_Q in a block, EVENTS
       after WEIGHT_Q
     - 13, 201, 81

The testbench compares ``control`` alone. The arbiter and the executor are
modelled by the rules above, the JTAG bridge is not included, and the
comparison shows agreement with release 1.1 under this stimulus, not the
rules of the specification, so a fault that both designs share passes. The
cases that the three stimulus rules leave out are not compared with release
1.1.

Beam switching
--------------

The switch model of the reference model (``ussuri_model.switching``) holds the
queue, the entry slot, the held pointing change, the pending activation, the
epoch count and the switching counters of ``control``. It is stepped by frame
boundaries, epoch starts, array resets and register and host operations, and
gives every frame's bank, pointings, switched bit and epoch count and the
answer of every push, schedule and clear command.

A case with ``switching`` set is checked against it by
``scripts/check_switch.py``. The testbench logs the cycles of ``epoch_start``
and of every beamformer boundary cycle (``beam_early`` in ``control``), which
fix where each frame's settings are taken. Register accesses are placed on the
edge that takes them, and each may reach ``control`` up to three cycles later.
A host command may take effect anywhere between the end of its request and the
start of its response, and a cut attempt may have queued any leading part of
its entries. The checker follows every placement that the model allows as a
separate candidate state, drops a candidate that disagrees with an observation
and fails when none is left. The observations are the bank, pointings, switched
bit and epoch count of every header, every read of STATUS bits 23:16, 8 and 7,
EVENTS bit 12, POINTING and the switching registers (SWITCH_TIME_LOW,
SWITCH_TIME_HIGH and SWITCH_SETTING are write-only and read as zero), and every
answer of opcodes 0x03, 0x04, 0x09 and 0x0A. A host activation must be answered within
5 us after the boundary where it takes effect. An outcome that differs between
placements is accepted in either form, so a push that a case marks exact must
have no boundary within its three cycles. The headers' epoch count is also
compared with the epoch starts since power-on for every case, and idle frames
carry the count in force.

A POINTING write is held only while an entry can still reach the next
boundary, from a boundary cycle until that frame's head compare and while the
slot holds an entry. Outside that window, and while no epoch is set, it is
taken at once and POINTING reads the written value. The model marks the part
of each frame before the compare, and the checker follows the compare as one
more placement between a boundary and the next one. A held change is taken on
the first later boundary without an entry, also behind entries queued after
the write. A retransmission that names a stale epoch after some of its entries
were done is ended by the executor and is not counted in SWITCH_REFUSED. Only
entries that ``control`` refuses are counted.

``control`` holds ``register_ready`` low for the two cycles after it takes a
switch push (the check cycle and the decision cycle), so that a read after a
push sees its result. The arbiter registers a granted access for one cycle, so
an access granted in the cycle after a push waits in that register for the
hold. The testbench logs the edge on which ``control`` takes each of its own
accesses (``granted``) and every cycle of an entry check (``switch_hold``).
Read latency is counted from ``control``'s grant and must be two cycles,
that is three after the arbiter's grant less the cycles held. An access may
wait only in the cycles of an entry check or after an array reset, and the
checks after a capture, output or Ethernet reset accept a drop of
``register_ready`` in those cycles only.

The beam samples of every frame are compared with the model as in every
other case, using the bank and pointings of its header, and the slot end after
the reference edge must equal that of all other cases. A case names the
reasons its register pushes must be answered with, and the counts, switched
frames and flush events it must show, so that a case whose timing drifts away
from its purpose fails rather than passes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Covers
   * - ``switch_refusals`` (CI)
     - every refusal through the register port: stale epoch, no epoch after an
       array reset, a time off the frame grid, queue full at 16, out of order
       and equal, and too late with T at the frame at the beamformer and the
       next one, beside T two frames ahead accepted (all three pushed in the
       middle of a frame)
   * - ``switch_held_changes`` (CI)
     - a POINTING write and an activation made 4 to 12 edges before an entry's
       boundary and before the fifth of sixteen consecutive entries, applied on
       the first later boundary without an entry
   * - ``switch_scan``
     - 48 entries through the host port: consecutive frames, spaced entries,
       the queue filled to 16, a refusal as full and refills while it drains,
       both beams' pointings and the bank stepped
   * - ``switch_bank``
     - bank 1 loaded in full over the host port, then switches to bank 1 with
       unused pointings, back to bank 0 and again on consecutive frames
   * - ``switch_host_retransmit``
     - BS-1: host port resets searched between request and response so that
       one, two and all three entries of a schedule are done, a JTAG push
       between the attempts, and a lost clear replayed after a reset
   * - ``switch_stale_retransmission``
     - BS-3: array and host port reset after a lost response, the
       retransmission refused as stale with the count already done
   * - ``switch_resync``
     - BS-3: a resync flushing four entries into SWITCH_FLUSHED and EVENTS bit
       12, the old epoch refused, an array reset emptying the queue without a
       count
   * - ``switch_host_commands`` (CI)
     - BS-1: host schedule and clear commands, entries applied on their
       frames, and a clear whose response is lost to a host port reset,
       replayed with result 4; it is the CI case that sends opcodes ``0x09``
       and ``0x0A``
   * - ``switch_host_activation``
     - BS-4: a host activation behind sixteen consecutive entries, answered
       after the first boundary without an entry
   * - ``switch_weights``
     - BS-5: host and register weight writes to a bank a queued entry names,
       refused whole, and the load made before the schedule used bit-exact
   * - ``weight_block_clear`` (CI)
     - a host block to a bank a queued entry names, with a JTAG-side clear
       requested so that it would act from word 0, 1, 4 and the last word 7:
       written whole from word 0, refused whole from the others, the clear
       held back by the JTAG hold
   * - ``weight_block_flush``
     - the same with the flush of a new epoch acting from word 0, 1, 4 and 7,
       made by a sync pulse that the testbench places on the block
   * - ``weight_block_in_flight``
     - a JTAG activation of the block's bank and a JTAG push naming it, both
       granted in the block's plan cycle: each block refused whole
   * - ``switch_loss_output``
     - entries across a bit clock loss, retrain and rejoin of converter A and
       across an output reset
   * - ``switch_domain_resets``
     - each domain reset alone during a schedule, with a push in the first
       cycle after each pulse ends
   * - ``switch_jtag``
     - the same schedule through the JTAG tap and through the testbench's
       register port
   * - ``switch_power``
     - a power period that holds a switch, with its bank and pointing flags
   * - ``switch_traces``
     - seven counterexamples of the beam switching model replayed through the
       host port (below)

Weight block events
~~~~~~~~~~~~~~~~~~~

A ``weights_block`` step of a case may carry an ``event`` on one of its words.
The host sends a script group with it, which the testbench (opcode 9 of its
script) runs against the next host weight block. The executor takes the
block's header in cycle ``H`` and, with entries in every cycle, offers word
``k`` to ``control`` in cycle ``H + 5 + k``. A register write (a clear, an
activation or a switch push) is requested at the JTAG side of the arbiter in
cycle ``H + 3 + k``, so that ``control`` takes it in ``H + 4 + k``. A flush
writes the resync request first, holds back the case's periodic pulses and
drives a sync pulse on sample ``H + 1 + k``, whose ``epoch_start`` falls in
``H + 3 + k``. Either event then acts from word ``k`` on. The testbench logs
the header cycle, the event and every word that ``control`` is offered, with
its refusal.

``check_host.py`` requires for each event that it was placed as planned
(``control`` took the write in ``H + 4 + k``, or after the last word of the
block when the JTAG hold kept it back, and ``epoch_start`` fell in
``H + 3 + k``), and that the block was written whole (every word offered
once, in consecutive cycles, none refused) or refused whole (the first word
offered alone and refused), as the step's expected result says, with that
result in the answer. A step expecting result 0 puts its words into the
model's table, so the frames of the bank after its activation show what was
written. On the RTL of commit 5f69824 ``weight_block_clear`` and
``weight_block_flush`` pass, because the executor ended a block at its first
refused word, and ``weight_block_in_flight`` fails: 15 of the 40 words of the
first block and 2 of the 16 of the second were written under result 2, and
the frames of bank 0 differ from the model. Each case also fails on a planted
fault of the present RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault planted
     - Failing checks
   * - a refused word does not end the block (the crossing mutant
       ``block_not_stopped``)
     - ``weight_block_flush``: the words after the flush written under result
       2 in three blocks, frames of bank 0; ``weight_block_clear``: the block
       waits on its refused first word behind the held clear and is never
       answered
   * - a clear leaves the bank counts of the queue in place
     - ``weight_block_clear``: the block with the clear before its first word
       refused
   * - the bank names follow a clear or a new epoch one cycle late
     - ``weight_block_flush``: the block with the flush acting from word 0
       refused (``weight_block_clear`` passes, because the first word waits a
       cycle for the clear in the arbiter's slot)
   * - no refusal for a pending activation
     - ``weight_block_in_flight``: 14 of 40 words written under result 2
   * - the first word does not wait for the register port
     - ``weight_block_in_flight``: 2 of 16 words written under result 2

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

The counterexamples of the beam switching model (``tests/cases/host/
beam_switching_*.txt``) are replayed by the case step ``switch_trace`` of
``scripts/host_traffic.py``. A host command takes several microseconds to reach
``control`` and a frame lasts 160 ns, so the replay is made in kind rather than
edge by edge. Frame numbers of the trace count from a base 100 frames ahead of
the host's view of the current frame. A command whose answer the trace places
after a reset, a sync or a retransmission loses its response, and the resets
and the resync are made 5 us and 9 us after the request is sent. The host port
is always reset with them, so that the retransmission is executed again
rather than answered from the port's cache. A sync that comes before an answer
without a retransmission is made before the command, which still names the
epoch in force before it. Setting ``s`` is bank ``s`` with the case's pointing
pair ``s``. After each trace the host waits until the last entry's frame has
passed and clears the queue. The outcomes are judged by the switch model, and
the case names three applied entries, one refused entry and two flushed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trace
     - Replayed as
   * - ``early_apply``, ``late_apply``
     - one entry, applied on exactly its frame
   * - ``named_bank_written``
     - a weight word to bank 1 while an entry naming bank 1 is queued and
       bank 0 is in force, refused
   * - ``stale_epoch_accepted``
     - a resync, then a schedule naming the epoch before it, refused as
       stale and counted in SWITCH_REFUSED
   * - ``skip_before_stale``
     - one entry queued, response lost, array and host port reset, the
       retransmission refused as stale with one accepted and not counted
   * - ``stale_on_first_entry``
     - two entries queued, response lost, host port reset and a resync, the
       retransmission refused as stale with two accepted and not counted, the
       two entries flushed
   * - ``no_sync_after_reset``
     - host port and array reset, then an activation, answered after the
       first boundary of the epoch that the next sync pulse starts

The other eight traces need an event placed on a given cycle relative to a
boundary or a head compare, which the host cannot do. They are replayed on
their cycles by the unit testbenches (section Beam switching unit testbench),
and so is ``stale_on_first_entry`` with its sync between the two skipped
entries, which the top level makes before the retransmission:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trace
     - Event the top level cannot place
     - Replayed by
   * - ``activation_on_entry``, ``activation_lost_on_entry``
     - a host activation that arrives in the single frame before the
       entry's boundary, so that it is pending on that boundary
       (``switch_host_activation`` reaches the same state behind sixteen
       consecutive entries)
     - ``switch_tb``, ``switch_trace_activation_on_entry`` and
       ``switch_trace_activation_lost_on_entry``
   * - ``activation_survives_port_reset``
     - a host port reset between the arrival of an activation and the next
       boundary, less than one frame later
     - ``switch_tb``, ``switch_trace_activation_survives_port_reset``
   * - ``count_per_command``
     - two entries of one command checked in the same frame ``F``, the second
       exactly ``2**43`` frames after ``F``, so that it is too late and the
       first is not
     - host path testbench, ``trace_count_per_command``
   * - ``held_change_dropped_by_later_entry``, ``pointing_lost_on_entry``
     - a POINTING write from the host inside the frame before an entry's
       boundary, so that it is held (``switch_held_changes`` places the
       write through the register port instead)
     - ``switch_tb``, ``switch_trace_held_change_dropped_by_later_entry`` and
       ``switch_trace_pointing_lost_on_entry``
   * - ``short_lead``
     - a schedule checked in the frame just before T - 1, which needs the
       check cycle relative to the compare
     - ``switch_tb``, ``switch_trace_short_lead``
   * - ``slot_bank_written``
     - a weight word taken in the cycles between the head compare and the
       boundary, while the entry is in the slot
     - ``switch_tb``, ``switch_trace_slot_bank_written``
   * - ``stale_on_first_entry`` (BS-6)
     - a sync between the executor's skips of two entries of a
       retransmission
     - host path testbench, ``trace_stale_on_first_entry``

``run_case.py --checker`` runs the checker on the ideal output of
``switch_refusals``, ``switch_held_changes`` and ``switch_resync`` and on
copies with one planted fault each: an entry applied a frame late, a switched
bit on the frame after T, a wrong SWITCH_RESULT, a wrong SWITCH_APPLIED, an
epoch count one high in the headers, idle frames with epoch count 0, a held
change applied on the entry's frame, and a flush that does not set EVENTS bit
12. The negative controls of ``switch_scan`` and ``switch_stale_retransmission``
change the last read of SWITCH_APPLIED or SWITCH_REFUSED and the first answer
to a schedule switch of a real run, and the checker must reject each.

The boundary at which a push is checked is placed at the top level only to
within the three cycles above. The exact cycle of the decision, and a
POINTING write or activation on every cycle before and on a boundary, are left
to the unit testbench of ``control``. The cut points of ``switch_host_retransmit``
are found by the host while the case runs, so the case fails when the search
does not reach every count it names.
