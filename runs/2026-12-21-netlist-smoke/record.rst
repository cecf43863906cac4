Smoke case on the synthesized netlist
=====================================

The case ``netlist_smoke`` was run with ``scripts/netlist_smoke.py`` on the
netlist that ``make synth`` wrote from commit 2524cea (yosys 0.69,
``synth_ecp5 -nowidelut``: 18,693 LUT4, 5,425 CCU2C, 32,765 TRELLIS_FF, 385
TRELLIS_DPR16X4, 98 DP16KD, 90 MULT18X18D and the I/O, clock and JTAGG cells).
The testbench is the top-level testbench in Verilator 5.046 with ``TB_NETLIST``,
driving the register port at the kept nets ``jtag_request`` and its companions.
The case simulates 210 us: power-on, PLL lock, training of both converters, the
first sync and about 450 frames with every element valid. On the RTL (Verilator,
commit 442be88) the same case passes every check (30 passed, 0 failed, 451
frames with every element valid).

First run: no model behind DP16KD
---------------------------------

The first run (script of commit 442be88, models of yosys's ``cells_sim.v`` for
every cell but the project's I/O, clock, JTAGG and MULT18X18D) failed::

   FAIL netlist_smoke: link clock edge centred on the data bits (... 0 changes ...)
   FAIL netlist_smoke: marker, reserved bits and check code of every slot away from restarts (1261 bad, first [0, 1, 2, 3, 4])
   FAIL netlist_smoke: no epoch was set: no frame left the output with a timestamp
   PASS register writes read back through the register port (11 pairs)

The register port, the PLL, the converter SPI, the frame pair and the
forwarded clock worked, but the data pairs never changed. ``cells_sim.v`` and
``lattice/cells_sim_ecp5.v`` of yosys 0.69 declare DP16KD with its parameters
and ports only, so every block RAM output is undriven and the output frame
buffer sends zero words. The fix is the project's DP16KD model
(``sim/ecp5/dp16kd.v``, commit d09af94), which the script puts in place of
yosys's declaration in a copy of ``cells_sim.v``.

The build of that run took over an hour: GCC at ``-Os`` had not finished the
larger of the two generated units after 60 minutes. The same C++ compiled at
``-O1`` in 12.5 minutes, and the script now builds at ``-O1`` (commit 8201cf1).

Second run: with the DP16KD model
---------------------------------

On commit 8201cf1 (``python3 scripts/netlist_smoke.py --jobs 2``: build 1,112 s,
simulation 93 s) the case passes every check::

   PASS netlist_smoke: epoch 0: every beam sample and header field matches the model (1274 frames, 451 with valid elements, 0 wrong)
   PASS netlist_smoke: slot end after the reference edge of its first sample identical in every frame, reset and resync ([1290001] ps, spread 0 ps)
   PASS netlist_smoke: checker rejects a model with converter A shifted by 1 sample(s)
   PASS register writes read back through the register port (11 pairs)
   35 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - netlist, first run
     - netlist, with DP16KD model
   * - frames with every element valid, bit-exact
     - 451 of 451
     - none (no epoch)
     - 451 of 451
   * - frames sent
     - 1,297 slots
     - 1,297 slots, all zero
     - 1,297 slots
   * - slot end after the reference edge
     - 1,290,001 ps
     - none
     - 1,290,001 ps
   * - pin-to-pin latency
     - 1202.944 to 1206.391 ns
     - none
     - 1202.944 to 1206.391 ns
   * - checks
     - 30 passed, 0 failed
     - 14 passed, 4 failed
     - 35 passed, 0 failed

Both converters joined at sample 13,056 and the epoch was set by the sync pulse
at sample 500, as on the RTL.

Planted fault
-------------

``python3 scripts/netlist_smoke.py --planted --jobs 2`` on commit 8201cf1
inverted the INIT of ``beam_path[0].beamformer.result_valid_..._LUT4_D``, which
drives bit 9 of beam 0's ``out_i`` register (``16'h00f0`` to ``16'hff0f``). One
generated C++ file changed, so only one unit was compiled again (691 s), and
the case failed on the beams while every other check passed::

   FAIL netlist_smoke: epoch 0: every beam sample and header field matches the model (1274 frames, 451 with valid elements, 1274 wrong; first at slot 23 frame 0: ['beam_i[beam 0, subband 0]: expected 0, observed 512', ...]; kinds {'beam_i': 10192})
   PASS planted LUT4 fault caught by the beam check

Every beam 0 I sample of every frame carried bit 9 set, and nothing else
differed.

A first choice of LUT4 (the first feeding a carry chain of the beamformer,
``beam_path[0].beamformer.partial_im_..._LUT4_Z``, INIT ``16'h0002`` inverted)
produced exactly the same C++ as the clean netlist: Verilator had removed it as
dead logic, because the carry cell it feeds does not use that input. The run
was stopped before compiling, and the script now takes the first LUT4 that
drives a flip-flop of a beamformer output register and fails at once when the
generated C++ does not change.

Not checked
-----------

The register port is driven at the nets between the JTAG bridge and the
register arbiter, so neither the JTAG path nor the host port is exercised on the
netlist. The netlist's power-up state is that of yosys's flip-flop models (every
flip-flop at its reset value), and Verilator is two-state, so the run says
nothing about unknown states after reset. The DP16KD model's layout of a 36-bit
word in 9-bit words follows yosys's memory mapping and has not been compared
with the device. The ``keep`` attribute on the register port nets changed the
netlist slightly (18,698 to 18,693 LUT4, 5,426 to 5,425 CCU2C); place and route
was not run on the new netlist.
