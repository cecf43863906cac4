Host crossing paths
===================

On seed 2 of the release run of commit 3138d7f the Ethernet clock met at
136.97 MHz. Its worst paths started at the host crossing's Ethernet handshake
state, the register whose clock enable is ``need_sync`` through two LUTs, and
ended at a register behind the ``ethernet_running`` gate, 7.30 ns of 8.00 ns
across 34% of the die. The fourth worst array path ran from the array side's
state, behind ``request_sync``, to ``command_move`` with 0.72 ns of slack::

   slack 0.70 ns  7.30 ns  span 44 x 17 (34 % x 17 %)  X68/Y50 -> X112/Y42  crossing.need_sync_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q -> crossing.ethernet_running_LUT4_D_B_TRELLIS_FF_Q_
   slack 0.72 ns  9.28 ns  span 38 x  8 (30 % x  8 %)  X67/Y51 -> X103/Y45  crossing.request_sync_TRELLIS_FF_DI_Q_LUT4_A_Z_TRELLIS_FF_CE_1 -> crossing.command_move_LUT4_Z_C_TRELLIS_FF_Q_1

The excerpt names each register by the nets around it and keeps two of the
ten Ethernet lines, and the routed design of that run is not kept. The steps
between the two ends (the state into the Run decode, then the port gates and
the clock enables of the read and write counters) are read from the RTL and
were not traced cell by cell.

Out of context the same shape led each clock of ``host_path`` (crossing,
executor and register arbiter, ``flow/ooc.sh`` at 133 MHz) on commit e053bf5,
whose RTL is that of 3138d7f. A read pointer went through the 10-bit compare
with the landed write pointer and the Run decode into the read enable, which
is the clock enable of the pointer, the memory and the head register::

   slack 1.42 ns  6.10 ns  array_clk     crossing.command_read_pointer_TRELLIS_FF_Q_6 -> crossing.command_read_enable_LUT4_D_Z_TRELLIS_FF_DI
   slack 1.72 ns  5.80 ns  ethernet_clk  crossing.answer_read_pointer_TRELLIS_FF_Q -> answer_read_LUT4_C_Z_TRELLIS_FF_Q

The array path had seven LUTs in series. With the crossing alone the array
clock was led by the answer FIFO's ready, the subtraction of the landed read
pointer from the accepted count, which gates the executor's write and the
count's own carry chain.

Fix
---

Commit 75aa635 keeps each side's Run decode in a flop set together with the
state (``ethernet_run``, ``array_run``), so ``ethernet_running`` and
``array_active`` are one flop and the synchronized domain reset. The read
enables take ``answer_pending`` and ``command_pending`` and ``answer_ready``
takes ``answer_space``. Each flag is loaded with its compare for the next
cycle. The compare is made in Gray code between the second synchronizer stage
(zero outside Run) and flops holding the codes of the local pointer and of its
successor, and the read enable or the take is the last select. For the space
flag the code of the depth is added to the count's code, because Gray code is
linear over XOR. The landing registers of the answer write pointer and of
both array-side pointers are removed.

Each flag equals the old compare in every cycle, so the crossing's behaviour
at both ports and every synchronizer latency are unchanged, and no bound of
the Clock and reset plan moves. The crossing testbench checks the equality on
every edge (``registered_flags``), against its own copy of the old landing
registers.

A first form loaded the flags from binary compares with the pointer plus one.
Its flag input then carried the increment's carry chain and the Gray
conversion, 6.17 ns, and ``host_path`` fell to 162.18 MHz on the Ethernet
clock on seed 1. The Gray compare against the registered codes replaced it.
The first Verilator runs of the new check failed in the first 3 ps, where a
two-state simulator holds every flop at zero before the power-on reset edge;
the check now starts after a power-on reset has been seen.

Results
-------

``flow/ooc.sh`` at 133 MHz on both clocks, nextpnr-ecp5 0.11.1 with one
thread, yosys 0.69. Before is commit e053bf5, after the RTL of commit 75aa635.
The lines of every run are in ``ooc.txt``.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Before, seed 1
     - After, seed 1
     - Before, seed 2
     - After, seed 2
   * - ``host_path``
     - ``ethernet_clk``
     - 172.56 MHz
     - 184.91 MHz
     - 182.55 MHz
     - 188.29 MHz
   * - ``host_path``
     - ``array_clk``
     - 163.96 MHz
     - 155.59 MHz
     - 154.32 MHz
     - 164.53 MHz
   * - ``host_crossing``
     - ``ethernet_clk``
     - 190.84 MHz
     - 188.54 MHz
     - 195.62 MHz
     - 186.19 MHz
   * - ``host_crossing``
     - ``array_clk``
     - 164.96 MHz
     - 181.92 MHz
     - 171.44 MHz
     - 190.77 MHz

After the fix the Ethernet clock of both blocks is led by the answer memory's
output into ``answer_entry`` (4.26 ns from the DP16KD clock to its output, 5.31
to 5.41 ns in all), which the change does not touch, so the small drop of the
crossing alone on that clock is placement. After the fix the array clock of
``host_path`` is led by executor paths (into ``plan_valid`` on seed 1, from
``activation_done`` on seed 2), as seed 2 was before it, and its figure moves
with their placement. The crossing alone is led on the array clock by the
command offer's input on seed 1 (a compare behind the count of commands taken,
which feeds only the offer flop, 5.50 ns) and by the command memory's output
into ``command_head`` on seed 2 (5.24 ns). ``host_path`` grows from 1,456 to
1,597 LUT4 and carry cells and from 1,263 to 1,299 flip-flops. No hold
violation was reported in any run.

The worst ten paths of each clock of ``host_path`` on seed 1 were listed with
``flow/domain_paths.py`` from a second nextpnr run of the same netlists and
settings that also wrote the routed netlist and SDF (same frequencies as the
first runs, lines in ``domain_paths.txt``). Before the fix the array list held
the command read enable (6.10 ns), the answer FIFO's ready from its count
subtraction into the executor (6.07 and 5.85 ns), the array side's state
through ``command_valid`` into the executor's weight write (5.93 ns, four
lines) and ``command_move`` (5.86 ns), and the Ethernet list the answer read
enable (5.79 and 5.26 ns) beside the memory output. After the fix all ten array
paths are inside the executor (6.43 to 5.91 ns), and the Ethernet list holds
the memory output and one path from the Ethernet side's state flops to the
answer read registers (5.32 ns, 2.20 ns of slack).

The host port alone (``tb/unit/host/ooc_files.f`` at 167 MHz, seed 1) was run
on commit e053bf5: 170.47 MHz on the Ethernet clock, led by the command
engine's staging address into its queue entry (5.87 ns). That path is inside
the engine and has no synchronizer or pointer compare, so it was left as it
is. The host port's crossing ports are block ports there, so it has none of
the shape above.

The planted fault of a space flag that ignores the take passed every run of
the crossing testbench, because the executor answers one command of at most
363 entries at a time and the answer FIFO never holds 512. Commit df8fc48
therefore adds ``fill_tb``, the crossing alone with its answer FIFO filled
against a stopped and then a slow reader. It passes on this RTL and on the
crossing of e053bf5 with the same figures (5,815 entries, 1,610 takes onto the
full boundary), and the planted fault fails all four of its checks::

   FAIL answer_space: 36 of 27967 evaluations failed
   FAIL full_level: 6 of 6 evaluations failed
   FAIL answer_order: 4996 of 4998 evaluations failed
   FAIL drained: 6 of 6 evaluations failed

The full image was synthesized on the RTL of 75aa635 (``make synth``) and
placed and routed by ``flow/pnr.sh`` on seeds 2 and 1 with one thread each,
beside other place and route runs on the machine. Neither had finished
routing when they were stopped, after 52 and 36 minutes of routing, so there
is no routed figure and the release path of seed 2 is not shown closed in the
full image. The last router1 lines::

   seed 2: 229000 |    56344     170731 |  405   574 |     56681|      53.49    3105.91|
   seed 1: 192000 |    44547     146635 |  372   626 |     70897|       5.35    1545.89|

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Commit
     - Result
   * - crossing unit testbench, Icarus and Verilator
     - df8fc48
     - 405 passed, 0 failed (377 on 3138d7f; 20 more from ``registered_flags``
       in each run, 8 from ``fill`` and ``fill_verilator``)
   * - planted faults of the crossing unit testbench (``--mutants``)
     - df8fc48
     - 30 passed, 0 failed
   * - host unit testbench
     - 75aa635
     - 99 passed, 0 failed
   * - ``make lint``
     - 75aa635
     - clean (Verilator ``-Wall``, slang, Icarus)
   * - ``run_case.py --ci --jobs 1``
     - 75aa635
     - 435 passed, 0 failed (nine cases and the checker and model self-tests)
   * - ``run_case.py --jobs 2`` on the host, register, weight, snapshot and
       JTAG cases
     - 75aa635
     - 820 passed, 0 failed in 16 cases (``host_bad_requests``,
       ``host_frames``, ``host_frames_slow_phy``, ``host_power``,
       ``host_protocol``, ``host_resets``, ``host_resets_full``,
       ``host_side_effects``, ``host_snapshot``, ``host_snapshot_full``,
       ``host_snapshot_race``, ``host_spi``, ``host_weights``,
       ``host_weights_full``, ``jtag_registers``, ``spi_registers``)

The first crossing run of 75aa635 before ``fill_tb`` gave 397 passed, 0
failed. Its planted-fault run gave 28 passed and 1 failed, the space flag
fault above; ``fill_tb`` was written for it.
