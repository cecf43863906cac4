Crossing check on seed 1 of commit aead35c
==========================================

``make pnr`` was run on commit aead35c (the committed seed 1, nextpnr-ecp5
0.11.1, ``--placer static``, three threads). While nextpnr ran, the crossing
extraction gained the routed minimum of every path and the new crossing check
was added (commits 65d2dc0 and 209de95). The shell running ``flow/pnr.sh``
kept the script it had started with, so the extraction and the new check were
run on the routed netlist, SDF and synthesized netlist of that run afterwards,
with the commands that ``flow/pnr.sh`` now holds. The RTL of aead35c is the
same as that of commit 0d2ba46, whose four-seed run is recorded separately.

Results
-------

nextpnr met every clock with no hold violation (array clock 102.97 MHz,
Ethernet 133.39 MHz, output 181.23 MHz, capture 178.76 and 174.37 MHz), all
785 crossing paths were classified and within their class bounds, and the
bitstream packed (``seed1-timing.txt``). The routed netlist and SDF are the
same, byte for byte, as those of seed 1 in the four-seed run of commit
0d2ba46, since the synthesized netlist and the seed are the same.

The new crossing check failed on the synchronizer inputs only
(``seed1-crossing-check.txt``). nextpnr's SDF gives a minimum below the
maximum on 431,649 of its 488,807 delays, so the minimums are real figures.

.. list-table::
   :header-rows: 1

   * - Part
     - Before (crossing classes only)
     - After
   * - maximum delay of each crossing path
     - 785 paths, 18 classes, all within bound
     - unchanged
   * - ordered pairs
     - not checked
     - 7 pairs, worst 0.880 ns against 7.50 ns (held address word against its
       request), all pass
   * - routed minimums
     - not checked
     - 6 rows, 105 paths, output toggle 0.549 ns above its hold, run and word
       shift 0.811 ns above its hold against a floor of -1.83 ns, pointer
       minimums 0.633 ns and more, all pass
   * - memories across clocks
     - 113 rows listed by clock pair, not by instance
     - 33 primitives (26 distributed RAMs of the capture buffers, 3 of the
       receive buffer, 4 DP16KD of the frame buffer and host FIFOs), all on the
       clocks of the plan's 6 rows
   * - synchronizer inputs
     - not checked
     - 196 first stages in 59 groups, 141 pass and 55 fail (below)

The new lines of ``flow/pnr.sh`` were then run once with a stand-in
``nextpnr-ecp5`` that exits at once, on links to this run's files. The script
ended with ``pnr: nextpnr status 0, timing report status 0, crossing check
status 1``, exit status 1 and no bitstream, so the check now fails a seed's
run.

Failing first stages
--------------------

The 55 failing first stages are the five Gray pointers of the host crossing
(50 flops) and the receive buffer's write pointer (5 flops). Each of them is
cleared synchronously while its side is not in Run (``host_crossing.sv``) or
while ``read_clear`` is high (``rgmii_receiver.sv``), and synthesis builds
the clear as a LUT4 (INIT 1111000000000000, the AND of the source pointer bit
and the receiving side's run or clear decode) in front of the first stage:

.. code-block:: none

   synchronizer host.rgmii_receiver.write_gray_LUT4_C_Z_TRELLIS_FF_DI (receive buffer write pointer):
     is driven by logic (LUT4 host.rgmii_receiver.write_gray_LUT4_C_Z_LUT4_Z_1), not by one flop

The gate changes only with its own domain's clear, so a pointer bit passes
through it alone, but the rule of the plan is one flop and no logic, and the
check holds to it. The RTL was not changed here. One way out is to leave the
first stage free-running and clear only the second stage and the converted
count outside Run, which must then be held against the clearing order of the
Protocol models document (section Bank activation pipeline) before it lands.
Until then every seed's place and route run fails on this check.

That change was tried in a scratch copy of the RTL outside the repository
(each first stage loads its pointer in every branch, and only the second
stage is cleared). Its synthesized netlist passed the memory and synchronizer
parts with all 196 first stages in 59 groups, checked against the routed
minimums of this run. The copy was neither simulated nor model-checked and
is not committed.

Planted failures
----------------

Each part was shown to fail on a planted bad input. The mutated files were
written into the build folder by short Python edits of copies of the run's
own files and fed to the scripts as above. The result lines below are the
failures that each input added to those of the unmutated design.

.. list-table::
   :header-rows: 1

   * - Part
     - Planted input
     - Added failure
   * - ordered pairs
     - SDF with the maximum of the wire from
       ``host.address_synchronizer.held_TRELLIS_FF_Q_4/Q`` raised to 9 ns
     - ``pair 'held word before its request (host.address_synchronizer)': 8.755
       ns over 7.50 ns``
   * - routed minimums
     - same SDF with the hold of ``framer.sequencer.toggle_sample`` (M) raised
       to 1.5 ns
     - ``minimum 'output toggle': -0.720 ns under 0.00 ns``
   * - memories
     - synthesized netlist with CLKB of ``framer.low_block.memory.0.0`` and
       CLKA of one beam 0 weight block moved to ``ethernet_clk``
     - ``memory framer.low_block.memory.0.0: read on ethernet_clk, the plan
       says output_clk`` and ``memory
       beam_path[0].beamformer.bank[0].element[0].weight_i_block.memory.0.0
       (DP16KD) is written on ethernet_clk and read on array_clk, and the
       plan does not list it``
   * - synchronizers
     - synthesized netlist with an AND of ``framer.sequencer.run`` put in
       front of ``framer.underrun_sync.stage[0]``
     - ``synchronizer framer.underrun_sync.stage[0] (underrun toggle): is
       driven by logic (LUT4 planted_gate), not by one flop``
   * - synchronizers
     - synthesized netlist with the OR before the array reset synchronizer
       made an exclusive OR
     - ``synchronizer array_reset_synchronizer.stage[0] (reset
       synchronizers): reset input passes through
       array_reset_synchronizer.reset_in_LUT4_Z, which is not an OR of its
       inputs``
   * - synchronizers
     - clock and reset plan without the pattern request row, and with the
       frame buffer pointer's class changed from Gray to bit
     - ``synchronizer control.pattern_synchronizer.stage[0] (async_reg, from
       pattern_request[0]) is not in the plan's synchronizer table`` (and
       stage[1]), and ``synchronizer group
       framer.reader.pointer_sync.stage[3] (frame buffer write pointer)
       carries 4 bits of one register from one clock, and the plan names it
       neither Gray nor held``

The same planted gate made a plain buffer (INIT 1111000011110000) passed, with
one pass-through LUT followed, so a buffer LUT is not counted as logic.

Not checked
-----------

Only seed 1 was routed for this record, and seeds 2 to 4 have not been run
through the new check. The Gray encoding of the pointer
sources is taken from the plan's list and the RTL, not from the netlist. The
write-to-read time inside the EBR and distributed RAM cells is not in
nextpnr's model, so the pointer minimums only hold each path to zero or more.
Clock network delays are zero in the SDF, for minimums as for maximums. Held
words are checked at their capture flops only where a flop takes the word
directly and feeds one flop of its own clock (the JTAG request word), the
others through the pair table and the routed classes. The host FIFO pointer
flops have no names in the netlist, so their pair takes all host FIFO pointer
paths from the Ethernet side.
The hold time of a capture flop is the largest figure of its SDF hold triple.
The planted inputs were run once by hand, and the check is not part of CI,
which does not place or route.
