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
same kind of path, and the frame clock's own DELAYF absorbs the small static
skew between the two edge clock trees during training. nextpnr does not time
edge clock nets, so that skew is not reported. A test place and route of the
capture clocking with this arrangement packed and routed with the sites listed
above.

In bank 3 the same rule decides which of the two PLL outputs gets ECLK0. Both
indices work, since each right CLKDIVF takes the bank 3 edge clock of its own
index. With the serializer instance names in use (``clock_serializer`` sorts
before ``data_lane``), the forwarded clock takes ECLK0 and CLKDIVF R0, and the
data takes ECLK1 and CLKDIVF R1.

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
which this I/O register first holds a high value.

Crossings
---------

nextpnr reports the worst path of every pair of clock domains as a maximum
delay (clock to output, routing and setup) and checks no requirement on it.
The timing report script compares each reported pair with the bound below and
fails on a pair that is missing from this table or over its bound. nextpnr
reports one path per pair, so the bound applies to every path between the two
domains. Minimum delays between domains are not reported.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Data
     - Method
     - Bound
   * - ``capture_clk[0]``
     - ``array_clk``
     - four samples, frame check, write pointer, status
     - dual-clock buffer of depth 16 with a Gray write pointer sampled on four
       phases of the array clock; status by two-flop synchronizers
     - 1.58 ns
   * - ``capture_clk[0]``
     - ``array_clk_90``
     - write pointer
     - quarter-phase samplers of the same buffer
     - 1.58 ns
   * - ``capture_clk[1]``
     - ``array_clk``
     - as converter A
     - as converter A
     - 1.58 ns
   * - ``capture_clk[1]``
     - ``array_clk_90``
     - as converter A
     - as converter A
     - 1.58 ns
   * - ``array_clk``
     - ``capture_clk[0]``
     - reset and read pointer of the buffer
     - two-flop synchronizers; the buffer resets as a unit
     - 6.67 ns
   * - ``array_clk``
     - ``capture_clk[1]``
     - as converter A
     - as converter A
     - 6.67 ns
   * - ``array_clk``
     - ``array_clk_90``
     - sampler control
     - same PLL, 90° apart
     - 2.50 ns
   * - ``array_clk_90``
     - ``array_clk``
     - sampled write pointer
     - same PLL, 90° apart; falling-edge samplers leave a quarter period
     - 2.50 ns
   * - ``array_clk``
     - ``output_clk``
     - frame buffer write pointer, output reset release, ALIGNWD
     - EBR frame buffer with Gray pointers; reset released on an even epoch
       cycle; related clocks of one PLL
     - 1.83 ns
   * - ``output_clk``
     - ``array_clk``
     - read pointer, output toggle
     - Gray pointer; toggle sampled on a timed related-clock path
     - 1.83 ns
   * - ``array_clk``
     - ``transmitter.forward_sclk``
     - reset of the forwarded-clock divider and serializer
     - reset only; the serializer sends a constant pattern
     - none
   * - ``rgmii_rxc``
     - ``ethernet_clk``
     - received bytes
     - elastic buffer with Gray pointers, ±100 ppm
     - 8.00 ns
   * - ``ethernet_clk``
     - ``array_clk``
     - commands, weight writes
     - dual-clock buffers with Gray pointers, in order
     - 8.00 ns
   * - ``array_clk``
     - ``ethernet_clk``
     - read data, status
     - dual-clock buffers with Gray pointers; status by two-flop synchronizers
     - 10.00 ns
   * - ``jtag_bridge.jtag_clock``
     - ``array_clk``
     - request toggle and request word of the JTAG register bridge
     - toggle handshake; the word is held from Update-DR until acknowledged
     - 10 ns
   * - ``array_clk``
     - ``jtag_bridge.jtag_clock``
     - acknowledge toggle, read data, refused flag and reset
     - toggle handshake; the data is held until the next request
     - 10 ns

The capture bound is the guard that the four-phase sampler leaves between the
held sampling edge and the nearest write edge with the gearbox write pattern
(2.08 ns), less the converter delay drift that the specification allows after
calibration (0.5 ns). The 1.25 ns guard that holds for any write pattern is not
used as the bound. The bounds of the two synchronized directions and of the
Ethernet buffers are one period of the source clock, which keeps the Gray
pointer bits within one code step. The array and output clocks are related.
The closest launch-to-capture separation between them is 3.33 ns, from an array
edge to the next output edge and from an output edge to the next array edge.
The output clock is delayed by the uncompensated ECLKSYNCB and CLKDIVF path.
This offset is assumed to be at most 1.5 ns, which leaves 1.83 ns. The 90°
pair has a quarter period of 2.5 ns between the closest edges. The forwarded
clock divider runs 0.83 ns after the output clock, so an array edge and its
next forwarded-clock edge can be less than the assumed offset apart. The only
path into that domain is the reset of its divider and serializer, which
carries no data and is not bounded. Its release must be synchronized in the
forwarded-clock domain. Paths to and
from I/O pins appear in the report as ``<async>`` and are covered by the
interface timing budgets instead.

Resets
------

Every domain reset is asserted asynchronously and released by a two-flop
synchronizer on its own clock (``sync_reset``). The board reset acts as the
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
     - epoch, timestamp and datapath state; the register port reports not
       ready
   * - capture A or B
     - clock supervisor (bit clock lost, RESET bit 0 or 1, frame lock lost,
       array reset)
     - ``capture_clk[0]`` or ``capture_clk[1]``
     - converter port and the write side of its buffer; the read side is held
       until both pointers are clear
   * - CLKDIVF L0 or L1
     - clock supervisor
     - array clock, for 16 cycles
     - divider phase
   * - output
     - board reset, array PLL lock loss, RESET bit 3, array reset
     - released by the array side on an even epoch cycle
     - output domain and CLKDIVF of bank 3
   * - Ethernet
     - board reset, Ethernet PLL lock loss, RESET bit 4
     - ``ethernet_clk``
     - host port; the PHY reset output stays low until the host port is built

The RESET register pulses its domain reset requests for 16 array cycles. Its
pulse counter is cleared only by the power-on reset, so an array reset that it
requests runs to the end.
