Release runs of 6ba8ac6 and 1791175
===================================

Both runs were ``make release`` from a fresh clone with an empty ``build/``
(``PNR_SEEDS_TIMEOUT=7800``) on a machine of 15 cores shared with a sweep of
the host crossing testbench. Neither was completed, and each led to a change
before the next.

6ba8ac6
-------

Three parts failed in the first 15 minutes, and the run was stopped:

- ``ooc-capture``: the capture crossing reached 115.13 MHz on the array clock
  against 133 MHz, on its half-cycle landing path
  (``runs/2026-12-24-capture-half-cycle``). Fixed in 1791175.
- ``four-state``: the checker stopped on ``ready 75000 8 x``, the register
  port's ready level logged as unknown before the board reset release. Since
  the register port change its ready level comes from flops that are unknown
  until the reset reaches them, and the four-state run had not been made on
  that change. The testbench now logs the level from the board reset release
  on, and the four-state monitor still checks it after the array reset.
- ``crossing-mutants``: 33 of 35 caught. ``no_jtag_hold`` and
  ``jtag_ready_late`` named the arbiter's old combinational hold, which the
  register port change replaced by the registered ``weight_block_held``, so
  their text was found 0 times. With the text renamed all 35 are caught.

1791175
-------

Every part but place and route passed: the 71 top-level cases (3,759 checks,
41 rate checks), line coverage, the unit testbenches (control 222, crossing
509), the 35 crossing mutants, the netlist smoke test, the four-state run,
``ooc`` (8 units, 19 clocks) and ``ooc-capture`` (4 units). Seeds 1 to 3
routed and met every clock, hold too, with the crossing check passed on each:

.. code-block:: none

   seed  array_clk   ethernet_clk  capture 0/1        output     routing
   1     111.43 MHz  145.41 MHz    187.09/205.80 MHz  196.23 MHz  1,750 s
   2     110.12 MHz  159.18 MHz    213.04/204.96 MHz  195.12 MHz  1,475 s
   3     106.50 MHz  158.25 MHz    199.20/192.86 MHz  197.01 MHz  1,665 s

Seed 4, the committed seed, stopped making progress in routing. From about
90,000 arcs left at 2,480 s, each 1,000 router iterations took 90 to 170 s
and the count stayed near 90,000:

.. code-block:: none

   Info:     147000 |    33506     113238 |  198   786 |     90828|       3.17    2483.88|
   Info:     148000 |    33740     113988 |  234   750 |     90239|       4.86    2488.74|
   Info:     149000 |    34035     114692 |  295   704 |     90222|      32.97    2521.71|
   Info:     150000 |    34499     115228 |  464   536 |     90987|     167.46    2689.17|
   Info:     151000 |    34896     115831 |  397   603 |     90953|      87.47    2776.64|
   Info:     152000 |    35321     116406 |  425   575 |     90484|      91.21    2867.85|
   Info:     153000 |    35766     116961 |  445   555 |     90350|      89.16    2957.01|
   Info:     154000 |    36218     117509 |  452   548 |     90824|     106.82    3063.83|
   Info:     155000 |    36590     118137 |  372   628 |     90455|     147.82    3211.65|
   Info:     156000 |    37064     118663 |  474   526 |     90783|     139.10    3350.76|
   Info:     157000 |    37484     119243 |  420   580 |     90501|     113.10    3463.85|
   Info:     158000 |    37884     119843 |  400   600 |     90312|     109.59    3573.44|

The run was stopped at 3,573 s of routing, with about 40 minutes of the
7,800 s bound left, because its last 600 s had gained nothing. The parts
that need the committed seed's routed design (bitstream, growth,
io-budgets) failed for want of it. The router's slow end, seen before on
other seeds (Known issues), was not located in this run either.

The committed seed is now 2 (DR-77), which had the widest Ethernet and capture
margins of the three routed seeds, and the next release run bounds each seed
at 6,000 s.
