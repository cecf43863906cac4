Clock and reset plan
====================

The image has six clock domains. Two capture domains are driven by the
converters' bit clocks, the array and output domains come from one PLL at the
lower-right corner, the Ethernet domain comes from a second PLL at the
upper-right corner, and the RGMII receive domain is the PHY's receive clock.
The array clock is zero-delay to the reference pins, so an array edge and a
reference edge at the converters coincide. Latency is fixed by counting cycles
from the sync epoch, and every crossing is a buffer or a synchronizer whose
routed delay is bounded below.

Clocks
------

The constraint column is what the constraint file holds. nextpnr derives the
frequency of every PLL output and every CLKDIVF output from the settings below
and the input constraint, and the derived figures were read in its log, so
internal clocks carry no FREQUENCY line. The net column is the clock name that
nextpnr reports after global promotion.

.. list-table::
   :header-rows: 1

   * - Clock
     - Net
     - Frequency
     - Source
     - Constraint
   * - sample reference
     - ``ref_clk``
     - 100 MHz
     - pin W25/W24 (LRC_GPLL0T_IN)
     - ``FREQUENCY PORT "ref_clk" 100 MHZ``
   * - reference copy
     - ``eth_ref_clk``
     - 100 MHz
     - pin A24 (URC_GPLL1T_IN)
     - ``FREQUENCY PORT "eth_ref_clk" 100 MHZ``
   * - converter A bit clock
     - ``adc_a_dco``
     - 300 MHz
     - pin K4/L4 (PCLKT7_1)
     - ``FREQUENCY PORT "adc_a_dco" 300 MHZ``
   * - converter B bit clock
     - ``adc_b_dco``
     - 300 MHz
     - pin H3/J3 (PCLKT6_1)
     - ``FREQUENCY PORT "adc_b_dco" 300 MHZ``
   * - RGMII receive clock
     - ``rgmii_rxc``
     - 125 MHz
     - pin D13 (PCLKT1_0)
     - ``FREQUENCY PORT "rgmii_rxc" 125 MHZ``
   * - capture A
     - ``capture_clk[0]``
     - 150 MHz
     - CLKDIVF L0, bank 7 ECLK0
     - derived
   * - capture B
     - ``capture_clk[1]``
     - 150 MHz
     - CLKDIVF L1, bank 6 ECLK1
     - derived
   * - array
     - ``array_clk``
     - 100 MHz
     - array PLL CLKOS2 through a DCCA
     - derived
   * - array at 90°
     - ``array_clk_90``
     - 100 MHz
     - array PLL CLKOS3
     - derived
   * - output
     - ``output_clk``
     - 150 MHz
     - CLKDIVF on the data edge clock of bank 3
     - derived
   * - forwarded clock divider
     - ``transmitter.forward_sclk``
     - 150 MHz
     - CLKDIVF on the forwarded-clock edge clock of bank 3
     - derived
   * - Ethernet
     - ``ethernet_clk``
     - 125 MHz
     - Ethernet PLL CLKOP
     - derived
   * - JTAG
     - ``jtag_bridge.jtag_clock``
     - 25 MHz at most
     - JTCK of the JTAGG cell through a DCCA
     - ``FREQUENCY NET "jtag_bridge.jtag_clock" 25 MHZ``

The 300 MHz edge clocks (the converters' bit clocks after ECLKSYNCB and the
array PLL's CLKOP and CLKOS) run only on dedicated edge clock routing into the
I/O cells and are not timed by nextpnr.

Array PLL
---------

The array PLL (EHXPLLL at the lower-right corner, site ``EHXPLL_LR``) takes the
reference from LRC_GPLL0. The phase detector runs at the reference frequency,
and the feedback is CLKOS2 taken after the global buffer, so CLKOS2 is locked in
frequency and phase to the reference at the clock tree leaves:

.. code-block:: none

   f_pfd = f_ref / CLKI_DIV          = 100 MHz / 1 = 100 MHz
   f_os2 = f_pfd * CLKFB_DIV         = 100 MHz * 1 = 100 MHz
   f_vco = f_os2 * CLKOS2_DIV        = 100 MHz * 6 = 600 MHz   (400 to 800 MHz)
   f_op  = f_vco / CLKOP_DIV         = 300 MHz
   f_os  = f_vco / CLKOS_DIV         = 300 MHz
   f_os3 = f_vco / CLKOS3_DIV        = 100 MHz

A coarse phase step is one VCO period (1.667 ns) and a fine step is an eighth
of it (208 ps). An output is at 0° with ``CPHASE = DIV - 1`` and
``FPHASE = 0``. CLKOS lags CLKOP by 90° of 300 MHz, which is 0.833 ns or half a
VCO period (four fine steps). CLKOS3 lags CLKOS2 by 90° of 100 MHz, which is
2.5 ns or one and a half VCO periods.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``CLKI_DIV``
     - 1
   * - ``CLKFB_DIV``
     - 1
   * - ``FEEDBK_PATH``
     - ``"CLKOS2"``, CLKFB driven by the DCCA output ``array_clk``
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 2, 1, 0 (300 MHz, 0°)
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 2, 1, 4 (300 MHz, 90°)
   * - ``CLKOS2_DIV``, ``CLKOS2_CPHASE``, ``CLKOS2_FPHASE``
     - 6, 5, 0 (100 MHz, 0°)
   * - ``CLKOS3_DIV``, ``CLKOS3_CPHASE``, ``CLKOS3_FPHASE``
     - 6, 6, 4 (100 MHz, 90°)

ecppll gives ``CLKFB_DIV = 3`` for this configuration, because it computes the
feedback divider for CLKOP and then names CLKOS2 as the feedback path. That
value would lock CLKOS2 to a third of the reference and is not used.

The DCCA is instantiated in the RTL on purpose. With the global buffer that
nextpnr inserts by itself, CLKFB stays on the PLL output net and is routed
through fabric wires next to the PLL, and the array clock then leads the
reference by the clock tree delay. With the explicit DCCA the routed feedback
runs from the global buffer output through the clock tree to the PLL's CLKFB
input, as seen in the routed netlist.

CLKOP and CLKOS are the only PLL outputs with a dedicated route to a right-side
edge clock. Every third rising edge of CLKOP coincides with a rising edge of
CLKOS2 at the PLL, so the array clock and the 150 MHz output clock divided from
CLKOP have coincident rising edges every 20 ns once the divider phase is set.

Ethernet PLL
------------

The Ethernet PLL (site ``EHXPLL_UR``) takes the reference copy from
URC_GPLL1T_IN and uses internal feedback, because no phase relation to the
reference is needed.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``CLKI_DIV``
     - 4 (25 MHz at the phase detector)
   * - ``CLKFB_DIV``
     - 5
   * - ``FEEDBK_PATH``
     - ``"INT_OP"``, CLKFB driven by CLKINTFB
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 5, 4, 0 (VCO 625 MHz, 125 MHz, 0°)

The transmit clock leaves through an ODDRX1F edge-aligned with the data, so the
PHY must add the RGMII transmit delay (RGMII-ID mode). This is an assumed PHY
setting.

Edge clocks and dividers
------------------------

.. list-table::
   :header-rows: 1

   * - Edge clock
     - Source
     - ECLKSYNCB site
     - Bank edge clock
     - Divider
   * - converter A lanes and frame clock
     - K4 (PCLKT7_1)
     - ``ECLKSYNC0_BK7``
     - bank 7 ECLK0
     - CLKDIVF L0 (``X0/Y46/CLKDIV0``)
   * - converter B lanes
     - H3 (PCLKT6_1)
     - ``ECLKSYNC1_BK6``
     - bank 6 ECLK1
     - CLKDIVF L1 (``X0/Y46/CLKDIV1``)
   * - converter B frame clock
     - H3 (PCLKT6_1)
     - ``ECLKSYNC0_BK6``
     - bank 6 ECLK0
     - none, its IDDRX2F uses ``capture_clk[1]``
   * - output data and frame
     - array PLL CLKOP
     - ``ECLKSYNC0_BK3`` or ``ECLKSYNC1_BK3``
     - bank 3 ECLK0 or ECLK1
     - CLKDIVF R0 or R1, same index
   * - forwarded clock
     - array PLL CLKOS
     - the other bank 3 ECLKSYNC
     - the other bank 3 edge clock
     - the other right CLKDIVF

Each left CLKDIVF takes only the edge clock of its own index, from bank 6 or
bank 7 (CLKDIV0 from ECLK0 and CLKDIV1 from ECLK1). The two converters must
therefore use different indices. nextpnr 0.11 chooses the index itself: it
promotes the edge clock nets of each bank in the order of the names of the
first DELAYF or DDR cell of each net, giving ECLK0 to the first, and it ignores
BEL and LOC attributes on ECLKSYNCB and CLKDIVF. A bank with one edge clock net
always gets ECLK0, and both CLKDIVF would then need CLKDIV0, which stops the
packer with ``failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI``.

Converter B therefore captures its frame clock on a second ECLKSYNCB driven by
the same bit clock pin, and the frame clock's DELAYF and IDDRX2F instances are
named so that they sort before the lane instances. That edge clock takes bank 6
ECLK0, the lane edge clock takes ECLK1 and CLKDIVF L1, and converter A keeps
ECLK0 and CLKDIVF L0. Both synchronizers are fed from the same pin through the
same kind of path. Every DELAYF is trained on its own (Specification, section
Lane training), so the static skew between the two edge clock trees is taken up
by each lane's delay like any other lane skew, within the lane skew that the
specification assumes. nextpnr does not time edge clock nets, so that skew is
not reported. A test place and route of the capture clocking with this
arrangement packed and routed with the sites listed above.

In bank 3 the same rule decides which of the two PLL outputs gets ECLK0. Both
indices work, since each right CLKDIVF takes the bank 3 edge clock of its own
index. With the serializer instance names in use (``clock_serializer`` sorts
before ``data_lane``), the forwarded clock takes ECLK0 and CLKDIVF R0, and the
data takes ECLK1 and CLKDIVF R1.

Gearing start
-------------

Every IDDRX2F and ODDRX2F moves a word between its SCLK and its edge clock
once every two edge clock cycles, on an edge clock edge that the cell counts
from the edge on which it leaves reset. CLKDIVF likewise starts dividing on the
edge that takes its release. The reset inputs of these cells are reached
through untimed fabric routes, so a release that arrives while the edge clock
runs can be taken on different edges by different cells. A cell that starts
one edge clock cycle away from its divider moves every word by two bits, and
the receiver cannot tell that from a framing error.

Every reset of a gearing group therefore follows the X2 start-up sequence of
the vendor's I/O guide (ECP5 and ECP5-5G High-Speed I/O Interface, section on
X2 gearing start-up and reset synchronization). The gearing resets are
asserted, the edge clock is stopped with ECLKSYNCB STOP, CLKDIVF and the
gearing cells leave reset while the clock is stopped, and the clock is started
again. The divider and every cell of the group then take the same first edge
after the restart, so each cell's transfer edge falls on the SCLK rising edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Sequencer
   * - converter A
     - ECLKSYNCB, CLKDIVF L0, nine IDDRX2F
     - ``converter_path[0].supervisor``
   * - converter B
     - two ECLKSYNCB (lanes and frame clock, one STOP), CLKDIVF L1, nine
       IDDRX2F
     - ``converter_path[1].supervisor``
   * - output data and frame
     - ECLKSYNCB, CLKDIVF, nine ODDRX2F
     - ``transmitter.data_start``
   * - forwarded clock
     - ECLKSYNCB, CLKDIVF, one ODDRX2F
     - ``transmitter.forward_start``

The sequencers run on ``array_clk``. It keeps running while any edge clock is
stopped, every reset request that reaches a gearing group is already an array
clock level (the clock supervisor's states, the output sequencer's divider
reset and ``supervisor_reset``), and it comes from the PLL that drives the bank
3 edge clocks, so an output restart launched on a given array edge lands on a
fixed edge clock edge. An array PLL lock loss asserts the array and
supervisor resets asynchronously, which hold every sequencer in its reset
state (gearing resets asserted) until the PLL has locked again, and the
sequence then runs as after a power-on.

Capture groups
~~~~~~~~~~~~~~

The clock supervisor holds the IDDRX2F reset (``gearing_reset``) in its lost
state, with the edge clock running so that the supervisor can see the bit
clock toggle. As soon as the bit clock is seen, it runs the sequence below in
its divider reset state (``DIVIDER_RESET_CYCLES`` = 16). Power-on, array PLL
lock loss, a capture reset (RESET bit 0 or 1), a frame lock loss, a bit clock
loss and a failed training pass all pass through the lost state, so every one
of them ends with this sequence.

.. list-table::
   :header-rows: 1

   * - Array cycle
     - Action
   * - 0
     - STOP raised (IDDRX2F reset already asserted)
   * - 4
     - CLKDIVF reset asserted
   * - 10
     - CLKDIVF and IDDRX2F resets released
   * - 14
     - STOP dropped, the edge clock restarts (on the falling edge at 13.5
       while the release phase is the falling one, see below)
   * - 14 to 270
     - the bit clock must toggle steadily for 256 cycles
   * - 270
     - capture reset released through ``sync_reset`` on the capture clock, and
       training starts

The restart fixes the capture divider on one of two phases against the bit
clock. Which one depends on where the STOP release falls against the bit
clock, and a release next to a sampling edge of the ECLKSYNCB synchronizer can
restart the clock one edge later and flip it. The capture pipeline delay does
not depend on this phase. The cases ``divider_start_late_a`` and
``divider_start_late_b`` restart one converter's edge clocks one edge late after
every STOP, and between them each converter locks on both phases with the
same slot end as in every other case. The testbench logs the phase at every
lock, and ``gearing_resets`` with on-time restarts also locks each converter
on both phases.

The array clock and the converters' bit clocks come from one reference, and an
array cycle is exactly three bit clock periods, so every STOP release of a
capture group falls at the same phase of the bit clock, moved only by drift.
Converter B's two ECLKSYNCB take STOP through separate routes and synchronize
it on the same bit clock. They restart one edge apart only when a sampling
edge falls between the arrivals of the release at the two synchronizers. The
release phases that split them therefore form a window once per bit clock
period, whose width is the difference of the two STOP routes plus the
synchronizer's setup and hold window and the skew of the bit clock between
the two buffers. A release inside the window splits the clocks on every
restart. The frame clock's IDDRX2F then works two bits off the lanes, and the
training pass absorbs this. It finds the lanes' eyes two bits from the frame
clock's rotation, takes the frame pattern at that offset and locks on the
split clocks (Specification, section Lane training), so a split of one edge
costs neither a failed pass nor a restart. A split of more than one edge, or
one that meets another fault in the same pass, still fails the pass.

For the passes that fail, the supervisor keeps a release phase bit
(``release_on_fall``). Every failed pass toggles it, and while it is set STOP
is dropped on the falling edge of the array clock that precedes the rising
edge of cycle 14. That edge lies 5 ns earlier, which is 1.5 bit clock
periods, so the two release phases are half a bit clock period (1.67 ns)
apart against the bit clock. Two phases 1.67 ns apart cannot both lie in a window narrower than
1.67 ns. When a restart split the clocks and its pass failed, the next
restart is therefore on time. The argument needs the window plus the movement
of the release between the two restarts (the drift of ``tpd`` over one pass
and the duty cycle error of the array clock) to stay under 1.67 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Bound
     - Held by
   * - difference of converter B's two STOP routes
     - 1.00 ns
     - the crossing check (section Ordered pairs and minimums)
   * - synchronizer setup and hold window, bit clock skew between the two
       buffers, drift over one pass and duty cycle error of the array clock
     - 0.67 ns in all
     - assumed, not reported by the flow

nextpnr does not time the STOP routes, so their difference is checked on the
routed design instead. In the release run of commit 6246e64, whose STOP came
from one flop, the longest route to one buffer less the shortest to the other
was at most 0.42 ns on seeds 1, 3 and 4. No placement rule is added, because
the check fails a routed design that misses the bound.

The phase bit keeps its value after a lock, so later restarts use the phase
that locked. Only the power-on and supervisor resets clear it. A first pass
that fails for another reason moves the release to the other phase, and a
split of one edge on that phase is absorbed by the second pass as by any
other.

A failed pass toggles ``release_phase_next`` on the rising edge of the
synchronized restart request, and ``release_on_fall`` takes it on the edge of
cycle 4 of the sequence, in the numbering of the table above. ``stop_rise`` is
high from cycle 0 to cycle 14 and ``stop_fall`` from 0.5 to 13.5, so both
inputs of the multiplexer that drives STOP are high before and after the
change, and the output stays high, as a LUT output does when one input
changes between two equal entries. ``stop_fall`` takes ``stop_short``, a copy
of ``stop_rise`` that ends one cycle earlier, on the falling edge of the array
clock, a half-cycle path of one route inside the supervisor. ``stop_fall`` has no
reset, so that the supervisor's reset does not reach it in half a cycle from
across the die. ``release_on_fall`` is reset and keeps it off STOP until it
has followed ``stop_short``. A sample taken late on it
would move the release by one array cycle to the next falling edge, on the
same phase against the bit clock. The top-level testbench stops if STOP falls
on an array clock edge other than the one the phase bit selects, if STOP is
high for less than one array cycle, or if the phase bit changes while either
multiplexer input is low.

Output groups
~~~~~~~~~~~~~

``edge_clock_start`` asserts STOP and both resets as soon as its hold input
rises. For the data group the hold is the output sequencer's divider reset, so
an output reset, an array reset, a power-on and an array PLL lock loss all
start the sequence, and for the forwarded clock it is ``supervisor_reset``.
The output sequencer ends its hold on the edge that starts an even epoch cycle.

.. list-table::
   :header-rows: 1

   * - Array cycle after the hold ends
     - Action
   * - 0
     - STOP, CLKDIVF reset and ODDRX2F reset have been asserted since the hold
       began (at least two cycles)
   * - 3
     - CLKDIVF and ODDRX2F resets released
   * - 6
     - STOP dropped on an even epoch cycle, the edge clock restarts

The output sequencer then measures the divider phase through the output toggle
as before. ALIGNWD is no longer used, because it would slip the divider
against the ODDRX2F transfer edge. When the phase is wrong, the sequencer's
``divider_align`` pulse is taken as a retry: STOP and both resets are asserted
at once, the resets are released three cycles later, and STOP is dropped on
the first cycle from the sixth on whose parity differs from that of the last
restart.
An array cycle is three edge clock cycles, so a restart one cycle later flips
the divider phase against the 20 ns grid of coincident edges, and each retry
flips it again. The slot counter still starts from ``run`` on an even epoch
cycle after the phase check, so the pin-to-pin latency does not depend on how
many retries were needed.

Waits
~~~~~

ECLKSYNCB takes STOP through a synchronizer on the edge clock (two falling
edges in the simulation model, 6.7 ns at 300 MHz). STOP is raised at least 30
ns before a release (95 ns in the capture groups), and a release is followed
by at least 30 ns (35 ns) before STOP is dropped. The capture group figures
are those of the falling release phase, which raises STOP half a cycle later
and drops it half a cycle earlier than the rising one. The STOP and reset
routes from the sequencer flops to the I/O cells are not timed by nextpnr (section
Crossings), so both waits rest on those routes staying below 20 ns. In the
routed design of seed 3 of commit 0d2ba46 the longest route of this kind was
3.62 ns (to the data CLKDIVF ALIGNWD input) and the one to an ODDRX2F reset
2.87 ns. The design of this section has been synthesized and packed but not
yet placed and routed, so the DDR cell names of the routed netlist in the
crossing classes above are taken from the forwarded clock's cell in that run
(``link_clk$tr_io$IOL``) and from the packer's names, not from a routed run.

Converter B's two ECLKSYNCB take the same STOP through separate routes and
synchronizers. A STOP release that falls next to a sampling edge of the bit
clock can restart them one edge apart, which puts the frame clock's IDDRX2F
two bits off the lanes. The training takes this offset into its frame checks
and locks (section Capture groups), but a pass can still fail for other
reasons, and a gearing start that went wrong in another way is not repaired
inside the pass. A failed pass therefore does not start the next one by
itself. The training engine holds in its restart state with
``restart_request`` set, the clock supervisor takes that flag
through a two-flop synchronizer and goes to its lost state, and the capture
reset it asserts clears the flag. The supervisor then leaves the lost state
and runs the sequence above, so the next pass starts on freshly restarted edge
clocks. The flag is a level held until the capture reset acknowledges it, so
the supervisor cannot miss it however the two clocks stand. The restart adds
2.84 us to every failed pass (Specification, section Converter loss and
retrain).

The pass count in TRAINING bits 12:11 is kept in flops that only the power-on
reset clears. A pass that follows a failed one continues the count, and any
other pass starts it at 1. The count steps in the first cycle of the restart
state and is reset when a pass starts. The training engine's timer is loaded
on entry to the restart state and held there, so that neither condition can
change while a capture reset is being asserted from the restart state. A capture reset from another
source (RESET bit 0 or 1, a bit clock loss) that is asserted inside the setup
window of the first edge in the restart state can take the count's two bits
apart as it steps, so 1 to 2 can become 0 or 3. The wrong count is shown at
the next lock. The window is one flop setup time per failed pass.

A restart after a failed pass is made on the other release phase (section
Capture groups), so a split that depends on the release phase does not repeat
on it.

The case ``frame_edge_apart_b`` restarts the frame clock's ECLKSYNCB one edge
after the lanes' one at random per STOP release
(``+stop_late_match=frame_edge_clock``), whatever the release phase. Before the
restart after a failed pass was added, in the run on commit 5eb5676, converter
B never locked in the 1,049 us after the capture reset whose restart landed
apart. On commits c24cfd8 and 3138d7f the restart after the first failed pass
landed apart again, the third pass locked 360.79 us after the capture reset,
over the two-pass training bound, and B rejoined within 1 ms. Since commit
b66677f the first pass after that reset locks on the split clocks, 132.79 us
after the reset, and B is valid again after 135.55 us.

The case ``frame_edge_phase_b`` makes the frame clock restart late exactly
when the release falls less than 800 ps before the sampling edge
(``+stop_late_mode=3``). After a capture reset of B the rising-edge release
falls 567 ps before the edge and splits the clocks. On commit f7615d2 every
pass failed, every later restart split the clocks again and B never locked.
With the release phase bit (commit 6b29632) the restart after the first
failed pass fell on the falling edge, 2,234 ps before the sampling edge, and
the second pass locked. Since commit b66677f the first pass after the reset
locks on the split clocks with the frame clock two bits off the lanes, and
the case expects one pass and TRAINING bit 7 set at that lock.

Capture phase margin
--------------------

The capture constants are derived in the specification with ideal clock
trees. The routed design of seed 1 on commit d31f772 (nextpnr-ecp5, its routed
netlist and SDF) gives these delays for the clock paths that set where a write
falls against the array clock:

.. list-table::
   :header-rows: 1

   * - Path
     - Routed delay
   * - DCO pin to the ECLKSYNCB input
     - 0.25 ns
   * - ECLKSYNCB output to the bank edge clock buffer
     - 0.10 ns
   * - edge clock to the IDDRX2F ECLK pins and to CLKDIVF
     - 0
   * - CLKDIVF output to its DCCA
     - 0.15 ns
   * - DCCA to the write pointer flops and the IDDRX2F SCLK pins
     - 0
   * - DCO pin to the write pointer clock, in all
     - 0.50 ns
   * - reference pin to the PLL's CLKI
     - 0.25 ns
   * - CLKOS2 to the array clock DCCA
     - 0.15 ns
   * - DCCA to the array clock leaves and to CLKFB
     - 0
   * - reference pin to the array clock leaves, in all (the PLL aligns CLKFB
       with CLKI, so only the input path remains)
     - 0.25 ns
   * - write pointer, clock edge to the samplers' inputs (converter A, B)
     - 0.78 to 1.37 ns, 0.78 to 1.17 ns

nextpnr's ECP5 timing model gives the dedicated clock wires fixed delays and
the global and edge clock distribution and the ECLKSYNCB, CLKDIVF, DCCA and PLL
cells none, so the SDF holds zero for them. The figures above are therefore
what the router knows. The insertion delays that it does not model are left to
the EDGE_MAP check on the first board, as the specification says.

Against the array clock every write moves 0.50 - 0.25 = 0.25 ns later than in
the ideal derivation, and the samplers see it between its clock edge plus the
shortest and the longest pointer path. The margin is the time from the last
sight of the write before the held instant to the instant, and from the instant
to the first sight of the write after it.

.. list-table::
   :header-rows: 1

   * - Converter
     - Writes, modulo 10 ns
     - Seen by the samplers
     - Held phase
     - Margin before, after
     - Nearest at 0.5 ns drift
     - Next best phase
   * - A
     - 1.75, 8.42 ns
     - 2.53 to 3.12, 9.20 to 9.79 ns
     - 2 (5.0 ns)
     - 1.88 ns, 4.20 ns
     - 1.38 ns
     - 3, 1.70 ns
   * - B
     - 0.92, 4.25 ns
     - 1.70 to 2.09, 5.03 to 5.42 ns
     - 3 (7.5 ns)
     - 2.08 ns, 4.20 ns
     - 1.58 ns
     - 0, 1.70 ns

No write crosses a sampling instant between the ideal and the routed figures,
so the sample offsets do not move, and the held phases stay the best of the
four. The constants are unchanged: CAPTURE_PHASE_A = 2, SAMPLE_OFFSET_A = 11,
CAPTURE_PHASE_B = 3, SAMPLE_OFFSET_B = 11. The longest routed pointer path
(1.37 ns) is within the 1.58 ns bound of the capture write pointer class.

Global clocks
-------------

nextpnr promotes every clock net that drives fabric to a global network and
inserts its DCCA, except the array clock, whose DCCA is in the RTL. The capture
clocks use the left DCCAs, the array and output clocks the right DCCAs and the
Ethernet and RGMII receive clocks the top DCCAs.

Board sync
----------

The board sync is taken by a register in its I/O cell (``syn_useioff``), clocked
by the array clock. Because the array clock is zero-delay to the reference
pins, the sync pulse meets the same setup and hold window at the FPGA as a
signal launched by the reference edge. The sync cycle ``S`` is the cycle in
which this I/O register first holds a high value. Its only loads are
registers in the fabric, one in ``control`` near the epoch logic and one in
each copy beside the output framer, the two beamformers, the power monitor
and the front ends, and every use of the pulse starts from one of them in
cycle ``S + 1``. Each path from the I/O register to a fabric register is a
single route with no logic.

Crossings
---------

Every path from a register on one clock to a register on another is taken
from the routed design and held to the bound of its class. nextpnr writes its
delays for the routed design (``--sdf``), and the crossing extraction script
traces each path through the routed netlist from the launching register to
the capturing one. A path's delay is the launching register's clock-to-output
delay, the logic and routing delays on the way and the capturing register's
setup time, as in nextpnr's own timing report, which leaves out the delays of
the clock networks. The extraction also lists the buffer memories whose write
and read ports are on different clocks, and the reset, alignment and stop
inputs of the dividers and edge clock buffers, which nextpnr does not time.

The timing report script gives each listed path the first class below whose
clocks, launching register and capturing register all match. It fails on a
path that matches no class, on a path over the bound of its class and on a
missing or unreadable list. It also requires that the worst listed path of
each pair of clock edges equals the worst path that nextpnr reports for that
pair, so the list and nextpnr's timer cover the same paths. A register is
matched by its signal name in the RTL (``framer.sequencer.run``), by its cell
name in the routed netlist or by the source file that holds it
(``sync_bit.sv``), and ``*`` stands for any text. Minimum delays, the
memories that cross inside their cells and the synchronizer inputs are
checked separately (sections Ordered pairs and minimums, Memories across
clocks and Synchronizers below).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Class
     - Launch
     - Capture
     - Bound
   * - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``, ``array_clk_90``
     - capture write pointer
     - ``*.crossing.write_gray*``
     - ``*.crossing.rise_first*``, ``*.crossing.rise90_first*``,
       ``*.crossing.fall_first*``, ``*.crossing.fall90_first*``
     - 1.58 ns
   * - ``array_clk``
     - ``output_clk``
     - frame buffer write pointer
     - ``framer.write_pointer_gray*``
     - ``framer.reader.pointer_sync.stage*``
     - 10.00 ns
   * - ``array_clk``
     - ``output_clk``
     - run and word shift
     - ``framer.sequencer.run``, ``framer.sequencer.word_shift``
     - ``output_reader.sv``
     - 3.33 ns
   * - ``output_clk``
     - ``array_clk``
     - output toggle
     - ``framer.reader.output_toggle``
     - ``framer.sequencer.toggle_sample``
     - 1.83 ns
   * - ``array_clk``, ``array_clk_90``
     - ``array_clk``, ``array_clk_90``
     - quarter-phase hop
     - any
     - ``capture_crossing.sv``
     - 2.50 ns
   * - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - host handshake
     - any
     - ``*.request_sync[0]``, ``*.acknowledge_sync[0]``, ``*.need_sync[0]``
     - reported only
   * - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - host FIFO pointers
     - ``host_crossing.sv``
     - ``host_crossing.sv``
     - 8.00 ns
   * - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - host FIFO memory
     - ``*.command_memory*``, ``*.answer_memory*``
     - ``*.command_memory*``, ``*.answer_memory*``
     - reported only
   * - any
     - any
     - synchronizer input
     - any
     - ``sync_bit.sv``, ``sync_reset.sv``, ``jtag_bridge.request_sync[0]``,
       ``jtag_bridge.acknowledge_sync[0]``, ``jtag_bridge.jtag_reset_stage*``
     - reported only
   * - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``
     - training status word
     - ``*.crossing.write_training_status*``
     - ``capture_crossing.sv``
     - 10.00 ns
   * - ``jtag_bridge.jtag_clock``
     - ``array_clk``
     - JTAG request word
     - ``jtag_bridge.request_write``, ``jtag_bridge.request_address*``,
       ``jtag_bridge.request_data*``
     - ``jtag_register_bridge.sv``
     - 10.00 ns
   * - ``array_clk``
     - ``jtag_bridge.jtag_clock``
     - JTAG result word
     - ``jtag_register_bridge.sv``
     - ``jtag_register_bridge.sv``
     - 10.00 ns
   * - ``capture_clk[0]``, ``capture_clk[1]``, ``array_clk``, ``rgmii_rxc``
     - ``array_clk``, ``output_clk``, ``ethernet_clk``
     - buffer memory
     - ``*.crossing.memory.*``, ``framer.low_block.memory.*``,
       ``framer.high_block.memory.*``, ``host.rgmii_receiver.memory.*``
     - ``*.crossing.memory.*``, ``framer.low_block.memory.*``,
       ``framer.high_block.memory.*``, ``host.rgmii_receiver.memory.*``
     - reported only
   * - ``rgmii_rxc``, ``ethernet_clk``
     - ``ethernet_clk``, ``rgmii_rxc``
     - receive buffer pointers and handshake
     - ``rgmii_receiver.sv``
     - ``rgmii_receiver.sv``
     - 7.50 ns
   * - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - held word
     - ``bus_synchronizer.sv``
     - ``bus_synchronizer.sv``
     - 8.00 ns
   * - ``array_clk``
     - ``rgmii_rxc``
     - receive delay word
     - ``bus_synchronizer.sv``
     - ``bus_synchronizer.sv``
     - 8.00 ns
   * - ``array_clk``
     - ``ethernet_clk``
     - Ethernet reset hold
     - ``control.sv``
     - ``crossing.ethernet_reset``
     - reported only
   * - ``array_clk``
     - any
     - divider and edge clock control
     - any
     - ``*.port.divider``, ``*.port.edge_clock``,
       ``*.port.frame_edge.frame_edge_clock``, ``transmitter.data_divider``,
       ``transmitter.data_edge``, ``transmitter.forward_edge``,
       ``*.port.lane_capture*``,
       ``*.port.frame_capture*``, ``transmitter.data_lane*``,
       ``transmitter.frame_serializer``, ``adc_*$tr_io$IOL``,
       ``link_data*$tr_io$IOL``, ``link_frame$tr_io$IOL``
     - reported only
   * - ``array_clk``
     - ``transmitter.forward_sclk``
     - forwarded clock divider reset
     - any
     - ``transmitter.forward_divider``, ``transmitter.forward_edge``,
       ``link_clk$tr_io$IOL``
     - reported only

The capture write pointer's bound is the guard that the four-phase sampler
leaves between the held sampling edge and the nearest write edge with the
gearbox write pattern (2.08 ns), less the converter delay drift that the
specification allows after calibration (0.5 ns). Within it every sampler takes
the pointer on the side of the write edge chosen at the first alignment, and
the bits of the Gray code arrive within one code step. The 1.25 ns guard that
holds for any write pattern is not used as the bound.

The frame buffer's write pointer changes once per frame. One array period
(10 ns) keeps its bits within one code step and inside the 13 ns that the
framer's schedule leaves before the read side checks the pointer.

The array and output clocks come from one PLL, and their rising edges
coincide every 20 ns. Between two coincident edges, one array edge falls
midway between two output edges, and the other two output edges lie 3.33 ns
from it. The sequencer changes ``run`` and ``word_shift`` only on the midway
array edges, so the output edge that takes them follows 3.33 ns later. The
output toggle changes on every output edge, and the array edge that takes it
follows 3.33 ns or more later. A toggle launched on a coincident edge is taken
one array period later, because the output clock lags the array clock. That
lag is the uncompensated ECLKSYNCB and CLKDIVF path, assumed to be at most
1.5 ns, which leaves 1.83 ns from output to array. From array to output the lag
only delays the capturing edge, so the setup bound is the full 3.33 ns, and the
hold margin is 3.33 ns less the lag plus the path delay, positive for any lag
below 3.33 ns.

The closest edges of ``array_clk`` and ``array_clk_90`` are a quarter period
(2.5 ns) apart. The sampler hops themselves have 5 ns or 7.5 ns. The read
side's reset is released on an array edge and must reach the quarter-phase
samplers within the same 2.5 ns.

A synchronizer's first stage is bounded by its mean time between failures,
not by a delay, so its paths are listed with their delays and not checked. The
converter training's ``pattern_request`` and ``control``'s ``pattern_active``
are levels that stay put for microseconds, and each crosses through a
``sync_bit`` synchronizer.
Reset synchronizers take the reset asynchronously on both stages and release
it through them.

A held word is stable from before its toggle or flag crosses until the
receiving side has taken it. The receiver takes the word at least one of its
own periods after its synchronizer first samples the toggle or flag, so one
period of the receiving clock bounds every held word. The capture domains'
training status is held to the array period (10 ns). The bus synchronizers
between the array and Ethernet domains (the MAC and IPv4 addresses one way,
the host counters the other) are held to the Ethernet period (8 ns), the
shorter of their two receiving periods. The RGMII_DELAY setting crosses from
the array domain to ``rgmii_rxc`` in a bus synchronizer of its own and is held
to the receive clock period (8 ns). The training status is taken when the
synchronized lock flag rises.

The receive buffer's pointers and handshake flags must reach their first
capture flops within one period of the faster clock of the pair, so that a
sampler sees at most one step of a Gray count. Their bound is the 8 ns
Ethernet period less 0.5 ns for the clock skew between the bits, which nextpnr
leaves out. The Ethernet reset hold is set asynchronously by the RESET register's pulse
and released through the host crossing's handshake, so its paths are listed
only.

Every other path between the two clocks in ``host_crossing.sv`` is a bit of
a Gray pointer (the synthesized netlist keeps no signal name for these flops,
so they are matched by file). The host FIFO pointers change at most once per
cycle of their own clock, by one Gray step. A bound of one Ethernet period (8 ns, the shorter of the two)
keeps the bits of every pointer within one step of each other at the sampling
flops, in both directions, so a landing register reads the old or the new
value. The command count follows the entry pointer of the command's last entry
by one Ethernet cycle, so the array side never sees a command before its
entries. The handshake levels ``request``, ``acknowledge`` and
``need`` are single flops on free-running clocks, taken by two-flop
synchronizers, and are only reported.

Each side clears its pointers only while the far side is in Clear (Protocol
models document, section Bank activation pipeline). The first stage of every
pointer synchronizer samples the far pointer on every edge and is reset only
by its own side's power-on reset. The second stage and the converted count
are held at zero on every edge on which their side is not in Run. A first
stage can therefore take a pointer in the middle of its jump to zero, and the
clearing order keeps that sample from going further:

#. A pointer is cleared on the edge that moves its side into the far side's
   Clear phase, and the handshake level that the far side waits for changes
   on the same edge (``acknowledge`` rises on the array side, ``request``
   falls on the Ethernet side).
#. The pointer's bits settle at the first stage within the 8 ns bound of the
   class, which is not longer than either period. Only the first receiving
   edge after the jump (edge 0) can take a mixed value, and edge 1 reloads
   the first stage with the cleared pointer.
#. The receiving side takes the level into its synchronizer on edge 0 at the
   earliest and acts on it on edge 2. The array side moves from Clear to Run
   on edge 2 at the earliest, so its second stages are held at zero up to
   edge 2 and first load, on edge 3, the sample of edge 2. The Ethernet side
   moves from Clear to Release on edge 2 at the earliest and needs the fall
   of ``acknowledge`` before it runs, so its second stages first load later
   still.

The mixed sample of edge 0 is thus overwritten by at least two clean samples
before a second stage takes one, and a second stage only ever takes the far
pointer's cleared value or a later one. The pending and space flags of the host
FIFOs (Microarchitecture, section Crossing) read the far pointer only from the
second stages, as the landing registers do, so the same holds for them. A
metastable first stage has the whole period until edge 1 to settle, and its
value is not used.

A domain reset of the host path is asserted asynchronously and can cut a write
in the middle of a cycle. Each FIFO therefore keeps a written entry three
cycles in a pipeline before the memory, and commits it only while its side
still runs. The reset reaches the handshake through two flops within three
edges, so an entry taken on an edge that the reset cut is never committed. The
read and pop paths have no such pipeline, because a pointer they leave wrong
is only seen by the far side before the handshake, whose clearing discards
every entry involved.

The buffer memories cross inside their cells. An entry is written no later
than the write edge that advances the Gray pointer past it, and the read side
sees that pointer only through its samplers, two or more of its own edges
later, so there is no routed path to bound. Each such memory is listed with
its clocks and rule in section Memories across clocks.

nextpnr does not time the reset inputs of the CLKDIVF dividers and the DDR
cells or the stop inputs of the ECLKSYNCB buffers. Every one of them changes
only while its edge clock is stopped or is asserted asynchronously (section
Gearing start), the capture pipeline delay is made constant over the capture
dividers' phase, and the output divider's phase is measured through the output
toggle and corrected by a restart, so their delays set no phase and are
listed only.

The forwarded clock divider and its serializer leave reset inside a stop of
their edge clock like the data group. The serializer sends the constant
pattern 1010 on the 90° edge clock, so the paths carry no data. They are
listed only.

Paths to and from I/O pins are not in this table. Their budgets are in the
External interface timing document.

Ordered pairs and minimums
~~~~~~~~~~~~~~~~~~~~~~~~~~

Some crossings are safe only because one path arrives before another. A
handshake word is launched on the same source edge as its toggle or earlier.
The receiving side takes the toggle through two flops and the word on its
next edge, so the word is taken two receiving periods after the first edge
that can see the toggle. The word must therefore reach its capture flops
within two receiving periods of the toggle reaching the first stage. The
bound keeps one of those periods for the synchronizer to resolve and 0.5 ns
for clock skew between the capture flops, which nextpnr leaves out. It is one
period less 0.5 ns, of the shorter clock where a pair goes both ways or one
side is the 25 MHz JTAG clock.

The command count follows the entry pointer step of the command's last entry
by one Ethernet cycle. The array side must never see the count step before
the pointer step, so the pointer path may exceed the count path by less than
the Ethernet period less 0.5 ns. The synthesized netlist keeps no names for
the host FIFO pointer flops, so the check takes the slowest of all host FIFO
pointer paths from the Ethernet side against the fastest, which is stricter.

Converter B's two STOP routes must stay within 1.00 ns of each other, because
the release phase after a failed pass rests on that (section Capture groups).
The routes are untimed, so they have no setup time, and the two rows below
hold the longest route to either buffer against the shortest route to the
other. A release is launched by one flop (``stop_rise``, ``stop_fall`` or
``release_on_fall``) and reaches both buffers through the one multiplexer, so
the two routes of each launching flop are held against each other. Where both
sides of a pair read any launch, the check pairs paths by their launching cell
in the routed netlist, which does not rest on the names that synthesis gives
these flops. Taking the slowest flop's route to one buffer against the fastest
flop's route to the other compares two releases that never happen together,
and on seed 1 of commit ce10e74 it gave 1.035 ns where no flop exceeds
0.694 ns.

For each pair in the table the earlier path's routed maximum (clock to
output, logic, routing and setup, as in the crossing table) less the later
path's routed minimum (clock to output, logic and routing) must not exceed the
bound. Where a ``*`` leads a pattern, the text it matches names the instance,
and the paths of one instance are paired only with each other.

.. list-table::
   :header-rows: 1

   * - Pair
     - From
     - To
     - Earlier
     - Later
     - Bound
     - Reason
   * - held word before its request
     - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - ``*.held*`` to any
     - ``*.request`` to ``*.request_synchronizer.stage*``
     - 7.50 ns
     - Ethernet period less skew, the shorter receiving period
   * - JTAG request word before its toggle
     - ``jtag_bridge.jtag_clock``
     - ``array_clk``
     - ``jtag_bridge.request_write``, ``jtag_bridge.request_address*``, ``jtag_bridge.request_data*`` to any
     - ``jtag_bridge.request_toggle`` to ``jtag_bridge.request_sync*``
     - 9.50 ns
     - array period less skew
   * - JTAG result word before its toggle
     - ``array_clk``
     - ``jtag_bridge.jtag_clock``
     - ``jtag_register_bridge.sv`` to ``jtag_register_bridge.sv``
     - ``jtag_bridge.acknowledge_toggle`` to ``jtag_bridge.acknowledge_sync*``
     - 9.50 ns
     - array period less skew, the shorter of the two clocks
   * - training status before the lock flag
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``
     - ``*.crossing.write_training_status*`` to any
     - any to ``*.crossing.locked_synchronizer.stage*``
     - 9.50 ns
     - array period less skew
   * - command count after its entry pointer
     - ``ethernet_clk``
     - ``array_clk``
     - ``host_crossing.sv`` to ``host_crossing.sv``
     - ``host_crossing.sv`` to ``host_crossing.sv``
     - 7.50 ns
     - Ethernet period less skew, the count trails the pointer by one cycle
   * - converter B STOP, lanes before frame clock
     - ``array_clk``
     - any
     - any to ``converter_path[1].port.edge_clock``
     - any to ``converter_path[1].port.frame_edge.frame_edge_clock``
     - 1.00 ns
     - half a bit clock period less 0.67 ns for the assumed terms
   * - converter B STOP, frame clock before lanes
     - ``array_clk``
     - any
     - any to ``converter_path[1].port.frame_edge.frame_edge_clock``
     - any to ``converter_path[1].port.edge_clock``
     - 1.00 ns
     - half a bit clock period less 0.67 ns for the assumed terms

A single path needs a routed minimum where its capturing clock has an edge
that must not take it. The output toggle launched on an output edge that
coincides with an array edge must be taken by the next array edge, one array
period later. The output clock lags the array clock by the uncompensated
ECLKSYNCB and CLKDIVF path, which is zero or more, so the routed minimum
alone must cover the capture flop's hold time. The run and word shift levels
change on the midway array edges. The output edge before such an edge lies
3.33 ns earlier plus the lag, and with the lag at its assumed 1.5 ns at most,
the routed minimum must exceed the hold time less 1.83 ns.

A Gray pointer must step after the memory write that it covers. Every buffer
writes the entry on the pointer's edge or an earlier one, and nextpnr's model
completes the write in the cell at the write edge. Any pointer path of zero
or more therefore keeps the order, and the margin is the two or more read
periods between the first sampler and the read (three array periods for the
capture buffers). The pointer rows hold each pointer's routed minimum to that
floor, so a pointer path that the extraction loses fails its row.

In the table a bound is a floor on the routed minimum. Where it reads hold
plus or minus a figure, the capturing register's hold time from the SDF is
added to the floor.

.. list-table::
   :header-rows: 1

   * - Minimum path
     - From
     - To
     - Launch
     - Capture
     - Bound
     - Reason
   * - output toggle
     - ``output_clk``
     - ``array_clk``
     - ``framer.reader.output_toggle``
     - ``framer.sequencer.toggle_sample``
     - hold + 0.00 ns
     - lag of zero or more, so the next array edge takes it
   * - run and word shift
     - ``array_clk``
     - ``output_clk``
     - ``framer.sequencer.run``, ``framer.sequencer.word_shift``
     - ``output_reader.sv``
     - hold − 1.83 ns
     - previous output edge 3.33 ns before launch, lag at most 1.5 ns
   * - capture write pointer
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``, ``array_clk_90``
     - ``*.crossing.write_gray*``
     - ``*.crossing.rise_first*``, ``*.crossing.rise90_first*``, ``*.crossing.fall_first*``, ``*.crossing.fall90_first*``
     - 0.00 ns
     - written on the same edge, read three array periods after sampling
   * - frame buffer write pointer
     - ``array_clk``
     - ``output_clk``
     - ``framer.write_pointer_gray*``
     - ``framer.reader.pointer_sync.stage*``
     - 0.00 ns
     - written an edge earlier, read two output periods after sampling
   * - receive buffer write pointer
     - ``rgmii_rxc``
     - ``ethernet_clk``
     - ``host.rgmii_receiver.write_gray*``
     - ``rgmii_receiver.sv``
     - 0.00 ns
     - written a cycle earlier, read two Ethernet periods after sampling
   * - host FIFO pointers
     - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - ``host_crossing.sv``
     - ``host_crossing.sv``
     - 0.00 ns
     - committed earlier, read two periods after sampling

nextpnr's SDF gives each delay as a minimum, typical and maximum triple. The
minimums and maximums differ on most cells and wires, so the minimum of each
path is the sum of the minimum figures along its fastest route. Hold times
are nextpnr's own figures, and clock network delays are zero, as for the
maximums.

Memories across clocks
~~~~~~~~~~~~~~~~~~~~~~

Every DP16KD, PDPW16KD and distributed RAM cell in the synthesized netlist is
examined. A DP16KD port writes when its write enable is not tied low and
reads when its outputs drive anything. In the 36-bit mode port A only writes
and both output halves belong to port B. A distributed RAM writes on WCK and
is read by every flop that its outputs reach through logic. Each clock is
traced through DCCA buffers to a net of the clock table. A memory written on
one clock and read on another must match a row below, and its clocks must
equal the row's. An unlisted dual-clock memory, a listed memory on one clock,
a memory type that the check does not know and a row that matches nothing
all fail.

.. list-table::
   :header-rows: 1

   * - Memory
     - Unit
     - Write clock
     - Read clock
     - Rule
   * - capture buffer A (``converter_path[0].crossing.memory.*``)
     - ``capture_crossing``
     - ``capture_clk[0]``
     - ``array_clk``
     - An entry is written on the capture edge that steps the write pointer
       past it. The release reads it only once the held count covers it, at
       least three array periods after the first sampler took that step.
   * - capture buffer B (``converter_path[1].crossing.memory.*``)
     - ``capture_crossing``
     - ``capture_clk[1]``
     - ``array_clk``
     - As capture buffer A.
   * - frame buffer (``framer.low_block.memory.*``, ``framer.high_block.memory.*``)
     - ``output_framer``
     - ``array_clk``
     - ``output_clk``
     - A word is written on the array edge before the write pointer step that
       covers it. The reader uses the pointer two or more output periods after
       its first stage took the step, and the framer's schedule leaves 13 ns
       before the slot is read.
   * - host command FIFO (``crossing.command_memory.*``)
     - ``host_crossing``
     - ``ethernet_clk``
     - ``array_clk``
     - An entry leaves its three-cycle pipeline into the memory before the
       entry pointer step that covers it. The array side reads it two or more
       array periods after its first stage took the step. Both sides clear
       their pointers only through the handshake.
   * - host answer FIFO (``crossing.answer_memory.*``)
     - ``host_crossing``
     - ``array_clk``
     - ``ethernet_clk``
     - As the host command FIFO, with the array side writing and the Ethernet
       side reading.
   * - receive elastic buffer (``host.rgmii_receiver.memory.*``)
     - ``rgmii_receiver``
     - ``rgmii_rxc``
     - ``ethernet_clk``
     - An entry is written one receive cycle before the write pointer step that
       covers it. The Ethernet side reads it two or more of its periods after
       its first stage took the step.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer's first stage is found in the synthesized netlist and
matched to a row of the table below by its name (or source file) and by the
register that feeds it. First stages are the flops whose net carries
``async_reg`` and whose input does not come from another such flop of the same
clock that feeds only such flops, and every flop that takes a flop of another
clock directly or through one LUT and feeds exactly one flop of its own clock,
which finds hand-written two-flop chains without the attribute. A first stage
that matches no row fails.

A first stage of class bit, Gray or held must be driven by exactly one flop
on a clock of the From column, with no logic between. A LUT whose function
equals one of its inputs is a plain buffer and is followed. Any other LUT is
logic and fails, including an AND with a signal of the receiving domain. The
first stage must be clocked as the To column says, must have no enable from
another domain and, except for a held word, must feed only its own second
stage. The bits of one source register that one clock takes form a group. A
group of class bit must be one bit wide. A Gray group must come from the
register that the Source column names, and the Gray encoding is taken from
this list, because the netlist does not show it. Each named register is
assigned ``n ^ (n >> 1)`` of a count that steps by one, as read in the RTL. A held word is stable
from before its toggle until the receiving side has taken it, under the
handshake of its row in the pair table, so its capture flops may carry an
enable of their own domain.

A reset synchronizer shifts a constant and is set asynchronously, so its
crossing input is the asynchronous set. That input must be an OR of flops,
pins and PLL lock outputs, each possibly inverted, with no other logic. The
OR is 0 only while every input is inactive, so no input change can pulse it
high and assert a reset that nobody asked for. A brief low while one input
rises and another falls is taken up by the two stages.

.. list-table::
   :header-rows: 1

   * - First stage
     - Class
     - From
     - To
     - Source
   * - reset synchronizers (``sync_reset.sv``, ``sync_reset_next.sv``, ``jtag_bridge.jtag_reset_stage*``)
     - reset
     - asynchronous
     - any
     - OR of reset requests
   * - capture write pointer samplers (``*.crossing.rise_first*``, ``*.crossing.rise90_first*``, ``*.crossing.fall_first*``, ``*.crossing.fall90_first*``)
     - Gray
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``, ``array_clk_90``
     - ``*.crossing.write_gray*``
   * - frame buffer write pointer (``framer.reader.pointer_sync.stage*``)
     - Gray
     - ``array_clk``
     - ``output_clk``
     - ``framer.write_pointer_gray*``
   * - receive buffer read pointer (``host.rgmii_receiver.read_gray_first*``)
     - Gray
     - ``ethernet_clk``
     - ``rgmii_rxc``
     - ``host.rgmii_receiver.read_gray*``
   * - receive buffer write pointer (``rgmii_receiver.sv``)
     - Gray
     - ``rgmii_rxc``
     - ``ethernet_clk``
     - ``host.rgmii_receiver.write_gray*``
   * - receive buffer handshake (``host.rgmii_receiver.clear_seen*``, ``host.rgmii_receiver.hold_seen*``, ``host.rgmii_receiver.running_seen*``)
     - bit
     - ``ethernet_clk``, ``rgmii_rxc``
     - ``rgmii_rxc``, ``ethernet_clk``
     - ``host.rgmii_receiver.read_clear``, ``host.rgmii_receiver.write_hold``, ``host.rgmii_receiver.write_running``
   * - host handshake (``crossing.request_sync*``, ``crossing.acknowledge_sync*``, ``crossing.need_sync*``, ``crossing.reset_sync*``, ``crossing.array_reset_sync*``)
     - bit
     - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - ``crossing.request``, ``crossing.acknowledge``, ``crossing.need``, ``crossing.ethernet_reset``, ``crossing.array_reset_held``
   * - JTAG request word (``*``)
     - held
     - ``jtag_bridge.jtag_clock``
     - ``array_clk``
     - ``jtag_bridge.request_write``, ``jtag_bridge.request_address*``, ``jtag_bridge.request_data*``
   * - host FIFO pointers (``host_crossing.sv``)
     - Gray
     - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - ``host_crossing.sv``
   * - receive delay handshake (``host.rgmii_receiver.delay_synchronizer.request_synchronizer.stage*``, ``host.rgmii_receiver.delay_synchronizer.acknowledge_synchronizer.stage*``)
     - bit
     - ``array_clk``, ``rgmii_rxc``
     - ``rgmii_rxc``, ``array_clk``
     - ``host.rgmii_receiver.delay_synchronizer.request``, ``host.rgmii_receiver.delay_synchronizer.acknowledge``
   * - bus synchronizer handshake (``*.request_synchronizer.stage*``, ``*.acknowledge_synchronizer.stage*``)
     - bit
     - ``ethernet_clk``, ``array_clk``
     - ``array_clk``, ``ethernet_clk``
     - ``*.request``, ``*.acknowledge``
   * - JTAG request toggle (``jtag_bridge.request_sync*``)
     - bit
     - ``jtag_bridge.jtag_clock``
     - ``array_clk``
     - ``jtag_bridge.request_toggle``
   * - JTAG acknowledge toggle (``jtag_bridge.acknowledge_sync*``)
     - bit
     - ``array_clk``
     - ``jtag_bridge.jtag_clock``
     - ``jtag_bridge.acknowledge_toggle``
   * - converter lock (``*.crossing.locked_synchronizer.stage*``, ``*.crossing.lock_steady_synchronizer.stage*``)
     - bit
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``
     - any
   * - bit clock toggle (``*.supervisor.toggle_synchronizer.stage*``)
     - bit
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``
     - any
   * - training restart request (``*.supervisor.restart_synchronizer.stage*``)
     - bit
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``
     - any
   * - pattern request (``control.pattern_synchronizer.stage*``)
     - bit
     - ``capture_clk[0]``, ``capture_clk[1]``
     - ``array_clk``
     - any
   * - pattern active (``*.port.pattern_synchronizer.stage*``)
     - bit
     - ``array_clk``
     - ``capture_clk[0]``, ``capture_clk[1]``
     - any
   * - underrun toggle (``framer.underrun_sync.stage*``)
     - bit
     - ``output_clk``
     - ``array_clk``
     - any
   * - array reset level (``power.reset_synchronizer.stage*``, ``snapshot.reset_synchronizer.stage*``)
     - bit
     - ``array_clk``
     - ``array_clk``
     - ``array_reset_synchronizer.stage*``
   * - Ethernet reset level (``host.engine_reset_synchronizer.stage*``)
     - bit
     - ``ethernet_clk``
     - ``ethernet_clk``
     - ``crossing.ethernet_reset``

The first stages of the host FIFO pointers and of both receive buffer
pointers load the source pointer on every edge, and only their second stages
and converted counts are cleared. Sections Crossings and Reset as a unit count
the edges that keep a sample taken during a clear out of the second stage. The
check reads only a flop's data input, so a synchronous clear on a first
stage's own reset input (as the receive buffer read pointer had up to commit
b9304e6) passes it unseen.

The crossing check runs in the place and route flow of every seed after the
crossing extraction and fails the seed's run when any of its parts fails. It
reads this document, the synthesized netlist and the extraction's list of
routed minimums and maximums.

Resets
------

Every domain reset is asserted asynchronously and released by a two-flop
synchronizer on its own clock (``sync_reset``). The array reset's synchronizer
(``sync_reset_next``) has three stages and gives its second, the level that
the reset takes on the next edge, to ``control``'s register port. The board reset acts as the
power-on reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
     - Clears
   * - ``power_on_reset``
     - board reset
     - ``array_clk``
     - configuration registers, events and counters of ``control``
   * - ``array_reset``
     - board reset, array PLL lock loss, RESET bit 2
     - ``array_clk``
     - epoch, timestamp and datapath state, and both sides of the capture
       buffers (the converters stay trained); the register port reports not
       ready from the first edge after the assertion
   * - capture A or B
     - clock supervisor (board reset, array PLL lock loss, bit clock lost,
       RESET bit 0 or 1, frame lock lost, failed training pass)
     - ``capture_clk[0]`` or ``capture_clk[1]``
     - converter port and the write side of its buffer; the read side is held
       until both pointers are clear
   * - CLKDIVF L0 or L1 and the IDDRX2F of its converter
     - clock supervisor, on every loss, retrain, failed training pass and
       capture reset
     - array clock, inside a stop of the edge clock (section Gearing start)
     - divider phase and IDDRX2F transfer edge
   * - output
     - board reset, array PLL lock loss, RESET bit 3, array reset
     - released by the array side on an even epoch cycle, the data CLKDIVF
       and ODDRX2F inside a stop of their edge clock (section Gearing start)
     - output domain, CLKDIVF and ODDRX2F of bank 3
   * - Ethernet
     - board reset, Ethernet PLL lock loss, RESET bit 4
     - ``ethernet_clk``
     - host port and the Ethernet side of the host crossing, held until the
       crossing's handshake has taken it; the PHY reset follows only the board
       reset and the Ethernet PLL

The RESET register (Interface, section Register map) pulses the domain reset
requests. Its pulse counter is cleared only by the power-on reset, so an array
reset that it requests runs to the end.

A domain reset level that two units use is synchronized once for each of
them, and each copy is placed beside its user. The power monitor and the
snapshot buffer take the array reset through a ``sync_bit`` each, and the host
crossing (``crossing.reset_sync``) and the command engine
(``host.engine_reset_synchronizer``) take ``ethernet_reset`` through one each.
The flops of ``sync_bit`` carry ``keep``, because synthesis would otherwise
merge two synchronizers of one signal on one clock.

``ethernet_reset`` rises asynchronously, so its two copies can take the rise
one edge apart. The request synchronizer holds it for two edges after the
request ends, and its release waits for the Clear state, so it falls on the
third edge after the rise at the earliest. Both copies are high by then, and
they follow the synchronous fall together. The copies therefore differ only
while ``ethernet_reset`` holds the command engine in reset and keeps
``command_ready`` and ``answer_valid`` low. The crossing's port flags carry
its Run flop but not its own copy. Run rises only after the acknowledge has
fallen, a round trip through the array side after the release, so Run and
the crossing's copy are never both high while ``ethernet_reset`` is low.

A register cleared only at power-on that takes its next value from logic the
array reset clears can be caught by an array reset inside its setup window, and
a multi-bit register can then take a mix of its old and new value. The host
executor's replay key and count are therefore written only from single flops
outside the array reset, which hold the decision from the edge before
(Microarchitecture, section Executor). A single flop settles to one value, so
the key is taken or counted whole. The host grant includes ``host_request``,
which the array reset clears, so it is sampled by the register arbiter's slot
flop alone. The fields of the access are loaded from registers that the array
reset leaves alone, and the executor counts the access from the slot flop
(``host_taken``), so an access is taken and counted whole.

``register_ready`` does not read the array reset itself. It is the AND of two
flops of ``control`` outside the reset: ``port_reset``, a copy of the array
reset synchronizer's last stage without its asynchronous set, which takes the
stage before it, and ``port_busy``, which holds the two cycles of a switch
entry check. Every flop
that takes an access on an edge therefore sees one ready on that edge: the
arbiter's slot and its fields, ``control``'s registers and the JTAG bridge. The
slot releases exactly the write that ``control`` takes, a JTAG grant into a
full slot loads it exactly when ``control`` takes the access in it, and the
bridge answers done exactly when the slot holds its access. The JTAG hold is
the executor's ``host_weight_block`` taken through a flop of the arbiter,
because the executor clears it asynchronously. It follows the block a cycle
late, and the block's first word lands a cycle after that.

The cost is one cycle at an asynchronous assertion. An array reset from the
board reset or the array PLL reaches ``register_ready`` on the first edge
after it is asserted, and an access taken in that cycle takes effect in the
registers that the reset leaves alone, as if it had come a cycle earlier. A
read taken then is lost, and a switch entry pushed then is emptied with the
queue, as they would be a cycle earlier. A RESET write of bit 2 sets
``port_busy`` on the edge that takes it, so the reset that it requests meets a
closed port. The release costs nothing, because ``port_reset`` falls with the
reset. The synchronizer has a third stage for ``port_reset``, so that the
stage that it takes has settled through two flops, like the reset itself, and
the array reset is released on the third edge after its request ends, an edge
later than the other domain resets. ``port_reset`` is marked
``async_reg``, so the crossing check takes it as a later stage.

A host weight word is decided by ``control``'s ``host_weight_landed``, a flop
outside the array reset that samples the reset with the word and its refusal.
The table is written on the next edge from that flop and from registers that
the reset leaves alone, without a reset gate at the table, and the executor
counts the word from the same flop, so a word is written and counted whole. A
WEIGHT_Q word waits in ``control``'s one-word slot, which offers it to the
table on every edge outside the reset. ``register_weight_landed`` alone samples
the offer with the reset and ``register_landed_refused`` alone samples its
refusal, whose ``bank_named`` the reset clears. The slot empties, the table is
written and WEIGHT_REFUSED counts from those two flops on the next edge, and a
word that meets a landing host word stays in the slot, also when a reset
splits the two landing flops. A WEIGHT_Q word is therefore written once or
refused and counted once. Either of the two refusal outcomes is right at a
reset, because the reset empties the queue that named the bank.

The JTAG bridge ends a read in one flop (``read_over``), which samples
``register_read_valid`` and the reset, and toggles its acknowledge on the next
edge. The read data and its valid flag are both cleared by the array reset
and taken by separate flops of the bridge, so a reset on the data edge of a
JTAG read can still answer done with a partly cleared word.

``slot_tb`` lands an array reset on each edge from four before to four after
each of these hand-offs and runs every mix of the flops outside the reset that
differ between the two sides of the edge (Verification, section Register port
at an array reset).

RGMII receive domain
--------------------

The PHY recovers the receive clock from the link partner, so ``rgmii_rxc``
(pin D13, PCLKT1_0, 125 MHz ±100 ppm) has no fixed relation to
``ethernet_clk``. It is promoted to a global network and clocks only the five
IDDRX1F cells of RX_CTL and RXD, the control of their input delays and the
write side of the receive elastic buffer: the byte register, the preamble and
start of frame delimiter parser, the write pointer and the write side of the
reset handshake. The PHY is assumed to run in RGMII mode with internal receive
delay, so the data at the pins is centred on both RXC edges.

Each of the five inputs passes a DELAYF before its IDDRX1F. All five share one
tap setting, which the host writes in RGMII_DELAY (Interface, section Register
map). The setting crosses to ``rgmii_rxc`` in a bus synchronizer, and a stepper
on ``rgmii_rxc`` moves the five cells towards it by one tap per two cycles. It
sets DIRECTION a cycle before each MOVE pulse and counts the taps itself,
because the cells do not report their tap. A power-on reset loads the default
tap (DEL_VALUE) through LOADN and is the only reset of the stepper, so a receive
or Ethernet reset leaves the setting in force. A frame that arrives while the
tap moves may be corrupted and is then dropped by the preamble check or the
FCS.

Each IDDRX1F takes the rising-edge nibble on Q0 and the falling-edge nibble on
Q1, so a byte is ``{Q1, Q0}`` of the four data cells. RX_DV is the rising-edge
value of RX_CTL and RX_ER is the exclusive OR of its two values. Outside a
frame (RX_DV low) RX_ER and the data carry carrier extension or in-band status,
which are ignored.

The receive reset ``receive_reset_request`` is the OR of the board reset, the
Ethernet PLL lock loss and RESET bit 5. It is an asynchronous level. The RGMII
receive logic takes it, together with ``ethernet_reset``, through a
``sync_reset`` on ``rgmii_rxc``. If the PHY stops RXC the write side simply
stays in reset until the clock returns.

Receive elastic buffer
----------------------

The buffer carries the frame bytes from ``rgmii_rxc`` to ``ethernet_clk``. It
holds 16 entries of 11 bits (the byte, first, last and error) in distributed
RAM, written on ``rgmii_rxc`` and read asynchronously by the Ethernet side.
Both pointers are five-bit Gray counts, each taken through two flops on the
other clock. The preamble and the start of frame delimiter are not written, and
each byte is written one cycle late, because the last byte is known only when
RX_DV falls.

The read side starts a frame three cycles after it first sees the frame's
first entry and then reads one entry per cycle. A frame of up to 1,522 bytes
therefore leaves the buffer without a gap, and ``rx_valid`` stays high from the
first byte to the last.

Depth
~~~~~

Both clocks are 125 MHz ±100 ppm, so their frequencies differ by at most
200 ppm. Over the longest frame that the receiver accepts (1,522 bytes after
the delimiter) the two sides drift apart by

.. code-block:: none

   1,522 bytes * 200e-6 = 0.30 byte

The read side sees a new entry two or three of its cycles after it is
written. When it starts a frame after its three-cycle wait, between five and
seven entries are therefore written and unread, and the read side sees at
least two of them. An underflow needs a drift of more than two entries
(10,000 bytes at 200 ppm). The write side sees the read pointer one cycle
later than the read side sees the write pointer, because it converts the Gray
count to binary in a register, and it registers its room flag a cycle early.
Its view of the fill is at most

.. code-block:: none

   7 unread + 0.3 drift + 4 cycles of read pointer latency = 11.3 entries

It writes a data byte only while its view a cycle earlier showed at most 13
entries (two free entries after that cycle's own write, one for the byte and
one for an entry that closes the frame). That leaves 1.7 entries of drift,
8,500 bytes at 200 ppm, so 16 entries carry every frame up to 1,522 bytes with
the clocks anywhere in their tolerance. The count is conservative. The drift does not accumulate from frame to
frame. The read side empties the buffer within eight cycles of the last
write, and the next frame's first entry is written no earlier than the
inter-frame gap (64 bit times at a receiver) plus the preamble and delimiter
later.

In the unit testbench at ±100 ppm and ±200 ppm the write side's view reached
at most 9 entries. At +1,000 ppm an over-long frame overflowed after 5,832
bytes, about 5.8 entries of drift, and was closed with an error.

Overflow and errors
~~~~~~~~~~~~~~~~~~~

When the write side's view leaves no room for a data byte, it writes the held
byte as the last byte of the frame with the error flag, and drops the rest of
the frame. RX_ER during a frame does the same. The entry kept free for this
means that a frame that has started in the buffer is always closed. A frame is
dropped without a trace only if the buffer is full when its first byte would
be written, which needs a gap shorter than the 802.3 minimum.

Reset as a unit
~~~~~~~~~~~~~~~

Either reset (the receive reset or ``ethernet_reset``) sets ``write_hold`` on
the write side at once, and writing stops. The pointers are then cleared by a
handshake, so that a Gray count that jumps never reaches a second
synchronizer stage:

#. The read side sees ``write_hold`` through two flops and sets
   ``read_clear``, which holds its read pointer and the second stage of its
   write pointer synchronizer at zero. An Ethernet reset sets ``read_clear``
   directly.
#. The write side sees ``read_clear`` through two flops, clears its write
   pointer, the second stage of its read pointer synchronizer and its copy of
   the read pointer, and drops ``write_hold`` once the reset request has
   ended.
#. The read side sees ``write_hold`` low and drops ``read_clear``.
#. The write side sees ``read_clear`` low and starts writing again
   (``write_running``).

Writes start again only after step 4, so an acknowledge that is still high
from an earlier reset can only ever clear pointers that are already zero.

``receive_in_reset`` is high from the moment the read side sees
``write_running`` low until it sees it high again, so a frame whose preamble
starts after ``receive_in_reset`` falls is received whole. While
``receive_in_reset`` is high the read side reads nothing. A frame that had
already started at the output when the buffer stopped is closed with one byte
that carries ``rx_last`` and ``rx_error``, so the MAC counts it and drops it.
A frame none of whose bytes had left the buffer is discarded with the buffer,
as any frame that arrives during a reset. A frame whose preamble started before
the write side was running is ignored until RX_DV falls.

The first stage of the write pointer synchronizer (``write_gray_first``)
samples on every Ethernet edge and is reset only by ``ethernet_reset``, so
it can take the write pointer in the middle of its jump to zero in step 2.
The write pointer jumps while ``read_clear`` is high, and ``write_hold``
falls no earlier than the next ``rgmii_rxc`` edge. The pointer's bits settle
within the 7.50 ns bound, so only the first Ethernet edge after the jump
(edge 0) can take a mixed value, and edge 1 reloads the first stage with
zero. The fall of ``write_hold`` is taken into ``hold_seen`` on edge 0 at the
earliest and ``read_clear`` falls on edge 2, so the second stage is cleared
up to edge 2 and first loads, on edge 3, the sample of edge 2. Two clean
samples follow the mixed one before the second stage takes any.

The first stage of the read pointer synchronizer (``read_gray_first``)
samples on every ``rgmii_rxc`` edge and has no reset. The read pointer jumps
to zero one Ethernet edge after ``read_clear`` rises, or together with it on
an Ethernet reset. Counted from the ``rgmii_rxc`` edge that first takes
``read_clear`` (edge 0), the 7.50 ns bound leaves a mixed sample on edge 2 at
the latest. The write side clears the second stage and ``read_count_seen`` on
every edge from edge 2 up to the edge on which ``write_hold`` falls (edge 3 at
the earliest), so the second stage first loads the sample of edge 3 or later,
taken after the jump had settled. The write side does not write from the rise of ``write_hold`` until
it sees ``read_clear`` low again, so its copy of the read pointer is not used
in between.

Crossing paths
~~~~~~~~~~~~~~

The buffer's paths are held to the receive buffer class of the crossing table
above (section Crossings). The pointer bound is 7.50 ns.

A pointer's bits must reach the first capture flops within one period of the
writing clock, so that the sampler sees at most one step of the Gray code. The
bound leaves 0.5 ns of the 8 ns period for clock skew between the bits, since
nextpnr leaves clock network delays out. An entry is written at least one
write cycle before the write pointer step that covers it is launched, and it is
read two or more read cycles after that step is seen, so the asynchronous read
of the distributed RAM has no timed path across the domains.

RGMII timing budget
-------------------

The budgets are at the FPGA pins and at the PHY's internal samplers, for the
PHY in RGMII mode with internal delay on both directions (Reduced Gigabit
Media Independent Interface, version 2.0, timing table). Figures marked assumed are not measured or taken from a
device-specific data sheet here. The IDDRX1F and ODDRX1F figures are those of
the timing database that nextpnr uses for speed grade 8, at the I/O logic cell.
The board traces of each direction are assumed matched to within 0.1 ns.

Receive
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - data valid before each RXC edge at the FPGA pins (PHY, assumed)
     - 1.2 ns
   * - data valid after each RXC edge at the FPGA pins (PHY, assumed)
     - 1.2 ns
   * - board skew between RXC and the data (assumed)
     - ±0.1 ns
   * - IDDRX1F setup at the cell
     - 0.305 ns
   * - IDDRX1F hold at the cell
     - 0.197 ns
   * - RXC high or low time (RGMII v2.0, 45 % of 8 ns), against the IDDRX1F
       minimum clock pulse width of 2.0 ns
     - 3.6 ns

Let Δ be the delay from the RXC pin through the global network to the I/O
logic clock, less the delay from a data pin to its I/O logic input. The
window closes when

.. code-block:: none

   setup:  1.2 - 0.1 + Δ >= 0.305   so Δ >= -0.80 ns
   hold:   1.2 - 0.1 - Δ >= 0.197   so Δ <= +0.90 ns

nextpnr models clock networks as zero delay, so Δ is not reported by the
tools used here. It must come from the vendor's timing model or a measurement
on the board. The DELAYF in front of each input cell adds its tap count times
the step to the data path, so Δ falls by one step per tap. The step is the
specification's assumed DELAYF step of 25 ps (ECP5 and ECP5-5G Family Data
Sheet, not checked against a vendor timing model), and the tap runs from 0 to
127 (3.175 ns).

Let Δ₀ be Δ at tap 0. The clock reaches the input cells through the global
network and the data through its input buffer alone, so Δ₀ is expected to be
positive, but no figure for it is used here. The default tap is the middle of
the range, 64 (1.60 ns), so the setting can move the data by 1.6 ns either
way. At tap ``t`` the window holds for

.. code-block:: none

   -0.80 + 0.025 t  <=  Δ₀  <=  0.90 + 0.025 t   (ns)

   default, t = 64:    +0.80 <= Δ₀ <= +2.50 ns
   any t, 0 to 127:    -0.80 <= Δ₀ <= +4.08 ns

On the first board the window is found by stepping RGMII_DELAY while frames
are received and counted in HOST_COUNTERS, and the setting is the middle of the
taps that pass. The register is cleared to the default at power-on, so the
setting must be written again after every power-on, but no new image is
needed. The top-level testbench stands for the Δ₀ that the default assumes by
sending the data 1.6 ns ahead of RXC, because the ECP5 models give the clock
network no delay.

Transmit
~~~~~~~~

TXC comes from an ODDRX1F that sends 1 then 0, in the same bank and on the
same clock as the five data cells, so clock and data leave edge-aligned and
the PHY's internal transmit delay centres the clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ODDRX1F clock to output at the cell
     - 0.739 to 0.743 ns
   * - skew between TXC and the data at the FPGA pins, same bank, same I/O
       type (assumed)
     - ±0.2 ns
   * - board skew between TXC and the data (assumed)
     - ±0.1 ns
   * - TXC high or low time (ODDRX1F from the 50 % PLL output, assumed)
     - 3.8 ns
   * - PHY transmit delay (assumed)
     - 1.8 to 2.2 ns
   * - PHY sampler setup and hold (RGMII v2.0 receive figures, assumed to hold
       at the internal sampler)
     - 1.0 ns each

.. code-block:: none

   setup:  1.8 - 0.2 - 0.1 = 1.5 ns  >= 1.0 ns, margin 0.5 ns
   hold:   3.8 - 2.2 - 0.2 - 0.1 = 1.3 ns  >= 1.0 ns, margin 0.3 ns

The equal clock-to-output delays of the six ODDRX1F cells cancel. TXC runs
through an Ethernet reset, because the ODDRX1F cells are not reset and only
the registers in front of them are.
