Snapshot read register
======================

``snapshot_buffer`` missed its out-of-context target in the release run of
commit 6246e64 (131.87 MHz against 133 MHz). The same run on commit f7615d2,
whose RTL is that of 6246e64, gave the same figure and the same path. Every
figure below is from ``flow/ooc.sh`` on seed 1 (nextpnr-ecp5 0.11.1,
``--placer static``, three threads, yosys 0.69). The worst paths of every
``host_path`` run and of the fixed ``snapshot_buffer`` were listed with
``flow/domain_paths.py`` on a second nextpnr run of the same netlist and
settings that also wrote the routed netlist and SDF. Each second run reached
the same frequencies as the first. The files beside this record hold the excerpts.

Cause
-----

The worst path started at the read port of one element memory and ended at
``read_data``::

   clk-to-q  4.26  4.26  element[4].memory.0.0.DOB8
   routing   1.17  5.43  pair_read[112]
   routing   1.67  7.28  pair_merged_LUT4_Z_24_D[1]
   setup     0.00  7.58  read_data_TRELLIS_FF_Q_8.DI
   4.62 ns logic, 2.96 ns routing

The DP16KD output has no register, so its 4.26 ns clock-to-output and the OR
of the eight element memories shared one cycle with a route across the unit
(from the block in column 26 to ``read_data`` in column 61).

Fix
---

Commit 2c4a91a registers each element's read output next to its memory
(``pair_held``, 208 flip-flops) and merges the registered words, so a snapshot
read returns three cycles after its enable instead of two. The executor's
return pipe has four stages. A power monitor read, still two cycles, enters
the pipe one stage later, so both sources leave from the last stage and no
source select sits on the return strobe.

With the longer read an answer queue entry is reserved from the issue of a
read to its pop five cycles later, so the four-entry queue allowed four reads
in five cycles. Case ``host_snapshot_full`` then failed on commit 2c4a91a. Its
second full-buffer read reached only 15,204 of 16,384 words when the run
ended::

   FAIL host_snapshot_full: host: every request answered after retransmission (5 unanswered, ...)
   FAIL host_snapshot_full: rate: snapshot readout 1: 30408 samples (15204 of 16384 words) in 42 reads in 853.8 us, 35.6156 M samples/s

Commit c98d174 gives the queue eight entries. Each issued read still reserves
one entry, so the room accounting is as exact as before. The case then passed
with both reads whole at 38.96 M samples/s (841.1 us per snapshot). The same
case on f7615d2 passed at 37.18 M samples/s (881.4 us). Why the eight
entries read faster than the four did before the fix was not traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Block (target)
     - Before (f7615d2)
     - Read register (2c4a91a)
     - Final (c98d174)
   * - ``snapshot_buffer`` ``array_clk`` (133 MHz)
     - 131.87 MHz, fails
     - 160.26 MHz
     - 160.26 MHz (``snapshot_buffer.sv`` unchanged)
   * - ``host_path`` ``array_clk`` (133 MHz)
     - 147.06 MHz
     - 148.99 MHz
     - 163.96 MHz
   * - ``host_path`` ``ethernet_clk`` (133 MHz)
     - 182.05 MHz
     - 180.64 MHz
     - 172.56 MHz
   * - ``snapshot_buffer`` flip-flops, LUT and carry cells
     - 1,374, 435
     - 1,583, 435
     - 1,583, 435
   * - ``host_path`` flip-flops, LUT and carry cells
     - 1,121, 1,314
     - 1,123, 1,377
     - 1,263, 1,456

After the fix the read port's worst paths are 5.15 ns from a block into
``pair_held`` and 3.59 ns from ``pair_held`` through the merge into
``read_data``. The unit's worst path (6.24 ns) is now the capture counter into
``write_address``. Hold had no violation in any run.

Seed 2 was run on commit c98d174 only. ``snapshot_buffer`` reached 135.67 MHz
there, with 0.15 ns of slack on the same capture path (7.37 ns, 4.52 ns of
routing): from ``storing`` through the start decision, the sample count
increment and the decrement that forms ``write_address``, two carry chains in
series. It meets the target but keeps far less than a third of margin on that
seed. It was not changed here. ``host_path`` reached 154.32 MHz (array) and
182.55 MHz (Ethernet) on seed 2, with a 6.48 ns path into an executor
register as its worst.

Executor decode
---------------

A full place and route of commit 7f498c7 missed the array clock by 0.22 ns at
100 MHz on seed 3 (a 10.22 ns path), from the crossing's command head into the
executor's decode. Out of context every executor path has more than a third
of margin in all three runs above. On f7615d2 the executor held the worst
paths of ``host_path``: 6.80 ns into ``plan_accepted`` through the carry chain
of the weight range check, then 6.0 to 6.4 ns between other registers of the
executor. On 2c4a91a the worst was 6.71 ns from the crossing's reset
synchronizer through ``crossing_clear`` into the executor's state. On c98d174
the worst executor endpoint is 6.07 ns, from a synchronized pointer of the
crossing, and the unit's worst path (6.10 ns) lies inside the crossing. The
seed-3 path is at least 3.4 ns longer than any executor path out of context,
so its miss comes from routing across the full image rather than from logic
depth, and no register was added to the decode. The seed-3 path itself was not
traced again, because the full image was not placed and routed with these
changes.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Commit
     - Result
   * - snapshot unit testbench (Verilator)
     - c98d174
     - 5 passed, 0 failed (10 captures, 51,110 read words)
   * - host unit testbench (compiles none of the changed files)
     - 2c4a91a
     - 99 passed, 0 failed
   * - crossing unit testbench, Icarus and Verilator
     - c98d174
     - 377 passed, 0 failed
   * - ``run_case.py --ci`` (9 cases)
     - 2c4a91a
     - 435 passed, 0 failed
   * - ``run_case.py --ci --no-build`` (9 cases, binary of c98d174)
     - c98d174
     - 434 passed, 0 failed (no build step)
   * - ``host_snapshot_full``
     - f7615d2
     - 63 passed, 0 failed
   * - ``host_snapshot_full``
     - 2c4a91a
     - 2 checks failed (above)
   * - ``host_snapshot_full``
     - c98d174
     - 63 passed, 0 failed
   * - ``host_snapshot``, ``host_snapshot_race``, ``host_power``
     - c98d174
     - 53, 47 and 45 passed, 0 failed

Two checks were seen to fail on a mismatched latency. With the snapshot unit
testbench's read pipe set back to two stages against the new RTL, the
``snapshot`` test failed on 49,463 read words (``read of word 1 at cycle 4400:
847f8cd2, expected 81b18e2d``). With the executor of f7615d2 against the
crossing testbench's three-cycle snapshot stand-in of c98d174, the
``directed`` run failed its ``read_data`` check (``opcode 6 sequence 8: data or
state after the answer differ``).
