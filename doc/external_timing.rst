External interface timing
=========================

.. include:: generated/external_timing_routed.rst

Each external interface has a budget at the FPGA pins. Cell figures (setup,
hold, clock to output, buffer delays) are those of the speed grade 8 timing
database that nextpnr uses. Routed figures are the pin-to-register and
register-to-pin delays of the routed design, traced by ``scripts/io_timing.py``
through nextpnr's routed netlist and SDF; nextpnr gives the clock networks, the
PLL and the ECLKSYNCB, CLKDIVF and DCCA cells no delay, so a routed figure
holds the I/O buffer, the I/O logic and the fabric routing only. Figures
marked assumed are taken neither from a routed design nor from the timing
database, and the board or the far device must hold them. Figures marked board
are limits that the board design must meet.

The routed figures and the margins that follow from them are those of
|routed_source|. They are written into ``doc/generated/external_timing_routed.rst``
by ``scripts/io_timing.py``, which reads the other figures from the tables of
this document whose first column is Symbol. Every release runs it on the
committed seed's routed design (``scripts/release.py``, part ``io-budgets``),
which fails when a routed figure cannot be read, a pin that the budgets take
as registered in its I/O logic cell is on a fabric path, or a margin below is
negative.

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst margin
     - What the board must hold
   * - converter lanes and frame clocks
     - 0.433 ns either side of each lane's trained centre
     - every lane within +-0.6 ns of its converter's frame clock at the
       IDDRX2F, with the bit clock on the PCLKT pin of its bank
   * - board sync
     - 2.75 ns setup, 0.68 ns hold
     - sync launched by the 100 MHz reference edge, clock to pin from
       0.32 to 8.75 ns
   * - output link
     - 0.233 ns either side of the bit centre at the receiver
     - clock pair and every data and frame pair matched to within +-0.05 ns
   * - RGMII receive
     - see the clock and reset plan, section RGMII timing budget
     - PHY in RGMII mode with internal receive delay, traces matched to
       within +-0.1 ns
   * - RGMII transmit
     - 0.5 ns setup, 0.3 ns hold at the PHY sampler
     - PHY in RGMII mode with internal transmit delay, traces matched to
       within +-0.1 ns
   * - converter SPI
     - |spi_write_margin| write, |spi_read_margin| read setup
     - board delay out and back at most 2 ns, skew of SCLK, SDIO and the
       chip selects at most 1 ns
   * - JTAG
     - |jtag_in_margin| of the half TCK period
     - TCK at most 25 MHz
   * - board reset
     - asynchronous
     - low for at least 1 us, monotonic, released at any time

Converter lanes and frame clocks
--------------------------------

The lanes and the frame clock of a converter are captured by IDDRX2F cells on
the edge clock of their bank's bit clock, each behind its own DELAYF. The
budget is derived in the specification (sections Converter lanes and Lane
training): the 1.667 ns bit less the assumed 0.6 ns of eye closure leaves
1.067 ns, and per-lane training places each sampling instant within two steps
of its eye's centre, leaving 0.483 ns either side (0.433 ns on an eye cut by
the end of the delay line). The IDDRX2F setup and hold of the timing database
(0.284 and 0.098 ns) are part of the assumed eye closure.

Training takes up static skew between a lane and its frame clock, so the
board's figure is the total skew at the IDDRX2F, which must stay within the
specification's +-0.6 ns. It is shared as follows.

.. list-table::
   :header-rows: 1

   * - Part of the lane skew
     - Figure
   * - converter output skew between a data lane and its frame clock (assumed)
     - +-0.25 ns
   * - board trace mismatch between any lane and its frame clock (board)
     - +-0.1 ns (about 15 mm on FR-4)
   * - pad to IDDRX2F input through the DELAYF, spread over the lanes of one
       converter (a dedicated path that nextpnr gives no delay, assumed)
     - +-0.1 ns
   * - the two edge clock trees of bank 6, converter B (assumed, not modelled)
     - +-0.1 ns
   * - remaining, converter A and converter B
     - +-0.15 ns, +-0.05 ns

The bit clock must reach its ECLKSYNCB from the PCLKT pin of its own bank
(pin plan, section Clock pins), because the edge clock is the only capture
clock of the lanes. Its drift against the lanes within the converter is part
of the eye closure. The converter's ``tpd`` drift (an assumed +-0.5 ns after
calibration)
moves the write instants against the array clock and is budgeted in the clock
and reset plan, section Capture phase margin.

Board sync
----------

The sync pulse is registered on the array clock in the input register of its
I/O logic cell (IREG). Its data path ``d`` from the pad is the LVDS input buffer
(0.437 ns) and a dedicated connection that nextpnr gives no delay, the
register's setup and hold are 0.317 and 0.258 ns, and the array clock at the register is the reference edge
at the pins within an assumed +-0.5 ns, the static phase error of the array
PLL and the clock tree difference between its feedback path and the register,
which nextpnr does not model.

The board launches the sync with a flip-flop on the rising edge of the same
100 MHz reference. With ``t`` its clock to FPGA pin delay (source, trace and
the reference skew between the source and the FPGA), the register takes the
sync one cycle after its launch when

.. code-block:: none

   setup:  t <= 10 - 0.317 - 0.437 - 0.5 = 8.75 ns
   hold:   t >= 0.258 - 0.437 + 0.5  = 0.32 ns

so ``t`` must lie between 0.32 and 8.75 ns. For a source with an assumed ``t``
of 1.0 to 6.0 ns the setup margin is 2.75 ns and the hold margin 0.68 ns. The sync cycle is defined at the register (clock and reset
plan, section Board sync), so a board whose ``t`` lies on the other side of a
reference edge names a sync cycle one cycle late, which the host sees as
``SYNC_MISMATCH`` against an epoch set before and corrects with a resync.

Output link
-----------

The eight data pairs and the frame pair leave ODDRX2F cells on one edge clock
of bank 3 (the array PLL's CLKOP), and the clock pair leaves an ODDRX2F on the
other edge clock of the bank (CLKOS, 90° of 300 MHz later, 0.833 ns), so each
clock edge lies at the centre of a data bit (Interface, section Output link).
Every pair has the same cells: ODDRX2F clock to output 0.973 to 0.977 ns and
the LVDS output buffer 0.957 to 0.959 ns, so the cell delays cancel to within
6 ps. The connection from each ODDRX2F to its pad is dedicated, and nextpnr
gives it the same fixed delay for every pair.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - half a bit at 600 Mb/s
     - 0.833 ns
   * - CLKOS against CLKOP phase error at the PLL (assumed)
     - +-0.1 ns
   * - bank 3 edge clock trees, ECLK0 against ECLK1 (assumed, not modelled)
     - +-0.1 ns
   * - output skew between pairs of one bank with the same cells (assumed)
     - +-0.1 ns
   * - PLL output jitter (assumed)
     - +-0.05 ns
   * - board trace mismatch between the clock pair and any other pair (board)
     - +-0.05 ns (about 7 mm on FR-4)
   * - receiver setup and hold at its input cells (assumed, the receiving
       design is ours)
     - 0.2 ns each

.. code-block:: none

   margin = 0.833 - 0.1 - 0.1 - 0.1 - 0.05 - 0.05 - 0.2 = 0.233 ns each side

The pair-to-pair skew seen by the receiver is the sum of the last four rows
without the clock's own share, at most +-0.2 ns, and the receiver frames each
slot on the frame pair, so no pair may lag another by a whole bit.

RGMII
-----

The receive and transmit budgets are in the clock and reset plan, section
RGMII timing budget, together with the receive input delay and its register.
Every RGMII data and control pin is registered in its I/O logic cell (IDDRX1F
behind a DELAYF on receive, ODDRX1F on transmit), on dedicated connections
that nextpnr gives no delay, so the budget uses the cell figures only.

Converter SPI
-------------

The SPI timing is derived in the specification, section Converter SPI. With
``o`` the clock-to-pin delay of SCLK, ``i`` the pin-to-flop delay of SDIO,
``b`` the board delay out and back, ``v`` the converter's output valid time
and ``d`` the spread of the clock-to-pin delays of SCLK, SDIO, its output
enable and both chip selects plus the board's own skew, the converter sees
the SCLK half period less ``d`` of setup and hold on every write bit, and the
read setup margin is the half period less ``o + b + v + i``. The routed delays
run from the launching flop's clock to the pad and from the pad to the
sampling flop. nextpnr's SDF gives the I/O cell no delay, so the LVCMOS25
buffer delays of the timing database are added to them.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure
     - Value
     - Source
   * - ``sclk_half``
     - SCLK half period, the array clock divided by 8
     - 40 ns
     - design
   * - ``converter_setup``
     - converter SDIO and chip select setup and hold to SCLK
     - 2 ns
     - assumed (Specification, section Converter SPI)
   * - ``converter_valid``
     - converter SDIO output valid after the falling SCLK edge (``v``)
     - 10 ns
     - assumed (Specification, section Converter SPI)
   * - ``board_delay``
     - board delay of SCLK out and SDIO back (``b``)
     - 2 ns
     - board
   * - ``board_skew``
     - board skew of SCLK, SDIO and the chip selects
     - 1 ns
     - board
   * - ``allowance_pins``
     - allowance for ``o + i``
     - 15 ns
     - specification, section Converter SPI
   * - ``allowance_skew``
     - allowance for ``d``
     - 5 ns
     - specification, section Converter SPI
   * - ``buffer_out``
     - LVCMOS25 output buffer
     - 1.74 to 1.77 ns
     - timing database
   * - ``buffer_enable``
     - LVCMOS25 output enable
     - 1.75 to 1.94 ns
     - timing database
   * - ``buffer_in``
     - LVCMOS25 input buffer
     - 0.83 to 0.88 ns
     - timing database

.. list-table::
   :header-rows: 1

   * - Path
     - Delay (routed, with the buffer)
   * - ``adc_spi_sclk``, flop clock to pad (``o``)
     - |spi_sclk|
   * - ``adc_spi_sdio`` output, flop clock to pad
     - |spi_sdio_out|
   * - ``adc_spi_sdio`` output enable, flop clock to pad
     - |spi_sdio_enable|
   * - ``adc_a_spi_cs_n``, flop clock to pad
     - |spi_cs_a|
   * - ``adc_b_spi_cs_n``, flop clock to pad
     - |spi_cs_b|
   * - ``adc_spi_sdio`` input, pad to flop (``i``)
     - |spi_sdio_in|

With these figures ``o + i`` is |spi_pins| (|spi_pins_margin| within its
allowance), and the launches of SCLK, SDIO, its output enable and the chip
selects reach their pads within |spi_spread| of each other. With the board's
skew added, ``d`` is |spi_skew| (|spi_skew_margin| within its allowance). The
converter then sees |spi_write_window| of setup and hold on every write bit,
which leaves |spi_write_margin| over its own setup and hold, and the read
setup margin is |spi_read_margin|.

JTAG
----

The TAP pins are the device's dedicated JTAG pins and their timing is the
device's own. The bridge samples every JTAGG output on the falling JTCK edge
after the rising edge on which the cell changes it, and drives JTDO1 a full
TCK period before the falling edge on which the cell takes it (JTAG register
bridge, section JTAGG timing). That leaves half a TCK period for the routed
path from a JTAGG output to its flop and a full period for the path from a
flop to JTDO1. The JTAGG cell's own delays are not in the timing database.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Figure
     - Value
     - Source
   * - ``tck_half``
     - half a TCK period at the highest TCK, 25 MHz
     - 20 ns
     - board
   * - ``jtagg_delay``
     - JTAGG output delay and JTDO1 input setup
     - 5 ns
     - assumed

The longest routed path from a JTAGG output to a flop is |jtag_in_worst|
(|jtag_in_pin|), and the longest from a flop to JTDO1 is
|jtag_out_worst|, which leaves |jtag_in_margin| of the half period and
|jtag_out_margin| of the full one.

Board reset
-----------

``board_reset_n`` is an LVCMOS25 input that asserts every domain reset
asynchronously and is released in each domain by its own synchronizer, so its
release needs no timing relation to any clock. Its delay from the pad to the furthest reset synchronizer is |reset_pad| (the
LVCMOS25 input buffer and |reset_routed| routed). The board must hold it low
for at least 1 us after the supplies and the reference are stable, drive it
from a supervisor with monotonic edges, and keep it free of pulses, because
any low pulse resets the domains that it reaches. The PLLs lock after the
reset and keep every domain in reset until they do.

Other pins
----------

The converter resets, the PHY reset, MDC and the status LEDs are static levels
from fabric flops and have no budget. The two 100 MHz reference inputs drive
PLLs only, whose input jitter tolerance is assumed to be met by the board's
reference.
