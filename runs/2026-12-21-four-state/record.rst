Four-state run of the top level in Icarus
=========================================

The case ``four_state`` was run on commit 7ff66dc with ``make four-state``
(``scripts/four_state.py``), which builds the RTL, the project's ECP5 models and
the top-level testbench in Icarus 13 with ``TB_ICARUS`` and runs
``tb/top/four_state_monitor.sv`` beside it as a second root. The case simulates
164 us from power-on: PLL lock, the training of both converters, the first sync
(sample 500), 986 frames and a read of each of the 62 addresses of the register
map at 160 us. The same run was then repeated on a copy of the RTL with the
power-on reset of the sticky EVENTS register removed
(``scripts/four_state.py --planted``, which deletes the line
``events <= '0;`` of ``rtl/control.sv``).

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 7ff66dc
     - EVENTS without reset
   * - simulation to the end (wall time on the shared machine)
     - 684 s
     - 935 s
   * - resets released (power-on, array, Ethernet, output)
     - 0.210, 0.720, 0.724, 0.750 us
     - the same
   * - X or Z on a listed output after its domain's reset
     - 0
     - 83, every one in a read of EVENTS (0x003)
   * - header bits sampled at clock pair edges
     - 48,452
     - 48,452
   * - register reads checked (addresses of the map read)
     - 978 (62 of 62)
     - 978 (62 of 62)
   * - top-level checker
     - 29 of 29 checks pass, 163 frames with every element valid, all bit-exact
     - stops on the unknown read data
   * - verdict
     - 7 passed, 0 failed
     - caught (the X check fails)

The first line the monitor wrote for the planted copy was::

   unknown register 0003 read data 4375000 ...0000xxxxxxxxxx

The ten low bits of EVENTS read as X from the first poll at 4.4 us onwards,
because ``events`` is only ever updated from its own value. The checker of the
top level cannot parse the X digits of that read and stops, which also counts as
a failure.

A first attempt on the same code with the register sweep at 163 us failed the
check that every address of the map is read: the run ended at 164 us with 33
addresses still queued behind the testbench's polls. The sweep was moved to
160 us in the committed case.

Not checked
-----------

The payload bits of the link (slot bits 48 to 95) and ``phy_mdio``, which the
image never drives, are not checked. Only the releases after power-on are
exercised: the case has no domain reset in mid-run. The run is of the RTL, not
of the synthesized netlist. It takes about 12 minutes on the shared machine, so
it is a release run and not in CI.
