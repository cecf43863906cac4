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
       attempts surviving. Its run ``fill`` fills the answer FIFO of the
       crossing alone, which the executor never does, and checks
       ``answer_ready`` at 512 entries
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
       bit-exact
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
The host port cannot be used for the setup because the netlist has the full
PHY reset (2^20 cycles) and hold-off (2^21 cycles), which would take about 25 ms
of simulated time.

The case ``netlist_smoke`` covers power-on, PLL lock, the training and alignment
of both converters, the first sync and at least 300 valid frames of both beams
from steering weights in bank 1. It passes only if every check of the top-level
checker passes, which includes every frame bit-exact against the model, and if
each setting that the setup writes (CONTROL, POINTING, OUTPUT_SHIFT and the
alignment delays) reads back as written. The case also runs on the RTL in
``make sim``. On commit 8201cf1 it passes on the netlist of commit 2524cea with
451 frames of every element valid, all bit-exact, and the same slot timing as
the RTL (runs/2026-12-21-netlist-smoke).

``scripts/netlist_smoke.py --planted`` inverts the INIT of one LUT4 in a copy of
the netlist and runs the same case. The LUT4 is the first, in name order, that
drives the D input of a flip-flop of a beamformer's output register
(``beamformer.out_i``). The planted build starts from the clean build where one
exists, so only the C++ files that change are compiled again, and the run fails
at once if no generated file changes, which means that Verilator removed the
LUT4 as dead logic. The run passes only if a beam check fails.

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

Beam switching unit testbench
-----------------------------

``switch_tb`` drives ``control`` alone through its register port, the board
sync, the host activation and weight ports and the executor's entry port, and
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
       and pass again once the entries naming the bank are applied or cleared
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
counted in SWITCH_REFUSED.

A head compare that falls in a sync cycle loads the slot in ``control``, which
flushes it on the next edge, but not in the model, which empties its queue in
the sync cycle. A POINTING write in the cycle after such a sync cycle would be
held by ``control`` and taken by the model. No test writes POINTING there.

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
boundary or a head compare, which the host cannot do:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trace
     - Event the top level cannot place
   * - ``activation_on_entry``, ``activation_lost_on_entry``
     - a host activation that arrives in the single frame before the
       entry's boundary, so that it is pending on that boundary
       (``switch_host_activation`` reaches the same state behind sixteen
       consecutive entries)
   * - ``activation_survives_port_reset``
     - a host port reset between the arrival of an activation and the next
       boundary, less than one frame later
   * - ``count_per_command``
     - a boundary between the checks of two entries of one command, so that
       the second is too late
   * - ``held_change_dropped_by_later_entry``, ``pointing_lost_on_entry``
     - a POINTING write from the host inside the frame before an entry's
       boundary, so that it is held (``switch_held_changes`` places the
       write through the register port instead)
   * - ``short_lead``
     - a schedule checked in the frame just before T - 1, which needs the
       check cycle relative to the compare
   * - ``slot_bank_written``
     - a weight word taken in the cycles between the head compare and the
       boundary, while the entry is in the slot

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
