Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan and the requirements. Each row gives a failing
case that the review showed, its severity, the fix now in the design and the
test or run that covers it. A row whose last column says "open" has no test yet.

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
     - CLKOP (0 degrees) feeds bank 3 ECLK0 and CLKDIVF R0 for the data, CLKOS
       (90 degrees) feeds ECLK1 and CLKDIVF R1 for the clock pair, CLKOS2 is
       the zero-delay array clock and CLKOS3 the array clock at 90 degrees.
     - open
   * - DR-2
     - high
     - The write pointer moves on 150 MHz edges and is sampled at 100 MHz, so
       with a DCO 0.83 ns from an array edge both the 0 and 180 degree samplers
       sit 0.83 ns from a write edge.
     - Four sampling phases, leaving at least 2.08 ns with the gearbox pattern
       and 1.25 ns in any case.
     - open
   * - DR-3
     - high
     - Choosing the sampling phase again at each lock lets 40 ps of drift near
       a tie move one converter's elements by a sample and the latency by
       10 ns.
     - The phase is held through retrains, array resets and resyncs, with a
       phase alarm in the guard band (see DR-13 for where the phase comes
       from).
     - open
   * - DR-4
     - high
     - A one-sided reset of a Gray-pointer buffer leaves the other side with a
       false occupancy, so commands are replayed.
     - Every dual-clock buffer is reset as a unit and neither side leaves reset
       until both pointers are clear.
     - open
   * - DR-5
     - high
     - A toggling bank swap replayed after an Ethernet reset runs twice, and a
       fixed last sequence number after reset rejects every later request.
     - Every command is idempotent, writes name their bank, writes to the
       active bank are refused, the next request after a reset is new, and a
       rejection carries the expected number.
     - open
   * - DR-6
     - high
     - An array reset returned bank select and pointings to zero, so beams ran
       from a half-loaded bank flagged valid.
     - Configuration registers are reset only at power-on.
     - open
   * - DR-7
     - medium
     - An epoch pulse crossing to the output clock, or the CLKDIVF reset
       release caught on either of two edges, moves the slot by one output
       cycle between builds or resets.
     - No pulse crosses; the divider phase is checked from the array side and
       corrected with ALIGNWD, and the slot counter starts on an even epoch
       cycle.
     - open
   * - DR-8
     - medium
     - A resync one sample late puts the epoch on an odd array edge, half an
       output cycle off the output grid.
     - Syncs off the epoch are ignored unless a resync is requested; a resync
       restarts the output and shifts the serializer word by two bits on an odd
       epoch.
     - open
   * - DR-9
     - medium
     - Weight blocks assumed in thirds of the die are up to 60 columns from
       their multipliers with one register stage.
     - Floorplan by DSP and EBR rows, and two register stages on the weight
       path with addresses issued early.
     - open
   * - DR-10
     - medium
     - The latency estimate used a typical alignment delay and left out corner
       turns, frame accumulation and the last bits of the slot.
     - Latency is defined pin to pin with every stage at its worst case.
     - open
   * - DR-11
     - medium
     - A full weight bank cannot be loaded in 1.2 ms with one request
       outstanding.
     - The figure is 90 requests of (16.7 us plus the host turnaround).
     - open
   * - DR-12
     - medium
     - The retrain budget left 43 us for detecting a lost converter.
     - Detection within 10 us, training within 250 us, sync period at most
       655.36 us, 916.64 us in all.
     - open
   * - DR-13
     - high
     - At power-on each converter picks its own capture phase near a tie
       (write gap centred 8.70 ns after the array edge for A, 8.80 ns for B),
       so one picks 270 degrees and the other 0 degrees, and B is read one
       write earlier than A. The elements then differ by one sample and the
       latency can move by 10 ns between power cycles.
     - The capture phase and sample offset of each converter are image
       constants from the converter timing budget, applied before the first
       alignment; the measured phase only drives the alarm.
     - open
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
     - open
   * - DR-15
     - medium
     - After an ALIGNWD correction of a divider that caught its reset release
       one edge late, a slot counter started at the first output edge runs
       one output cycle late.
     - The slot counter is held until the divider phase is correct and then
       started on an even epoch cycle over the related-clock path.
     - open
   * - DR-16
     - medium
     - A restarted host program whose first sequence number equals the last
       one used gets the cached response of the previous run, and its command
       is silently not executed.
     - Every request carries a session number chosen at each host start; the
       cached response is returned only when session and sequence number both
       match, and the first request of a new session is new.
     - open
