Fixed multiplier sites on the 3138d7f netlist
=============================================

The release run of commit 3138d7f routed only seed 2 of four within 110
minutes. Seed 3 was rerun on the same netlist with router2 and its congestion
heat maps, to find where the routing got stuck. After six iterations 12,508
wires were still overused, most of them hex wires running horizontally
(H06), in the middle of the die. By net, 37% of the congestion was on the
filterbank and 20% on the beamformers, and the largest single group was the
filterbank's products, ``filterbank.row[*].product`` (1,316 nets), followed
by the adder tree's ``addend`` registers. The routed seed 2 showed why: the
static placer had put the eight multipliers of one filter row on sites up to
100 columns apart and on different multiplier rows (row 0 had taps at x = 54
to 118), so each row's eight 30-bit products crossed the die to one adder
tree.

``flow/floorplan.py`` now puts each filter row's multipliers on two
neighbouring DSP blocks of one multiplier row and each beamformer's on three
blocks at the right end of a row (Floorplan, section Pre-place regions). The
same synthesized netlist of 3138d7f was placed and routed again with that
script, seeds 1, 3 and 4 side by side with two threads each, at a machine load
of 10 to 16.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placer's array clock estimate, before / after
     - Routing, before / after
     - array_clk after
     - ethernet_clk after
   * - 1
     - 69.97 / 79.85 MHz
     - not finished in 110 min / 1,363 s
     - 109.35 MHz
     - 140.77 MHz
   * - 3
     - 66.16 / 82.29 MHz
     - not finished in 110 min / 676 s
     - 115.15 MHz
     - 167.79 MHz
   * - 4
     - 69.53 / 81.46 MHz
     - not finished in 110 min / 2,465 s
     - 114.27 MHz
     - 152.84 MHz

Every other clock met on the three seeds (capture 176.34 to 184.43 MHz,
output 179.66 to 195.85 MHz, RGMII receive 233.75 to 246.67 MHz). Most of the
routing time of seeds 1 and 4 went to the last thousand arcs (seed 1 spent
529 s on its last 668, seed 4 975 s on its last 1,000), so some smaller
congestion remains that these runs did not locate. The crossing check, the hold report
and the worst-path report were not run on these experiments, which used the
3138d7f netlist and not the RTL that followed. The placement of seed 3 is in
``placement.png``.

HeAP (``--placer heap``, with the default density and with 0.7) was tried
first on seeds 1 and 3 and stopped after 35 minutes without leaving its
third iteration.
