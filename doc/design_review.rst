Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan and the requirements. The plan of the host
port, the Ethernet to array crossing, the snapshot buffer, the power monitor
and the converter SPI engine was reviewed in the same way while those units
were being built (DR-24 to DR-31), and a reading of the converter port and the
top-level checker gave DR-17 to DR-23. A reading of the whole image, with its
known weaknesses, gave DR-32 to DR-39: DR-32 comes from place and route runs,
DR-33 from edge-accurate models of the X2 gearing, and the others from the
host executor, the snapshot buffer, the capture crossing and the RGMII
receiver. Simulating converter B's two edge clocks restarting one edge apart
gave DR-41 and DR-45, and the release runs gave DR-42 to DR-44 and DR-46
to DR-51. A reading of release 1.0 and its known issues gave DR-52 to DR-57, and
the place and route and release runs of the switching image gave DR-58 to
DR-66. A reading of release 1.1 gave DR-67 to DR-74, and a reading of the
head after it DR-75 and DR-76, and the release run of 1791175 DR-77. The plan
of timestamped beam switching was reviewed in the same way before its RTL,
which gave BS-1 to BS-5, and its protocol model, its unit testbench and the
synthesis of its RTL gave BS-6 to BS-10. Each row gives a failing case, its severity, the fix
now in the design and the test or run that covers it. Where a test is still
missing, the last column says so. The cases are in ``tests/cases`` and run in the top-level
testbench, and the models are the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A 300 MHz clock at 90 degrees taken from CLKOS2 or CLKOS3 has no
       dedicated route to a right-side edge clock, so the forwarded clock pair
       would pass through fabric with an unbounded delay against a 1.67 ns bit.
     - CLKOP (0 degrees) feeds one bank 3 edge clock and its CLKDIVF for the
       data, CLKOS (90 degrees) feeds the other edge clock and CLKDIVF for the
       clock pair, CLKOS2 is the zero-delay array clock and CLKOS3 the array
       clock at 90 degrees. The placer puts the data on ECLK1 and CLKDIVF R1.
     - the routed clock site list of every full run (``clock_sites.txt`` from
       ``flow/clock_sites.py``: CLKOP and CLKOS drive the bank 3 ECLKSYNCB
       cells directly) and the top-level checker's test that the link clock
       edges are centred on the data bits
   * - DR-2
     - high
     - The write pointer moves on 150 MHz edges and is sampled at 100 MHz, so
       with a DCO 0.83 ns from an array edge both the 0 and 180 degree samplers
       sit 0.83 ns from a write edge.
     - Four sampling phases, leaving at least 2.08 ns with the gearbox pattern
       and 1.25 ns in any case.
     - case ``dr02_phase_sweep`` (each converter's ``tpd`` stepped over 20 ns
       with resets, constants pinned by the specification's rule); the
       converter timing table in the specification
   * - DR-3
     - high
     - Choosing the sampling phase again at each lock lets 40 ps of drift near
       a tie move one converter's elements by a sample and the latency by
       10 ns.
     - The phase is held through retrains, array resets and resyncs, with a
       phase alarm in the guard band (see DR-13 for where the phase comes
       from).
     - cases ``dr03_retrain_tie`` (converter A retrained after drifting next
       to a tie, same sample index and latency) and ``dr03_phase_alarm``
   * - DR-4
     - high
     - A one-sided reset of a Gray-pointer buffer leaves the other side with a
       false occupancy, so commands are replayed.
     - Every dual-clock buffer is reset as a unit and neither side leaves reset
       until both pointers are clear.
     - bank activation model (mutant ``one_sided_reset`` caught) and case
       ``domain_resets`` for the capture, array and output domains; the
       Ethernet-domain test waits for the host port
   * - DR-5
     - high
     - A toggling bank swap replayed after an Ethernet reset runs twice, and a
       fixed last sequence number after reset rejects every later request.
     - Every command is idempotent, writes name their bank, writes to the
       active bank are refused, the next request after a reset is new, and a
       rejection carries the expected number.
     - command protocol model (mutant ``toggle_activation`` caught) and the
       host cases in ``tests/cases/host``; the replay test after an Ethernet
       reset waits for the host port
   * - DR-6
     - high
     - An array reset returned bank select and pointings to zero, so beams ran
       from a half-loaded bank flagged valid.
     - Configuration registers are reset only at power-on.
     - case ``domain_resets`` (bank, pointings and shifts read back after an
       array reset in mid-traffic)
   * - DR-7
     - medium
     - An epoch pulse crossing to the output clock, or the CLKDIVF reset
       release caught on either of two edges, moves the slot by one output
       cycle between builds or resets.
     - No pulse crosses; the divider phase is checked from the array side and
       corrected with ALIGNWD, and the slot counter starts on an even epoch
       cycle.
     - case ``dr07_divider_start`` (divider catching the release late and
       early, slot end time identical), the output unit test
       ``divider_phase``, and the crossing check of every full run (run and
       word-shift paths 1.514 ns and the output toggle 0.973 ns against
       1.83 ns on seed 1)
   * - DR-8
     - medium
     - A resync one sample late puts the epoch on an odd array edge, half an
       output cycle off the output grid.
     - Syncs off the epoch are ignored unless a resync is requested; a resync
       restarts the output and shifts the serializer word by two bits on an odd
       epoch.
     - case ``dr08_resync_late`` (slot end time identical to the
       picosecond)
   * - DR-9
     - medium
     - Weight blocks assumed in thirds of the die are up to 60 columns from
       their multipliers with one register stage.
     - Floorplan by DSP and EBR rows, and two register stages on the weight
       path with addresses issued early.
     - out-of-context beamformer at 147.3 to 171.3 MHz on four seeds (target
       133 MHz) and the full place and route of commit d31f772 with its
       placement picture; the weight blocks are placed by nextpnr without the
       row floorplan, which is not yet needed on the committed seed
   * - DR-10
     - medium
     - The latency estimate used a typical alignment delay and left out corner
       turns, frame accumulation and the last bits of the slot.
     - Latency is defined pin to pin with every stage at its worst case.
     - case ``dr10_latency_max_delay`` (1.354 to 1.357 us pin to pin at
       alignment delay 15 and ``tpd`` 3.5 ns)
   * - DR-11
     - medium
     - A full weight bank cannot be loaded in 1.2 ms with one request
       outstanding.
     - The figure is 92 requests, 2.90 ms plus 92 host turnarounds, as
       derived in the Interface, section Host command protocol.
     - case ``host_weights_full`` (2.987 ms measured against 2.986 ms with a
       1 us turnaround)
   * - DR-12
     - medium
     - The retrain budget left 43 us for detecting a lost converter.
     - Detection within 10 us, training within 250 us, sync period at most
       655.36 us, 916.64 us in all.
     - cases ``dr12_dco_loss`` (2.56 us sync period) and
       ``dr12_full_length`` (655.36 us sync period, full training dwells,
       loss placed so the retrained converter waits almost a full period:
       valid again 802.906 us after the loss, converter B bit exact
       throughout)
   * - DR-13
     - high
     - At power-on each converter picks its own capture phase near a tie
       (write gap centred 8.70 ns after the array edge for A, 8.80 ns for B),
       so one picks 270 degrees and the other 0 degrees, and B is read one
       write earlier than A. The elements then differ by one sample and the
       latency can move by 10 ns between power cycles.
     - The capture phase and sample offset of each converter are image
       constants derived from the assumed converter timing in the
       Specification, Converter lanes, applied before the first alignment; the
       measured phase only drives the alarm.
     - case ``power_on_tie``
   * - DR-14
     - high
     - When a converter's bit clock stops, its buffer runs dry in 0.16 us, but
       the elements are invalidated only by the clock supervisor up to 10 us
       later, so about 50 frames carry bad data marked valid, and the
       treatment of the failed elements until they rejoin was unspecified.
     - The first missing sample or frame clock error invalidates the
       converter from that sample, zeros enter the filterbank, the DC
       estimate is frozen, and the elements are muted until their windows
       refill after realignment.
     - cases ``dr12_dco_loss`` and ``loss_frame``
   * - DR-15
     - medium
     - After an ALIGNWD correction of a divider that caught its reset release
       one edge late, a slot counter started at the first output edge runs
       one output cycle late.
     - The slot counter is held until the divider phase is correct and then
       started on an even epoch cycle over the related-clock path.
     - case ``dr07_divider_start`` and the output unit test
       ``divider_phase``
   * - DR-16
     - medium
     - A restarted host program whose first sequence number equals the last
       one used gets the cached response of the previous run, and its command
       is silently not executed.
     - Every request carries a session number chosen at each host start; the
       cached response is returned only when session and sequence number both
       match, and the first request of a new session is new.
     - command protocol model (mutant ``sequence_only`` caught, cases
       ``command_protocol_sequence_only`` and
       ``command_protocol_restart_without_wait``) and the top-level case
       ``host_protocol``, which runs every command protocol counterexample
       through the RGMII pins and restarts the host with its last sequence
       number
   * - DR-17
     - high
     - Every DELAYF of a converter took the tap found on the frame clock, so
       nothing was deskewed between lanes. With each data lane 0.6 ns from
       its frame clock (the assumed limit, both signs) and 0.6 ns of eye
       closure, all 528 frames with valid elements carried bit errors while
       marked valid.
     - Each lane trains its own delay against the converter's ramp test
       pattern, which training sets through the converter SPI engine, and
       takes the eye whose centre is nearest the frame clock's. The assumed
       skew and the margins are in the Specification, section Lane
       training.
     - case ``lane_skew_limit`` (failing on the shared tap, recorded in
       runs/2026-12-21-lane-skew-limit), capture unit testbench
   * - DR-18
     - medium
     - A retrain whose first pass fails took about 283 us against the
       250 us training bound.
     - The budget is derived again for two passes: detection 0.70 us,
       divider restart 2.75 us, two passes 279.54 us, sync wait 656.00 us and
       refill 1.28 us, 940.27 us in all.
     - cases ``first_pass_fail`` (frame clock errors through the first pass)
       and ``first_pass_no_ramp`` (the converter ignores the first test
       pattern write)
   * - DR-19
     - high
     - A write edge drifting across the held capture phase past the guard
       band made the converter realign one sample off, marked valid (576
       frames wrong).
     - The crossing tracks on which side of the held sampling instant the
       nearest write edge lies. A change of side holds the converter
       unaligned (TRAINING bit 13) until CAPTURE is written with another
       value or the image is powered on again.
     - case ``drift_past_phase``, capture unit testbench
   * - DR-20
     - medium
     - The checker did not itself check the detection and training bounds,
       so a shorter training could make a case weaker without a failure.
     - The checker reads both bounds from the Specification's retrain
       table, checks every loss, and requires the rejoin on the first sync
       pulse after the lock (or the pulse a case names).
     - checker self-test faults ``detection``, ``training``,
       ``short_training`` and ``rejoin_pulse``
   * - DR-21
     - low
     - The activation check failed before a late first epoch, so cases set
       their first sync pulse early.
     - The check allows the activation to wait for the first epoch.
     - case ``late_epoch``, checker self-test fault ``activation_pending``
   * - DR-22
     - low
     - The ramp pattern check was tested only in its unit testbench.
     - A top-level case runs the check with a clean ramp and planted errors
       on one element of each converter.
     - case ``pattern_check``
   * - DR-23
     - medium
     - The capture phase and sample offset were derived with ideal clock
       trees.
     - Derived again with the routed delays of the committed seed's run of
       commit d31f772 added to the board figures. The margins to the nearest
       write are 1.88 ns (A) and 2.08 ns (B), so the constants stay. nextpnr
       gives the clock trees, ECLKSYNCB, CLKDIVF, DCCA and PLL zero delay,
       so the derivation is partial.
     - Clock and reset plan, section Capture phase margin; open for the
       clock network delays
   * - DR-24
     - high
     - The replay key was kept from the moment a command passed its checks,
       and a replay skipped every side effect. A register write of EVENTS and
       then RESET, cut after the first access by an array reset (a JTAG
       write of RESET bit 2 winning the arbiter), was answered as replayed on
       retransmission and the converter was never retrained.
     - The key is kept with a count of the operations the command performed
       (register accesses granted, weight words landed, the activation taken
       at its boundary, the arm). A replay performs again only the
       operations at or after the count, and answers 4 only when it skipped
       one.
     - host crossing unit testbench, check ``replay_rule`` (planted fault
       ``replay_skips_all``), case ``host_side_effects``
   * - DR-25
     - medium
     - A replay repeated every write that was not on the side-effect list,
       so a replayed activation undid a JTAG activation made in between, and
       a replayed POWER_FRAMES write ended a power period a second time.
     - Every performed write is skipped on replay (DR-24); reads are repeated
       without their clear-on-read effect.
     - check ``replay_rule`` (planted fault ``replay_repeats_writes``) and the
       directed replay of an activation after a JTAG activation
   * - DR-26
     - medium
     - A JTAG WEIGHT_Q write or activation in the middle of a host weight
       block lost a word or left the bank half written and active.
     - The arbiter holds the JTAG master while the executor writes a weight
       block, at most 365 array cycles; the JTAG bridge waits on the hold
       instead of refusing.
     - check ``jtag_hold`` (planted faults ``no_jtag_hold`` and the bridge's
       hold mutant)
   * - DR-27
     - medium
     - Training wrote 0x00 to the converter's test-pattern register at its
       end, overwriting a ramp that the host had set, and a request level
       frozen by a stopped bit clock could block the SPI bus.
     - A shadow of the register is written back at the end of training, a
       host write during training updates only the shadow, the request is
       masked while the bit clock is absent, and a command waits for at most
       one training write.
     - control unit testbench, checks ``spi_shadow``, ``spi_clock_present`` and
       ``spi_wait``
   * - DR-28
     - medium
     - A power period ended by an event in the middle of a beam frame would
       hold half a frame, and frames in the pipeline at a new epoch had no
       defined period.
     - Already in the design: a frame counts only when all 16 of its beam
       samples reach the monitor, a POWER_FRAMES write ends the period at a
       frame boundary three frames later, and frames of the old epoch that
       complete on or after the sync cycle are dropped.
     - snapshot and power unit testbench (early end by a POWER_FRAMES write,
       a new epoch with stale frames in flight, an array reset in mid-frame)
   * - DR-29
     - low
     - An immediate snapshot arm taken before the epoch would be cut by the
       epoch's arrival.
     - Already in the design: an arm taken with no epoch waits for the
       epoch and is not cut by it.
     - snapshot and power unit testbench (immediate arm before the epoch)
   * - DR-30
     - low
     - A snapshot read command that started while the buffer was storing
       returned words of two captures.
     - A read command waits until storing has ended, at most 4,104 array
       cycles.
     - check ``snapshot_storing`` (planted fault ``read_during_storing``)
   * - DR-31
     - low
     - The full-bank load figure of 91 requests and 1.5 ms was optimistic: a
       block write cannot cross beams, and the parser reads the stored frame
       before the copy into the command FIFO.
     - Restated from the design: 92 requests, 2.90 ms plus 92 host
       turnarounds (DR-11).
     - case ``host_weights_full``: 2,987.1 us measured against 2,986.3 us
   * - DR-32
     - medium
     - Seed 2 of commit 191275f missed the array clock at 88.79 MHz on beam 1's
       weight-to-multiplier path (11.26 ns from ``weight_re`` through the
       multiplier), and the seeds of commit 0d2ba46 that met it left little
       margin (101.54 to 106.15 MHz) for the growth of timestamped beam
       switching.
     - The weights are registered a second time with a multiplier as the only
       load, and the block merge shares its register with the pre-adds, so
       ``BEAMFORMER_LATENCY`` stays 13. The filterbank's coefficients and the
       host crossing's space flag and command offer were pipelined in the same
       way.
     - beamformer unit testbench (bit-exact, latency 13), the CI cases,
       ``nominal``, ``dr10_latency_max_delay`` and ``domain_resets``, the
       out-of-context beamformer, and the four-seed run of commit b7e0274
       (``runs/2026-12-21-margin-b7e0274``): no beam weight path in the worst
       ten of seed 2, which fails the array clock at 98.99 MHz on a
       filterbank operand path; the release run of commit 6246e64
       (``runs/2026-12-21-release-6246e64``): Ethernet clock 154 MHz on every
       seed, array clock 101.25 and 104.36 MHz on seeds 1 and 4 and
       98.78 MHz on seed 3 (filterbank operand), so the array margin is
       still not shown
   * - DR-33
     - high
     - The nine ODDRX2F of the output left reset with STOP tied low and their
       reset released from ``output_clk``, and the IDDRX2F of both converter
       ports left reset from the capture clock after their edge clock had
       restarted, so each cell could take its release on another edge clock
       edge. A cell one edge clock cycle away from its divider
       moves every word by two bits: with the DDR models releasing each cell
       on one of four edges, case ``nominal`` failed the check code of 1,386
       of 1,422 slots and no converter aligned.
     - Every gearing group leaves reset inside a stop of its edge clock, run
       by a sequencer on the array clock (the clock supervisor for each
       converter, ``edge_clock_start`` for the output data and the forwarded
       clock) on every reset that reaches it. A wrong output divider phase is
       corrected by restarting the edge clock on the other array cycle parity
       instead of ALIGNWD, which would slip the divider against the
       ODDRX2F (this replaces the ALIGNWD correction of DR-7 and DR-15).
     - case ``gearing_resets`` (every reset in turn, a late edge clock restart
       at every output start), the check that no divider or gearing cell left
       reset on a running edge clock in every case, the ECP5 model self-test
       and ``runs/2026-12-21-gearing-reset``
   * - DR-34
     - medium
     - The replay key and its count, cleared only at power-on, were written
       from executor logic that the array reset clears asynchronously. A
       reset inside the setup window of the edge that takes a key or counts
       an operation could leave a key of mixed bits or a wrong count, so a
       retransmission could skip operations never performed or repeat one.
       With the reset just before the key write the key stayed at the earlier
       command's with 3 done, with it just after the edge it was the new one
       with 0 done.
     - The take and each counted operation are registered in one flop outside
       the array reset, with a copy of the command key, and the key is written
       from these on the next edge, so a cut decision settles whole. The
       arbiter's slot and the count flop still sample the grant separately
       (Clock and reset plan, section Resets).
     - crossing testbench run ``reset_cut`` (check ``key_cut`` over edges -4 to
       +4 of the key write, register write and weight block, with the replay
       checked after each; planted fault ``key_from_reset_logic``)
   * - DR-35
     - medium
     - A capture armed at a trigger index before a snapshot read command
       started storing when the index came during the read, and a read that
       crossed from element 0 into element 1 returned words of the new
       capture for element 1 (290 of 980 samples wrong in
       ``host_snapshot_race``).
     - Storing does not start while a read command executes. The capture
       starts at the first eligible sample after the read and FIRST reports
       it. A second bank does not fit, because one capture fills all 24
       blocks.
     - snapshot unit test ``snapshot_race`` and case ``host_snapshot_race``
   * - DR-36
     - low
     - A write edge that drifted across the held capture phase held the
       converter invalid with only TRAINING bit 13 to show it, outside the
       1 ms rejoin without the specification saying so, and a write of the
       held CAPTURE value did not release it.
     - EVENTS bits 10 and 11 are set by the crossing, the specification
       states that the event lies beyond the assumed drift (1.88 ns against
       0.5 ns) and outside the unaided rejoin, and every CAPTURE write pins
       the phase again.
     - case ``drift_past_phase`` (TRAINING_A and EVENTS read after the
       crossing and after the pin), control unit check ``phase_crossing``
   * - DR-37
     - medium
     - The receive window holds only while the RXC network delay less the data
       input delay lies between -0.80 and +0.90 ns. nextpnr gives the global
       network no delay, so the figure is unknown until the first board, and a
       board outside the window would lose every frame with no way to move the
       data short of a new image.
     - A DELAYF on RX_CTL and each RXD input, set from RGMII_DELAY through a
       bus synchronizer and a stepper on ``rgmii_rxc``. The default of 64 taps
       (1.6 ns at the assumed 25 ps per tap) leaves the setting 1.6 ns of
       correction either way, for a network delay of -0.80 to +4.08 ns at tap 0.
     - case ``rgmii_receive_delay`` (frames lost at the default tap, answered
       after RGMII_DELAY is written through the JTAG register path), MAC unit
       check ``input_delay``. The budget's delay figure is still not measured.
   * - DR-38
     - low
     - A short good frame arriving while both receive frame buffers were full
       behind a slow consumer was counted as too long, so HOST_COUNTERS could
       not tell a lost frame from an oversize one.
     - Such a frame is counted in HOST_COUNTERS_8 (``0x05C``) alone, whatever
       its length, and HOST_COUNTERS_3 counts only frames above 1,522 bytes.
     - case ``host_frames`` (a 1,600-byte frame and an overrun behind a long
       echo request, each count checked exactly), MAC unit check
       ``count_overrun``, host port unit check ``counter_crossing``
   * - DR-39
     - low
     - The top-level testbench shortens the hold-off after a host port reset
       to 4,096 cycles and the PHY reset to 64, so neither was simulated at
       its real length of ``2**21`` and ``2**20`` cycles.
     - No change to the design. The host port runs with its real counts in a
       unit testbench of its own.
     - ``timer_tb`` in ``tb/unit/host``: checks ``phy_reset_count``,
       ``hold_off_drop`` and ``hold_off_end``
   * - DR-40
     - high
     - The five Gray pointers of the host crossing and the receive buffer
       write pointer were cleared in their synchronizer first stages outside
       Run or while ``read_clear`` was high. Synthesis built each clear as a
       LUT4 in front of the first stage, so a first stage could sample a
       changing pointer through a gate that its own clear was switching, and
       the crossing check failed 55 first stages and with them the place and
       route run of every seed.
     - Every pointer first stage, the receive buffer read pointer's included,
       loads its source on every edge with no clear or enable, and only the
       second stage and the converted count are held at zero outside Run.
       The handshake order leaves at least one clean sample, two for the host
       FIFOs and the write pointer, between a sample taken during a clear and
       the first load of a second stage (Clock and reset plan, sections
       Crossings and Reset as a unit).
     - the synchronizer part of the crossing check on the synthesized
       netlist (all first stages pass), the check ``clear_settled`` of the
       crossing unit testbench (the edge order of the host FIFO clear), the
       MAC unit testbench, the host and RGMII receive top-level cases, the
       bank activation model with first stages that sample outside Run, and
       ``runs/2026-12-21-pointer-first-stages``. No simulation takes a mixed
       pointer sample, so the second stage clear itself is covered by the
       edge count only, and place and route was not run on the fix.
   * - DR-41
     - high
     - Converter B's lane and frame clock ECLKSYNCB take one STOP through
       separate routes and synchronizers. When they restart one edge apart,
       the frame clock's IDDRX2F works two bits off the lanes and every
       training pass fails. A failed pass does not restart the edge clocks,
       so converter B stays unlocked until the host resets it: in case
       ``frame_edge_apart_b`` on commit 5eb5676 it did not lock in the
       1,049 us after the capture reset whose restart landed apart.
     - Fixed in commits 918d5bf, c24cfd8 and 6b29632. A failed pass holds a
       restart request until the capture reset, and the clock supervisor takes it
       through a synchronizer into its lost state, so the edge clocks are stopped,
       the divider and IDDRX2F leave reset inside the stop and the clocks
       restart before the next pass. The pass count survives the reset. The
       retrain budget gains 2.84 us per failed pass (943.11 us for two
       passes). Because every STOP release falls at the same phase of the bit
       clock in the device, each failed pass also toggles a release phase
       bit, which drops STOP on the falling edge of the array clock half a
       cycle earlier, half a bit clock period away, so a split cannot repeat
       on the next restart while the two STOP routes differ by at most
       1.00 ns (held by the crossing check) and the assumed terms stay within
       0.67 ns (Clock and reset plan, section Capture groups).
     - case ``frame_edge_phase_b``, whose frame clock restarts late exactly
       when the release falls less than 800 ps before the sampling edge: with
       the RTL of commit f7615d2 every restart after B's capture reset split
       again and B never locked; on commit 6b29632 the second pass locks
       246.91 us after the reset and B rejoins, all frames bit-exact, and the testbench
       asserts the release edge and the glitch-free phase change
       (``runs/2026-12-21-split-phase``). Case ``frame_edge_apart_b``, which
       draws a split at random per release whatever its phase, still takes
       three passes on commits c24cfd8 and 6b29632 (360.79 us, over the bound
       of 285.13 us) and rejoins within 1 ms, so it still fails that check
       (``runs/2026-12-21-split-restart``). ``first_pass_fail`` and
       ``first_pass_no_ramp`` read two passes in TRAINING_A. The STOP route
       check has been run only on the routed seeds of commit 6246e64 (at most
       0.42 ns), not on a routed design of this RTL.
   * - DR-42
     - medium
     - On seed 3 of the release run of commit 6246e64 the array clock missed
       at 98.78 MHz on the path from ``filterbank.row[4].operand[0][47]`` to
       ``filterbank.row[4].product[0][107]`` (slack -0.12 ns, across 57% of
       the die width). The row's operand and product registers were placed
       together and its MULT18X18D far away, so one cycle held the route out,
       the multiply and the route back. Seed 4 had rows 6 and 3 on the same
       kind of path in its worst ten.
     - Each product is registered a second time. The first register is the
       MULT18X18D output register on ``array_clk`` (``filter_multiplier``,
       no input or pipeline register), the second a fabric register
       beside the adder tree. This removes the 1,920 fabric flip-flops that
       first held the products (commit 284d975), each the only load of a
       multiplier output. The requantization gives up its register to keep
       ``FILTER_LATENCY`` at 8: rounding and clamping share one cycle, with
       the range tested on the sum in half output steps beside the rounding
       add.
     - DSP unit testbench, bit-exact with latency 8 in Verilator and Icarus,
       the CI cases (slot end 1,290,001 ps in all nine), a proof that the new
       requantization equals the old for every reachable sum, and the
       out-of-context filterbank at 143.14 and 144.11 MHz on seeds 1 and 2
       against 133 MHz, all on commit 284d975, where commit f7615d2 reached
       150.11 and 145.20 MHz (``runs/2026-12-21-filter-register``). With the
       multiplier's register, on commit 579e82a: the same unit testbench and
       CI cases pass, the filterbank has 7,412 flip-flops instead of 9,332
       and reaches 137.46 and 138.48 MHz out of context on seeds 1 and 2,
       and nextpnr times the multiplier as registered. In the full device the
       fabric form routed on four seeds of commit ce10e74 without a
       filterbank multiplier path in any worst ten, and the multiplier form
       on seed 2 of the 3138d7f release run (103.50 MHz, no filterbank path
       in the worst ten); seed 3 of that run did not finish routing, so the
       seed 3 placement of the miss is not shown closed
       (``runs/2026-12-22-seeds-ce10e74``, ``runs/2026-12-22-release-3138d7f``)
   * - DR-43
     - medium
     - Out of context the snapshot buffer reached 131.87 MHz against its
       133 MHz target in the release run of commit 6246e64. The worst path
       ran from the DP16KD read output of an element memory (4.26 ns from
       clock to output) through the OR across the eight element memories into
       ``read_data``, 7.58 ns with 2.96 ns of routing.
     - Commits 2c4a91a and c98d174. Each element's read output is registered
       beside its memory before the merge, so a snapshot read returns three
       cycles after its enable. The executor's return pipe has four stages, a
       power monitor read enters it one stage later, and the answer queue has
       eight entries so that reads still issue one per cycle with every word
       in flight reserved.
     - out-of-context figures of ``runs/2026-12-21-snapshot-read-register``
       (``snapshot_buffer`` 160.26 MHz, ``host_path`` 163.96 and 172.56 MHz on
       commit c98d174), the snapshot unit testbench's read check, the crossing
       unit testbench, cases ``host_snapshot``, ``host_snapshot_full``,
       ``host_snapshot_race`` and ``host_power``. The full image was not
       placed and routed with the fix.
   * - DR-44
     - medium
     - In the release run of commit 6246e64 the worst array clock paths of
       seeds 1 and 4 started at the board sync I/O register, fixed by the pin
       plan at X126/Y89 on the right edge, and ended in the epoch logic of
       ``control`` 61% and 57% of the die width away, with 0.12 ns and
       0.42 ns of slack at 100 MHz. The I/O register drove the epoch
       counter, the schedule and every unit that follows the epoch. On seed 1
       the weight refusal count, whose 33-bit carry selected all 32 flops,
       had 0.29 ns.
     - Commits aad7299 and 7e19eb1. The I/O register drives only a register
       in the fabric, so every unit learns of the sync cycle ``S`` in
       ``S + 1`` and makes up the cycle there (Microarchitecture, section
       Epoch and schedule). Counters restart at 1, and whatever a unit did
       in ``S`` for the old epoch is undone in ``S + 1``. The filterbank
       drops a frame start of the old epoch from its frame marker. The
       refusal count's carry sets a sticky flag that a read turns into all
       ones.
     - the control unit testbench, the lockstep testbench against the
       control of f7615d2 with the pulse a cycle later (also through the
       refusal count's saturation), the CI cases and the cases
       ``full_rate_2ms``, ``dr02_phase_sweep``, ``dr03_phase_alarm``,
       ``dr08_resync_late``, ``drift_past_phase``, ``late_epoch`` and
       ``gearing_resets`` with pin captures identical to commit f7615d2, and
       place and route of seed 1 (``runs/2026-12-21-sync-register``). Seed 1
       of aad7299 failed the array clock (94.82 MHz) on the fabric register's
       paths into the filterbank, which 7e19eb1 removes; its path into the
       host executor through ``frame_bank`` is changed in commit 57e96cf to
       decode the refusal for both banks with the sync as the last gate. On
       seed 2 of the 3138d7f release run the I/O register is in no worst
       path, but the fabric register, placed beside control, leads the worst
       array path into the output sequencer across 65% of the die (0.34 ns),
       so a copy of it per unit is still needed
       (``runs/2026-12-22-release-3138d7f``).
   * - DR-45
     - high
     - Case ``frame_edge_apart_b`` failed in the release run of commit
       3138d7f, its only failing case. After the second capture reset of
       converter B, the frame clock's edge clock restarted one edge after the
       lanes', the first pass failed, the restart on the other release phase
       (DR-41) split the clocks again under the case's random draw, and only
       the third pass locked, 358.79 to 360.79 us after the reset against the
       two-pass bound of 285.13 us. Every split cost a failed pass and a
       restart, and two splits in a row cost a third pass.
     - Commits b66677f and 27d9292. When some lane has no eye on the frame
       clock's rotation, the training scores the lanes again two bits later
       and two bits earlier and takes the first rotation on which every lane
       has an eye. The word alignment, the ramp check and the frame checks
       of the lock check and the locked state then take the frame pattern at
       that offset, while the samples and their write time follow the lanes
       alone. TRAINING bit 7 shows a non-zero offset but not its sign,
       because it is the only free bit. A pass grows by two rounds of the
       lane scoring (34 capture cycles) to 140.00 us, and the retrain budget
       to 943.57 us.
     - case ``frame_edge_apart_b`` on commit 27d9292: the first pass after
       the second reset locks, 130.79 to 132.79 us after it, with TRAINING_B
       bit 7 set, B is valid again after 135.55 us and every frame is
       bit-exact. Case ``frame_edge_phase_b`` now expects its split to be
       absorbed (passes ``[1, 1]``, bit 7 ``[0, 1]``). The capture unit
       testbench runs ``split_frame_late`` and ``split_lanes_late`` (offset 2
       on B at power-on and after a frame lock loss and a capture reset) and
       ``frame_lead`` (offset 1 on both converters). The other passing cases
       of the capture path give output identical to the release run of
       3138d7f (``runs/2026-12-22-split-absorb``). No place and route was run
       on the fix.
   * - DR-46
     - medium
     - On seed 2 of the release run of commit 3138d7f the path from
       ``beam_path[1].beamformer.weight_difference[2]`` to
       ``beam_path[1].beamformer.product_2[2]`` spanned 59% of the die
       (X67/Y57 to X111/Y59) with 1.01 ns of slack at 100 MHz, and on seeds
       1 and 3 of commit ce10e74 the beamformer's weight sums and operands
       reached their multipliers across 55% to 84% of the die (0.42 to
       0.80 ns). Each operand register had one multiplier as its only load
       and each product register was in the fabric, so one cycle held the
       route to the multiplier, the multiply and the route back.
     - Commit a57b5a0. Each of the twelve multiplies of a beamformer runs in
       a MULT18X18D whose input registers A and B and output register, all on
       ``array_clk`` (``beam_multiplier``), replace the operand and product
       registers, so the route in, the multiply and the route out each have a
       cycle. The data pre-add is formed one edge earlier beside the last
       data delay, so ``BEAMFORMER_LATENCY`` and every schedule constant stay
       as they were. The image has 1,496 fewer fabric flip-flops.
     - the output unit testbench's beamformer test (bit-exact, latency
       check) in Icarus and Verilator, the CI cases (435 checks, slot end 1,290,001 ps in
       all nine), the netlist smoke test (36 checks, every frame bit-exact),
       the MULT18X18D model self-test with input registers (44 checks), and
       the out-of-context beamformer at 173.40 MHz against 133 MHz, all on
       commit a57b5a0. Seed 2 of that commit has no beamformer path in the
       array clock's worst ten (worst beamformer path 3.04 ns of slack, into
       a multiplier 5.99 ns, out of one 3.67 ns) but fails the array clock at
       97.24 MHz on the supervisor reset into converter B's falling-edge STOP
       flop across 80% of the die, a path outside the beamformer
       (``runs/2026-12-22-beam-multiplier``)
   * - DR-47
     - medium
     - On seed 2 of the release run of commit 3138d7f the board sync's fabric
       register (DR-44), placed beside ``control`` at X31/Y66, led five of
       the ten worst array clock paths. Three ended in the output sequencer's
       ``word_shift`` at X114/Y49, 65% of the die width away, with 0.34 ns of
       slack at 100 MHz, and two in its ``even_to_odd_change`` (1.00 ns) and
       the framer's ``current_entry`` (1.03 ns). From the same register,
       paths crossed 61% of the die width to beamformer 1's weight read
       enables through ``frame_bank`` (2.70 ns), 35% to the power monitor
       (2.11 ns) and 36% of the die height to the front ends (3.22 ns).
     - Commit 368fc59. The output framer, each beamformer, the power monitor
       and the front ends take the epoch pulses from their own copy of the
       fabric register, fed from the I/O register and with its own
       ``sync_ready`` and arming flops, so each copy's outputs equal those of
       ``control`` in every cycle and the copy can be placed beside its loads
       (Microarchitecture, section Epoch and schedule). The flops of
       ``control`` and of every copy are kept in synthesis, which otherwise
       merged ``control``'s fabric register into a copy.
     - the top-level testbench, which stops a case on any cycle where a copy
       differs from ``control`` (shown failing on a copy whose start arming
       takes ``epoch_wanted``), the synthesis check ``flow/sync_copies.py``
       (shown failing on a netlist synthesized without the copies' keep),
       the CI cases and the cases ``dr02_phase_sweep``, ``dr03_phase_alarm``,
       ``dr08_resync_late``, ``drift_past_phase``, ``frame_edge_phase_b``,
       ``late_epoch``, ``full_rate_2ms`` and ``gearing_resets`` with events
       and pin captures identical to the 3138d7f release run, the output and
       control unit testbenches, and out-of-context timing of ``control``
       and the output framer (``runs/2026-12-22-sync-copy``). Place and
       route of seed 2 had not finished routing when the row was written, so
       the array clock figure with the copies is missing.
   * - DR-48
     - medium
     - On seed 2 of the release run of commit 3138d7f the Ethernet clock met
       at 136.97 MHz. Its worst paths ran from the host crossing's handshake
       state (the register whose clock enable is ``need_sync`` through two
       LUTs) to a register behind the ``ethernet_running`` gate, 7.30 ns of
       8.00 ns across 34% of the die (X68/Y50 to X112/Y42). The fourth
       worst array path ran from the array side's state, behind
       ``request_sync``, to ``command_move`` (0.72 ns of slack, 30% of the
       die). Seed 3 of commit 7f498c7 had missed the Ethernet clock by
       0.22 ns. Out of context the worst crossing path of each clock was a
       pointer compare into a read enable (6.10 ns on the array clock,
       5.80 ns on the Ethernet clock), and with the crossing alone the answer
       FIFO's full compare on the array clock (6.06 ns).
     - Commit 75aa635. Each side keeps its Run decode in a flop set with its
       state (``ethernet_run``, ``array_run``). The read enables take
       ``answer_pending`` and ``command_pending``, and ``answer_ready`` takes
       ``answer_space``. Each flag is loaded with its compare for the next
       cycle, made in Gray code against the second synchronizer stage and
       flops holding the codes of the local pointer and of its successor, and
       the read enable or the take only selects (Microarchitecture, section
       Crossing). The flags equal the old compares in every cycle, so no
       synchronizer latency and no crossing bound changes.
     - crossing unit testbench, 405 checks in Icarus and Verilator on
       commit df8fc48, with the check ``registered_flags`` on every edge and
       ``fill_tb``, which fills the answer FIFO to 512 entries as the executor
       never does (each fails on its planted faults), the host unit
       testbench, the CI cases and the host, register, weight, snapshot and
       JTAG cases, all on the RTL of 75aa635
       (``runs/2026-12-22-host-crossing-paths``). Out of context at 133 MHz
       ``host_path`` reaches 184.91 and 188.29 MHz on the Ethernet clock on
       seeds 1 and 2 (172.56 and 182.55 MHz on e053bf5). Its array figure
       stays set by executor paths (155.59 and 164.53 MHz against 163.96 and
       154.32 MHz). Place and route of the full image on seeds 2 and 1 was
       stopped before routing finished, so the fix is not shown in the full
       image.
   * - DR-49
     - medium
     - In the release run of commit fc66b88 the crossing check of every seed
       found four crossing paths from converter training flops into the
       array side's training status register that no class of the clock and
       reset plan names. TRAINING bit 7 (DR-45) was the compare
       ``frame_offset != 0``, a LUT on two capture clock flops, so that bit
       crossed from flops outside the training status word's class. The word
       is held from before the lock flag that takes it rises, so the bit was
       stable when taken.
     - Commit 0841167. Bit 7 is a flop of its own (``offset_shown``), set
       one capture cycle after ``frame_offset``, long before the lock flag
       rises. In the synthesized netlist its output carries the name
       ``converter_path[n].crossing.write_training_status[7]``.
     - the CI cases (24 checks) on commit 0841167 and its synthesized
       netlist. Place and route and the crossing check of that commit were
       not run (``runs/2026-12-22-release-fc66b88``).
   * - DR-50
     - low
     - In the release run of commit 78b149d the converter training unit,
       timed alone at 200 MHz (a third above the 150 MHz capture clock),
       reached 196.97 MHz on seed 1: the closed run's length compare fed the
       eye table's write enable through the decode of its rotation, 5.08 ns
       with 3.17 ns of routing. The capture path's out-of-context run was in
       neither CI nor the release, so the miss had gone unseen since DR-45.
     - Commit 2f0cf04. The entry a closed run would replace is decoded a
       cycle ahead (``compare_select``), SWEEP_EVALUATE is taken from a flop
       set in SWEEP_HOLD (``evaluating``; SWEEP_HOLD always moves to
       SWEEP_EVALUATE), and each lane's rotation change is registered beside
       ``lane_rotation`` (``rotation_moved``; the run's rotation changes
       only in SWEEP_EVALUATE). Commit da1df02 puts the capture path's
       out-of-context run into ``make release`` (``make ooc-capture``).
     - ``tb/unit/capture/timing.sh converter_training`` on seeds 1 to 3
       (213.68, 212.86 and 200.72 MHz) and the capture unit testbench (280
       checks) on commit 2f0cf04; ``ooc-capture`` in the release runs of
       commits 2111fc1 and f07a8a0 (213.68 MHz on seed 1)
   * - DR-51
     - medium
     - On seed 4 of the release run of commit 78b149d the array clock met
       with 0.04 ns to spare. Its eight worst paths ran from the power
       monitor's array reset synchronizer at X83/Y64 into the snapshot
       buffer's write address at X47/Y59, 29% of the die width, and the
       same path was the array clock's worst on the other three seeds
       (0.72, 0.75 and 0.91 ns). The snapshot
       buffer and the power monitor each synchronize the array reset with a
       ``sync_bit`` of the same input, reset and clock, and synthesis had
       merged the two into one, placed beside the power monitor. The same
       path was in the worst ten of seeds 2 and 3 of the fc66b88 release run.
     - Commit f07a8a0. The flops of ``sync_bit`` carry ``keep`` (on the
       ``always_ff``; a ``keep`` on the wire leaves the merge in place), so
       every synchronizer stays its own and is placed beside its user. The
       image gains the snapshot's two flops.
     - the release run of commit f07a8a0 (``runs/2026-12-22-release-f07a8a0``):
       no path from the power monitor's synchronizer among the array
       clock's worst ten on any seed, against eight on every seed of the
       78b149d run; the crossing check lists the snapshot's synchronizer as
       a first stage of its own
   * - DR-52
     - medium
     - Both multiplier wrappers tied CE0 high and RST0 low and left CE1 to
       CE3 and RST1 to RST3 open. The output register's enable select has no
       bits in the Trellis database and its reset select has bits only at
       MULT18_0 and MULT18_4, so the product register of most multipliers
       rested on the device's default.
     - Commit a4b9529. Every CE input is tied high and every RST input low in
       both wrappers, so the register is enabled and never reset whichever
       input it selects. ``make pack`` runs ``flow/multiplier_ties.py`` on the
       packed design.
     - ``flow/multiplier_ties.py`` in ``make pack`` (88 registered
       multipliers pass); it fails on the f07a8a0 netlist and on the
       committed bad excerpts in ``tests/cases/synth``
       (``scripts/faults/test_multiplier_ties.py``). The power monitor's two
       inferred multipliers have no register clock and are not checked.
   * - DR-53
     - medium
     - The host crossing's Ethernet reset synchronizer drove the crossing and
       the command engine. On seed 1 of the f07a8a0 release run it spanned
       28% of the die, and it was among the Ethernet clock's worst paths on
       seeds 3 and 4.
     - Commit a6c9f1b. The command engine has its own synchronizer
       (``host.engine_reset_synchronizer``) beside it, and the crossing's
       outputs no longer include the crossing's synchronized reset. The reset
       plan and the crossing check's table carry the new first stage.
     - the crossing check on the synthesized netlist (203 first stages in 66
       groups, failing with the row removed) and a testbench assertion that
       the engine's synchronizer follows the Ethernet reset (seen to fire on a
       planted copy in ``host_resets``); the release 1.1 run
   * - DR-54
     - medium
     - An array reset inside the setup window of a host grant edge could be
       seen by the arbiter's slot and missed by the executor's count, or the
       reverse. With release 1.0's count, a write was done twice (undoing a
       JTAG write made between the attempts) or skipped as done (34 of 350
       evaluations fail on nine edges). A host weight word split the same way
       between the executor's ``word_landing``, control's weight write
       register and the beamformer's reset gate (10 of 360).
     - Commit a13d64a. ``slot_request`` is the only flop that samples a host
       grant, the executor's request fields are cleared only at power-on, and
       the count comes from ``host_taken``, decoded from the slot. The host
       passes at most one register access every two cycles. Commit 2a7a092
       decides each host weight word in one power-on flop of control
       (``host_weight_landed``), which writes the table and is the executor's
       count.
     - crossing testbench runs ``grant_cut`` and ``grant_cut_weight`` (an
       array reset on every edge from four before to four after the grant or
       landing, with every split of the flops the reset leaves alone), and
       the check mutants ``count_from_grant`` and ``weight_count_split``,
       which fail them (``runs/2026-12-22-grant-cut``). The slot's release
       against control's take, and the WEIGHT_Q slot, are not covered
   * - DR-55
     - medium
     - A resync served by a sync pulse on the epoch puts the cycle after the
       sync cycle on an old-epoch slot start, and the output framer counted
       the cut slot in FRAMES_LOST 16 cycles into the new epoch, so every such
       resync added one to the count although no frame of the stream was
       missing.
     - Commit e2729eb and its followers. A slot of the old epoch counts only
       when the slot after it was due before the sync cycle
       (``slot_counted`` gated by ``epoch_start``). FRAMES_LOST's definition
       says so.
     - output unit case ``resync_on_slot``, which failed before the fix
   * - DR-56
     - low
     - The gates that handle the cycle after the sync cycle had no test that
       could fail: control's boundary gate, the front end's old-epoch sample,
       the output framer's loss drop, the filterbank's withdrawal of an
       old-epoch frame start, a converter loss or join in the sync cycle, a
       power monitor cancel one cycle early, and a one-cycle skew of the
       filterbank's saturation flag.
     - A unit test for each (Verification, section Sync cycle corners). The
       output framer's restore of ``slot_ok`` had no effect at
       ``frame_lost``, since ``slot_ok`` is overwritten before it is read,
       and is removed.
     - the unit tests listed there, each seen to fail on a planted one-cycle
       error (``runs/2026-12-22-sync-corners``); the output unit tests pass
       without the ``slot_ok`` restore
   * - DR-57
     - low
     - Out of context the host port reached 161.60 MHz on seed 2 of the
       78b149d release run against 167 MHz, and the release timed seed 1
       only. The worst path ran from the MAC receiver's buffer select through
       four LUT levels into the protocol's frame load.
     - Commit 7caa81b. The receive buffer's ready flag and length leave from
       flops of their own, the own address bytes are picked a cycle ahead and
       the sent UDP checksum is a register. ``make ooc`` places the host port
       on seeds 1 to 3 side by side and fails unless all three meet.
     - ``runs/2026-12-22-ooc-host-port-seeds``: 169.87, 174.22 and 173.34 MHz
       on seeds 1 to 3 (commit 7caa81b)
   * - DR-58
     - high
     - The switching image missed the array clock on seed 4 of 9c52472
       (96.94 MHz). The take of a host command entry ran from the crossing's
       array side through the executor's decode and back into the crossing's
       read pointer, 8.2 to 8.7 ns of routing across half the die, because the
       crossing is placed near the host port and the executor near control.
     - Commit 02aea6b. The executor takes entries through a two-entry register
       slice whose ready is a flop, so both wires between the units start at
       a flop. The slice empties with every ``crossing_clear``.
     - ``runs/2026-12-23-seeds-02aea6b``: the array clock meets on four seeds
       (106.18 to 116.05 MHz) and the path is gone from the worst ten; the
       host crossing testbench and the host cases
   * - DR-59
     - medium
     - The snapshot buffer's capture count fed a second carry chain into the
       write address behind its start and take decisions (-0.23 ns on seed 4
       of 9c52472, 0.84 ns of slack in release 1.0).
     - Commit 02aea6b. The increment and the address are formed from
       ``sample_count`` beside the decisions, which only select. The address
       is used only with ``write_enable``, when the sample is taken.
     - snapshot unit testbench (5 runs); ``runs/2026-12-23-seeds-02aea6b``
       (not among the worst ten array paths of any seed)
   * - DR-60
     - medium
     - Out of context the host port missed 167 MHz on seeds 1 and 2 (161.73
       and 164.88 MHz) once the command engine had its own reset synchronizer,
       on the request length compare into the CHECK decision.
     - Commit 72d435b. The length compare is registered like the header
       compares, since ``byte_count`` is final at least four cycles before
       CHECK.
     - ``runs/2026-12-23-release-parts-02aea6b``: 179.95, 174.86 and 180.93
       MHz on seeds 1 to 3; the host unit testbench and the host cases
   * - DR-61
     - medium
     - The host crossing testbench's random traffic sent a clear (0x0A) with
       no data as a bad opcode. The control stand-in never takes a clear, so
       the executor waited in CLEAR_WAIT and the Verilator run of 20,000
       commands stopped, on 12276ba as well. CI runs the Icarus runs only,
       with a fifth of the commands, and did not show it.
     - Commit 8ab1671. The bad opcodes are 9 and 11 to 208.
     - ``random_seed3_verilator`` passes; the release runs every crossing run
   * - DR-62
     - low
     - The Interface's fixed latency of a weight request (0.60 us) was short
       by about 0.07 us, so ``switch_weights`` loaded its 32 requests 1.7%
       slower than the stated figure on 12276ba and 2.1% slower with the
       executor's slice, past the rate check's 2%.
     - Commit 499e14f. The fixed latency is re-measured at 0.68 us on
       8-word requests, and a full bank takes 2.90 ms plus 92 turnarounds.
     - ``switch_weights`` and ``host_weights_full`` rate checks
   * - DR-63
     - low
     - ``switch_host_retransmit`` ended its 1,000 us before its last read and
       its lost clear on 12276ba, so two of its checks failed there.
     - Commit 5786193. The case runs 1,500 us.
     - ``switch_host_retransmit``
   * - DR-64
     - medium
     - The committed seed 1 missed capture clock 0 on two switching
       netlists (145.79 MHz on d441cd1, 145.33 MHz on 02aea6b) in converter
       A's training engine, ten LUT levels inside a few tiles, while seeds 2
       to 4 met it.
     - Commit f6ac5ec. The committed seed is 4, run with seeds 1 to 3. The
       training engine's path is unchanged.
     - not fixed in the RTL (Known issues); in the release run of 72d435b
       seed 4 meets it at 157.21 MHz and seed 1 at 169.72 MHz
   * - DR-65
     - medium
     - The utilization by unit assigned cells by instance name, which yosys
       takes from a net the cell drives, so control with the JTAG bridge
       showed 976 cells in release 1.0 against 1,966 synthesized alone, and
       the growth of the switching image could not be read from a routed
       design.
     - Cells are assigned by their source file, by the instance name only
       where one module serves several units, and by their connections
       where they have no source (Floorplan, section Utilization). The limit
       of 381 cells and 543 flip-flops set at release 1.0 is kept.
     - ``scripts/faults/test_unit_utilization.py``;
       ``runs/2026-12-23-unit-utilization``: within 2% of control
       synthesized alone on f07a8a0 and 12276ba
   * - DR-66
     - low
     - The host crossing testbench counted an activation as done only from
       three cycles after ``host_activate``, one later than the executor,
       which takes ``activation_done`` as its own from the second cycle after
       it. On Verilator seeds 5 and 11 of 20,000 commands a retransmitted
       activation was then expected to execute again and the testbench
       reported result 4 as wrong.
     - The testbench's age bound is one lower.
     - Verilator seeds 4 to 27 of 20,000 commands pass; not among the
       committed runs, which use seeds 1 to 3
   * - DR-67
     - medium
     - An array reset in the setup window of the edge that passes a write
       from the arbiter's slot to ``control`` could be seen by the slot and
       missed by ``control``'s registers, or the reverse, so the write was
       done twice or lost although counted. A JTAG grant into a full slot
       loaded its fields under the same asynchronous ready, a WEIGHT_Q word
       leaving its one-word slot was sampled by both the slot and the landing
       flop, and the JTAG bridge ended a read in several flops, which could
       hang it until power-on.
     - ``register_ready`` comes from ``port_reset``, a flop on a stage of a
       three-stage array reset synchronizer, and ``port_busy``. The JTAG hold
       is a flop copy of the weight block flag, the WEIGHT_Q offer and its
       refusal are one flop each, and the bridge's read end is one flop.
     - ``slot_tb`` (8 checks, the reset on every edge from four before to
       four after each hand-off with every split of the listed flops forced)
       and its six planted copies, each caught
   * - DR-68
     - medium
     - A JTAG activation of bank b written before a host weight block to b
       takes effect at a boundary inside the block: 15 of 40 words were
       written under result 2. A JTAG push naming b granted in the block's
       plan cycle is decided while the first words are written: 2 of 16
       words were written under result 2.
     - A host word is also refused while a pending activation names its
       bank, and the executor offers the first word only when the register
       port is free, so a block is decided whole at its first word.
     - ``weight_block_in_flight`` (failed on 5f69824), ``weight_block_clear``,
       ``weight_block_flush``; ``switch_tb`` ``switch_weight_named`` with its
       planted copy
   * - DR-69
     - low
     - The top-level check accepted any FRAMES_LOST at or above the frames
       missing and took a slot cut by an output reset as received, so
       ``ci_mixed`` read 6 for a count that the checker put at 5.
     - Frames that do not leave the pins whole are counted, every read more
       than 1 us from a lost frame's slot must be exact, and the Interface
       names the cut slot. The RTL's 6 was right.
     - checker self-test with a count one high; ``frames_lost_resync`` fails
       with DR-55 undone; all 70 cases
   * - DR-70
     - medium
     - A synthesis fault in the host port, the host crossing and executor or
       the JTAG bridge passed every release check, because the netlist smoke
       test drove the register port at kept nets and the full PHY reset and
       hold-off kept the host port out of the netlist run.
     - The smoke case sends a register write and read-back, 32 weight blocks
       and an activation through RGMII and reads three registers through the
       JTAG tap. The simulated copy of the netlist gives the two host timers
       the testbench's reset values.
     - ``make netlist-smoke`` (57 checks); a planted LUT in the command
       engine is caught; ``runs/2026-12-23-netlist-host``
   * - DR-71
     - low
     - On 12276ba the host crossing testbench's seed 6 failed
       ``side_effects`` on a register read. An array reset drops a held read
       of PATTERN_ERRORS, and the stand-in of control did not clear its
       counts at the reset as the front ends do, so the testbench miscounted.
     - The stand-in clears its counts at an array reset, and the Interface
       states the outcome of such a read.
     - crossing testbench run ``grant_cut_pattern`` and check mutant
       ``held_read_kept``
   * - DR-72
     - low
     - The crossing testbench's random traffic came from ``$urandom`` calls
       inside expressions, whose order of evaluation differs between Icarus,
       Verilator and an unrelated ``$display``, so a seed named different
       traffic in each.
     - Traffic is drawn from the testbench's own xorshift, one draw per
       statement, and checks before the first power-on reset are skipped.
     - seeds 6 and 7 give the same closing lines in both simulators
   * - DR-73
     - low
     - The 32 crossing mutants ran in neither CI nor the release.
     - ``make release`` has a part ``crossing-mutants`` that passes only when
       every mutant has its own PASS line.
     - unit-tested on planted runner output
   * - DR-74
     - medium
     - In the image's one ABC run the converter training engines' state
       decode was relaxed from five to nine LUT levels towards the array
       clock's deepest cone, so seed 1 missed capture clock 0 on two
       netlists while the unit alone met 200 MHz.
     - Synthesis maps the training engines by an ABC run of their own.
     - ``make ooc-capture``; not yet placed on all four seeds
   * - DR-75
     - medium
     - A converter that was already invalid at the sync of a new epoch (a
       gap that leaves it locked, with its failed release a few tens of
       cycles before the pulse) kept the old epoch's LOSS, so LOSS and JOIN
       showed it valid in the new epoch from its realignment up to an old
       index. A converter aligned on the epoch kept its old LOSS, and one
       not aligned its old JOIN, in the same way.
     - LOSS and JOIN both become 0 on the release of sample 0 of a new
       epoch, and the Specification states the valid set that follows.
     - ``epoch_loss_resync`` (fails on the old RTL with LOSS 18,370, 3,020
       and 2,995 read in the new epochs); the checker fails any LOSS or JOIN
       past the present sample or closing no valid stretch of its epoch
   * - DR-76
     - low
     - The held pointing window of an old-epoch boundary closed only on that
       frame's head compare, which never comes once the epoch count
       restarts, so with a new epoch starting up to four cycles after a
       boundary a POINTING write up to epoch cycle 8 was held instead of
       taken at once, and POINTING read the old pointings for up to about
       12 cycles.
     - The window neither opens nor survives in the ``epoch_start`` cycle,
       and the Specification ends it with epoch cycle 0 of a new epoch.
     - ``switch_tb`` checks ``switch_pointing_at_epoch_start`` (fails on the
       old RTL, 60 of 375) and ``switch_pointing_in_epoch_start_cycle``
   * - DR-77
     - medium
     - In the release run of 1791175 the committed seed 4 stopped routing:
       after 3,573 s of routing 90,312 arcs were left, about as many as 600 s
       earlier, with every 1,000 iterations taking 90 to 170 s. Seeds 1 to 3
       routed in 1,475 to 1,750 s and met every clock with their crossing
       checks passed.
     - The committed seed is 2, run with seeds 1, 3 and 4. The cause of the
       router's slow end is not located (Known issues).
     - ``make pnr-seeds`` in the release run; ``runs/2026-12-24-seed-4-stall``
   * - BS-1
     - high
     - A schedule command of three entries is accepted whole and its response
       is lost to a host port reset. Taken as new, the retransmission's first
       entry is "not later than the last queued", so the answer says 0
       accepted while all three stay queued. A lost clear response,
       retransmitted after a JTAG push, deletes the JTAG entry.
     - No duplicate rule. A schedule switch counts one operation per entry on
       the edge that writes it into the queue, and a clear one when it empties
       the queue, in the existing operation count, so a retransmission skips
       what was done and answers result 4 with the total.
     - case ``switch_host_retransmit`` (a host port reset after each entry of
       a schedule and after a clear, with a JTAG push between the attempts);
       the beam switching model (answered count equals the entries queued,
       applied, flushed or cleared; mutant ``count_per_command``)
   * - BS-2
     - high
     - The growth limit is 381 LUT4 and carry cells for the beamformers and
       control together; the items of the plan at their stated widths come to
       550 to 650.
     - An item-by-item estimate in the specification before the RTL, 44-bit
       frame numbers, no duplicate compares, 16-bit counts and the queue in
       block RAM. The built design also drops the inverters in front of its
       difference chains and makes SWITCH_TIME and SWITCH_SETTING
       write-only.
     - not met after three attempts: each unit synthesized alone grows the
       beamformers and control by 561 cells (Specification, section Growth
       estimate), the third attempt, not in the built design, by 492; the
       release run of 72d435b gives +831 cells and +433 flip-flops routed
       (``runs/2026-12-23-release-72d435b``)
   * - BS-3
     - medium
     - After an array PLL lock loss and a new epoch, a retransmitted entry
       with ``T`` from the old epoch is accepted and applied on a frame the host
       never meant, and every entry of the new epoch is refused as out of
       order until then.
     - An 8-bit epoch count in STATUS and header ``H[271:264]``. Each schedule
       command and register push names its epoch, and a stale epoch is
       refused first, before any skip.
     - cases ``switch_stale_retransmission`` and ``switch_resync``; the model's
       mutants ``stale_epoch_accepted`` and ``skip_before_stale``
   * - BS-4
     - high
     - With the entry loaded through POINTING and the single pending
       activation, an activation and a POINTING write due on frame ``T``'s
       boundary are overwritten: the activation is answered but never takes
       effect, and POINTING reads a value the host did not write.
     - The entry has a slot of its own, which drives frame ``T`` and writes
       POINTING and the active bank on the same edge. A change due on that
       boundary is held and applied, and an activation answered, on the
       first later boundary without an entry.
     - case ``switch_held_changes``; the unit testbench ``switch_tb``, which
       makes the write and the activation in every cycle of the frame before
       the boundary and on the boundary cycle; the model's mutants
       ``activation_on_entry``, ``activation_lost_on_entry`` and
       ``pointing_lost_on_entry``
   * - BS-5
     - medium
     - A bank load that runs late straddles frame ``T``: part of a block is
       written before the switch and the rest refused, the executor answers
       "nothing written", and the beams use a half-written bank from ``T`` on.
     - A weight write to a bank that a queued entry or the slot names is
       refused as a write to the bank in force is, so a bank is loaded before
       its switch is queued.
     - case ``switch_weights``; ``switch_tb``; the model's mutants
       ``named_bank_written`` and ``slot_bank_written``
   * - BS-6
     - high
     - Found by the beam switching model. Two entries are queued and the
       port is reset. The retransmission's first entry passes a one-time epoch
       check and is skipped, a sync then sets a new epoch, and the second is
       skipped too, so the answer claims two entries that were flushed.
     - Commit e2ecc5d. The executor checks the epoch at every entry it skips,
       and the first stale one ends the command with code 1.
     - the model's mutant ``stale_on_first_entry`` and its trace; no
       top-level case can place the sync between two skipped entries
   * - BS-7
     - low
     - Found by the beam switching model. A POINTING write held at an entry's
       boundary is applied on the first boundary without an entry, after an
       entry that the host queued later, and overrides its pointings.
     - None in the design. The held change is never dropped, which the plan
       asks, and the specification tells the host not to write POINTING
       while a schedule runs.
     - the model's mutant ``held_change_dropped_by_later_entry``, which drops
       the change and fails the model
   * - BS-8
     - medium
     - The first switching RTL enabled the 44 flops of ``frame_base`` from a
       decode that contains ``epoch_start``, so the sync register drove a
       wide enable through five LUT levels.
     - Commit 5acb40d. The load is decoded without ``epoch_start``. A load
       in the sync cycle is overwritten in the cycle after it, which holds no
       compare, and a check in either cycle is refused as stale.
     - the control unit testbench and the switching cases; timing in the
       place and route runs
   * - BS-9
     - medium
     - Holding every POINTING write until a boundary leaves a write made
       while no epoch is set without effect until the first epoch, and nine
       JTAG bridge tests and three control tests, which write POINTING
       without an epoch, fail.
     - A POINTING write is taken at once when no entry can reach the next
       boundary, and held only from a boundary cycle to that frame's head
       compare and while the slot holds an entry.
     - ``control_tb`` (``first_cycle_after_reset``, ``ready_in_reset``), the
       JTAG bridge runs, ``switch_tb``
   * - BS-10
     - medium
     - The first switching specification named the cycle that writes the
       queue as the check cycle, while the RTL samples the frame a cycle
       earlier, so a push in the last two cycles before a boundary was
       accepted one frame later than the text allowed.
     - The specification defines C0, C1 and C2 and takes the frame of C1,
       which keeps every accepted entry on its frame with ``L = 2``.
     - ``switch_tb`` (``switch_too_late_edge``, a push in every cycle of the
       frame)
