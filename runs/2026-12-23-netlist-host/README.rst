Host port and JTAG bridge on the synthesized netlist
====================================================

Cause
-----

The netlist smoke test of release 1.1 drove the register port at the kept nets
between the JTAG bridge and the register arbiter. The synthesized RGMII MAC,
protocol layer and command engine, the host crossing and executor and the JTAG
bridge therefore never ran on the netlist, and a fault of synthesis in any of
them would have passed. The host port had been left out because the netlist
keeps the full PHY reset (``2**20`` cycles) and hold-off (``2**21`` cycles),
about 25 ms of simulated time, where the RTL build of the testbench sets them to
64 and 4,096 cycles by parameter. The testbench's JTAG access also forced the
register port through the bridge's hierarchy, which the flattened netlist does
not have, so it stopped with a fatal error on the netlist.

What was added
--------------

The case ``netlist_smoke`` gains host traffic and JTAG reads (commit 036e567).
Through the RGMII pins, with the PHY model and the host process of the host
cases, the host waits for the port with a status request, writes
SNAPSHOT_TRIGGER_LOW and SNAPSHOT_TRIGGER_HIGH (``0x89ABCDEF`` and ``0x4567``)
and reads them back, loads the weights of pointings 40 and 88 of both beams
into bank 0 in 32 weight blocks of 8 words while bank 1 runs, activates bank 0
and reads WEIGHT_REFUSED. The same host checker as in the RTL cases checks the
frames at the PHY and every answer, and the top-level checker compares every
frame after the activation with the model using the host's weights. IDENTITY,
POINTING and SNAPSHOT_TRIGGER_LOW (after the host's write) are read through
the JTAG tap. The testbench's JTAG access now releases and forces the register
port nets one by one, through the same macros as the register accesses.

``scripts/netlist_smoke.py`` (commit ff82430):

- finds the flip-flops of the PHY reset count and the hold-off count in the
  JSON netlist of the same synthesis, as the flip-flops whose D inputs are the
  bits of the difference named by the source line of each count's decrement
  (the Verilog netlist keeps no name for them), checks that their REGSET
  parameters give ``2**20`` and ``2**21``, and sets them to 64 and 4,096 (read
  from ``tb/Makefile``) in the copy that is simulated. This is the only change
  of the netlist in a clean run, two REGSET values in each count, and the counts
  load, run and end in the netlist's own logic;
- drives the JTAG tap by its cell name, ``jtag_bridge.tap``;
- fails unless host and JTAG checks are among the results;
- takes ``--planted host`` for a LUT4 in the command engine, beside the
  beamformer LUT4 of the earlier record (``--planted`` alone or
  ``--planted beam``).

A case without a host part that was generated into a folder left by a host run
had the old host files checked as its own. ``host_traffic.prepare`` now removes
that folder (commit 9e6ae5d).

Runs
----

The netlist was written by ``make synth`` from commit 5f69824 (yosys 0.69,
60,355 cells: 20,427 LUT4, 5,732 CCU2C, 33,544 TRELLIS_FF). Verilator 5.046,
``--jobs 3``.

Clean netlist, ``python3 scripts/netlist_smoke.py`` on ff82430 (build 600 s,
simulation 107 s, 12 minutes in all)::

   PASS host port counts set to the testbench's in the simulated copy (phy_count of 21 flip-flops from 1048576 to 64; hold_off_count of 22 flip-flops from 2097152 to 4096)
   PASS netlist_smoke: JTAG read of 0x041 at 160.000 us returns 0x89abcdef (read 0x89abcdef, flags 0, 1 polls)
   PASS netlist_smoke: host: every command answered with its key, the expected result and data (37 commands, 0 wrong, first [])
   PASS netlist_smoke: host: 256 weight words in 32 requests loaded in 127.7 us, within 2% of the interface's figure 127.7 us (0 refused)
   PASS netlist_smoke: host: activation of bank 0 answered after the boundary of frame 1096, the first whose header names bank 0 (its first sample at 180.360 us, answer at 181.452 us, slot end 181.650 us, 7 frames of the old bank after the request)
   PASS netlist_smoke: epoch 0: every beam sample and header field matches the model (1274 frames, 451 with valid elements, 0 wrong)
   PASS the case's host port and JTAG checks ran on the netlist (13 host, 3 JTAG)
   57 passed, 0 failed

The PHY model's log of the frames received from the port
(``host/phy_received.txt``) and the output slots (``slots.txt``) are
byte-identical between this run and the RTL run of the same case
(``python3 scripts/run_case.py netlist_smoke`` on 91a48b9, 51 checks passed,
simulation 34 s), and ``phy_reset_n`` rose at 1,236,000 ps in both. The RTL
cases ``jtag_registers``, ``switch_jtag`` and ``host_weights`` pass on 91a48b9
with the changed JTAG access (212 checks with ``netlist_smoke``, none failed).

Planted fault in the host port, ``python3 scripts/netlist_smoke.py --planted
host`` on ff82430. The LUT4 that drives bit 9 of ``host.command_engine.stage_entry``
had its INIT inverted (``16'hffc0`` to ``16'h003f``). Two generated C++ files
changed (build 511 s, simulation 87 s). Every request that carries words was
answered with result 3, because bit 9 of the header entry is in the word count,
so the host's write never reached SNAPSHOT_TRIGGER_LOW, the weights never
reached bank 0 and the frames after the activation carried zero beams::

   INFO planted fault: LUT4 \host.command_engine.carried_LUT4_D_Z_CCU2C_S1_3_A1_CCU2C_B1_S1_CCU2C_S1_5_B1_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2 (driving \host.command_engine.stage_entry [9]) INIT 16'hffc0 -> 16'h003f
   INFO FAIL netlist_smoke: epoch 0: every beam sample and header field matches the model (1274 frames, 451 with valid elements, 181 wrong; first at slot 1117 frame 1093: ['beam_i[beam 0, subband 0]: expected -4, observed 0', ...])
   INFO FAIL netlist_smoke: JTAG read of 0x041 at 160.000 us returns 0x89abcdef (read 0x0, flags 0, 1 polls)
   INFO FAIL netlist_smoke: host: every command answered with its key, the expected result and data (37 commands, 35 wrong, first [('trigger_write', 43546, 'result 3, expected 0'), ('trigger_read', 43547, 'result 3, expected 0'), ('weights', 43548, 'result 3, expected 0')])
   PASS planted LUT4 fault caught by a check naming 'host:' (...)

The status request and the activation, which carry no words, were answered
correctly.

The beamformer fault of the earlier record, ``python3 scripts/netlist_smoke.py
--planted`` on 9e6ae5d, still fails on the beams with the host traffic in the
case. On this netlist the first LUT4 in name order drives bit 5 of beam 0's
``out_i`` (``16'hc0cc`` to ``16'h3f33``, build 690 s, simulation 93 s)::

   INFO FAIL netlist_smoke: epoch 0: every beam sample and header field matches the model (1274 frames, 451 with valid elements, 1274 wrong; first at slot 24 frame 0: ['beam_i[beam 0, subband 0]: expected 0, observed 32', ...]; kinds {'beam_i': 10192})
   PASS planted LUT4 fault caught by a check naming 'beam' (...)

The case of release 1.1, without host traffic and JTAG reads, run on the same
clean build with ``--no-build --case`` on 9e6ae5d, passes every case check and
fails the new rule (simulation 100 s)::

   FAIL the case's host port and JTAG checks ran on the netlist (0 host, 0 JTAG)
   38 passed, 1 failed

The count and tap checks were seen to fail on bad inputs, each before the
build: a JSON netlist with the REGSET of bits 19 and 20 of the PHY count swapped
(``phy_count resets to 524288 in the netlist, expected PHY_RESET_CYCLES =
1048576``), a missing JSON netlist, and a netlist copy with the JTAGG cell
renamed (``JTAGG cells ['\\jtag_bridge.tap_renamed'], expected one named
jtag_bridge.tap``).

.. list-table::
   :header-rows: 1

   * - Figure
     - netlist, case of release 1.1
     - netlist, new case
     - netlist, planted host LUT4
   * - host commands answered as expected
     - none sent
     - 37 of 37
     - 2 of 37
   * - JTAG reads
     - none
     - 3 of 3
     - 2 of 3
   * - frames with every element valid, bit-exact
     - 451 of 451
     - 451 of 451, the last 178 from the host's bank 0
     - 270 of 451
   * - checks of the script
     - 38 passed, 1 failed
     - 57 passed, 0 failed
     - the planted run passes (6 passed, 0 failed)
   * - simulation
     - 100 s
     - 107 s
     - 87 s

Not checked
-----------

The two counts run from 64 and 4,096 on the netlist, not from their full
values, which only ``timer_tb`` runs (on the RTL). No Ethernet or receive reset,
replay, snapshot, power read or bad frame is sent on the netlist, and the JTAG
path is only read, not written. The RGMII receive timing is that of the models,
which give the I/O and DELAYF cells no delay, as in the RTL cases. The netlist
run is two-state. ``make netlist-smoke`` is part of ``make release`` and not of
CI, so CI time is unchanged. A planted fault in the JTAG bridge's netlist was
not run.
