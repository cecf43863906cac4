First full place and route
==========================

The whole design was synthesized with ``synth_ecp5 -nowidelut`` through
``read_slang`` and placed and routed with nextpnr-ecp5 (``--85k --package
CABGA554 --speed 8 --placer static --seed 1``) using the committed LPF. The
sources were the working tree between commits d1552f8 and 8ac6edf, with the
JTAG register bridge driving the register port, so the 64 weight blocks are kept.
The run took about 13 minutes on one thread.

Results
-------

Every clock meets its constraint and nextpnr reports no hold violation. The
placement is in ``placement.png`` (one cell colour per unit: converter A red,
converter B orange, front ends yellow, filterbank green, DFT teal, beam 0 blue,
beam 1 purple, framer and transmitter magenta, control and JTAG bridge grey).

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint
     - Achieved
   * - ``array_clk``
     - 100 MHz
     - 106.03 MHz
   * - ``capture_clk[0]``
     - 150 MHz
     - 208.20 MHz
   * - ``capture_clk[1]``
     - 150 MHz
     - 218.77 MHz
   * - ``output_clk``
     - 150 MHz
     - 192.57 MHz
   * - ``jtag_bridge.jtag_clock``
     - 25 MHz
     - 238.32 MHz

Utilization: 19,035 LUT4 (22.8%), 18,485 flip-flops, 66 DP16KD, 88
MULT18X18D, 370 distributed RAM slices. The image is smaller than the plan's
estimate because the host port, snapshot and power monitor are not built and
the front end and filterbank hold their delay lines in distributed RAM.

Compared with an earlier run of the same flow without the bridge and with the
first control and capture RTL (register port tied off, 16,130 LUT4, 2 DP16KD),
the array clock went from 88.9 MHz to 106.03 MHz and the capture clocks from
60.5 and 62.2 MHz to 208.20 and 218.77 MHz. Between the two runs the filterbank
stopped comparing the 48-bit timestamp (its worst path then), control's outputs
were registered and the training engine was pipelined.

What failed
-----------

The timing report script fails the run on the crossing from ``array_clk`` to
``output_clk``: nextpnr's worst path for that pair is 2.71 ns against the
1.83 ns bound of the clock plan. The path ends on the first stage of the output
domain's reset synchronizer (``framer.serializer_reset_sync.stage``), which
needs no bound, but nextpnr reports only the worst path of each pair, so the
related-clock paths that do need the bound (``run`` and ``word_shift``) are
hidden behind it and are not bounded by this run. The crossing from
``array_clk`` to the forwarded clock divider (4.07 ns, a reset synchronizer) has
no row in the plan.

Next fix: bound the related-clock paths by their own routed delays, separately
from the synchronizer inputs, and add the forwarded clock divider's reset to
the crossing table.
