Out-of-context timing of the units
==================================

Each unit was synthesized alone (``read_slang`` of the package and its files,
``synth_ecp5 -nowidelut``) and placed and routed with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --placer static`` at about a third
above its clock: 133 MHz for array-domain units (100 MHz clock) and 200 MHz for
the capture domain (150 MHz). The beamformer is one beam (32 weight blocks and
12 multipliers). The excerpts beside this record hold the reports' utilization,
frequency and worst path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - First version
     - Final version
     - Cause and fix
   * - ``polyphase_filter``
     - 133 MHz
     - 129.47 MHz
     - 157.48 MHz (seed 1)
     - A coefficient register shared by a column drove eight multipliers along
       the DSP row; each element row now has its own kept coefficient and
       operand registers.
   * - ``real_dft``
     - 133 MHz
     - 120.28 MHz
     - 152.25 MHz (seed 1)
     - Rounding, exact negation and the saturation compare were in one stage;
       saturation is now read from the bits above the result.
   * - ``beamformer``
     - 133 MHz
     - 127.75 MHz (seed 3)
     - 147.3, 171.3, 169.0 and 168.8 MHz (seeds 1 to 4)
     - The weight blocks are mapped without their output register, so the read
       crossed the die combinationally; a fabric register beside each block
       was added (latency 12 to 13).
   * - ``converter_training``
     - 200 MHz
     - 60.39 MHz
     - 270.1, 244.7, 267.2 and 256.9 MHz (seeds 1 to 4)
     - The eye-centre arithmetic was one 16.5 ns chain; it is now a six-stage
       pipeline, with down-counters and a one-hot state machine.
   * - ``capture_crossing`` (array side)
     - 133 MHz
     - 139.2 MHz
     - 156.4 to 166.7 MHz (seeds 1 to 4)
     - Gray-to-binary conversion moved into the landing flops.
   * - ``element_front_end``
     - 133 MHz
     - 132.0 MHz
     - 155.4 to 162.4 MHz (seeds 1 to 4)
     - The first-sample flag is now a flop.
   * - ``control``
     - 133 MHz
     - 136.6 MHz
     - 172.1 MHz (seed 1)
     - Schedule outputs are decoded a cycle early from a 7-bit count instead of
       the 48-bit epoch counter.
   * - ``snapshot_buffer``
     - 133 MHz
     - 141.04 MHz (seed 1)
     - 141.04 and 139.65 MHz (seeds 1 and 2)
     - The sample pair read goes from the block's 9-bit port, the element
       select is the block's output reset, and an OR of eight elements meets
       the output register; this read path is the worst path.
   * - ``power_monitor``
     - 133 MHz
     - 124.39 MHz (seed 1)
     - 143.45 and 156.69 MHz (seeds 1 and 2)
     - The period decision (phase compare against N) fed the pass start and
       the header writes in one cycle; it is now registered a cycle ahead.

The filterbank and the DFT were run on one seed only. The output framer was
timed at 136 MHz (array side) and 196 MHz (output side) against 100 and
150 MHz, without the third of margin being the target there.
