Floorplan
=========

The die is laid out by the pins. The converters sit at the left edge (banks 7
and 6), the output link and the sample reference at the lower right (bank 3),
the RGMII port at the top (bank 1), and the array PLL at the lower-right
corner with the Ethernet PLL at the upper-right. The datapath therefore runs
from left to right: capture, front ends, filterbank, DFT, beamformers and the
output framer. nextpnr's static placer places every unit by itself, except the
few cells that the pre-place regions below hold next to their banks.

Placement
---------

The picture is the placement of seed 2, the committed seed, of the release run
of commit 3b70356 (``runs/2026-12-24-release-3b70356``), drawn by
``scripts/placement_png.py`` from the routed netlist, one dot per occupied
logic tile, coloured by the unit that holds most of the tile's cells under the
rules of the Utilization section below.

.. image:: ../runs/2026-12-24-release-3b70356/placement.png

.. list-table::
   :header-rows: 1

   * - Unit
     - Where it is placed
     - Why
   * - capture A and capture B (converter ports with their training engines,
       clock supervisors and capture crossings)
     - the upper and lower left, in front of banks 7 and 6
     - the lanes enter through IDDRX2F cells of the left banks, and the
       write pointer and the four-phase samplers of each crossing must lie
       within 1.58 ns of each other (pre-place regions below)
   * - polyphase filter
     - a band across the middle of the die, from the capture ports to the
       centre
     - its 64 multipliers are fixed on the left blocks of multiplier rows 34
       and 58 (below), and each row's adder tree stays beside them
   * - element front ends and snapshot buffer
     - among the filterbank's rows in the left half
     - they take the aligned samples of both converters; the snapshot stores
       the raw samples beside them in the left EBR columns
   * - real DFT
     - right of centre, in the middle rows
     - it takes the filterbank's branch outputs and feeds the beamformers
   * - beamformers 0 and 1
     - the upper right and the right of the lower middle
     - their multipliers are fixed on blocks 10 to 12 of rows 34 and 58, and
       the placer keeps their weight blocks in the EBR columns beside them
   * - output framer and transmitter
     - the lower right
     - the ten output pairs leave through ODDRX2F cells of bank 3
   * - host port
     - the top, right of centre
     - the RGMII pins are in bank 1 at the top and the Ethernet PLL at the
       upper-right corner
   * - host crossing and arbiter
     - the top, beside the host port
     - the crossing's Ethernet side and its command and answer memories
       serve the host port; the executor takes its entries through a
       register slice, so the distance to the executor costs no logic level
   * - executor, control and power monitor
     - the lower middle
     - their registers reach most units, and the power monitor reads both
       beams

Pre-place regions
-----------------

``flow/floorplan.py`` runs before placement (``--pre-place``) and holds the
cells below in rectangular regions of the tile grid. Every other cell is free.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0 to x1, y1)
     - Cells held
     - What it protects
   * - ``capture_a``
     - 10, 36 to 17, 44
     - converter A's buffer write count and its Gray copy, the four-phase
       samplers (two stages each) and the reset synchronizer of the
       crossing's lock
     - the capture write pointer class of the crossing table (Clock and reset
       plan, section Crossings), 1.58 ns from a pointer flop to each sampler;
       nextpnr does not time these paths, because the clocks are unrelated
   * - ``capture_b``
     - 10, 48 to 17, 56
     - the same cells of converter B
     - the same class for converter B

The regions lie between the left DSP and EBR columns, next to the banks of
their converters.

The same script puts every multiplier of the filterbank and the beamformers on
a fixed MULT18X18D site. The device has three multiplier rows (y = 10, 34 and
58), each of 13 DSP blocks with four sites at x, x + 1, x + 4 and x + 5 for
x = 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Sites
   * - filter rows 0 to 3 (converter A's elements), taps 0 to 7
     - row 34, blocks 2e + 1 and 2e + 2 for element e, in tap order
   * - filter rows 4 to 7 (converter B's elements)
     - row 58, blocks 2(e - 4) + 1 and 2(e - 4) + 2
   * - beamformer 0, lanes 0 to 3, three products each
     - row 34, blocks 10 to 12
   * - beamformer 1
     - row 58, blocks 10 to 12
   * - power monitor
     - free

Left to itself, the placer spread one filter row's eight multipliers over all
three rows and most of the die width, so the row's eight 30-bit products
crossed the die to its adder tree. The router then spent most of its time on
those buses, and on the 3138d7f release run three of four seeds had not
finished routing after 110 minutes. With the fixed sites the same netlist
routed on seeds 1 and 3 in 23 and 11 minutes, and the placer's estimate of
the array clock rose from 66 to 70 MHz to 80 to 82 MHz
(``runs/2026-12-22-multiplier-sites``). Regions that held each beamformer in a row next to its
weight blocks were tried and taken out, because nextpnr's static placer then
stalled in its strict legalisation on every seed
(``runs/2026-12-21-seeds-0d2ba46``).

Utilization
-----------

Cells of the routed design by unit (``scripts/unit_utilization.py``) for
seed 2 of the release run of commit 3b70356, with release 1.0 (seed 1 of the
release run of commit f07a8a0) counted by the same rules beside it. Carry cells
are counted with the LUT4 cells, as nextpnr packs both into the same slices.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4 and carry
     - Flip-flops
     - RAM write
     - DP16KD
     - MULT18X18D
     - Release 1.0, LUT4 and carry and flip-flops
   * - converter port A
     - 4,248
     - 3,228
     - 0
     - 0
     - 0
     - 4,236 and 3,228
   * - converter port B
     - 4,249
     - 3,223
     - 0
     - 0
     - 0
     - 4,248 and 3,223
   * - capture crossings
     - 901
     - 782
     - 26
     - 0
     - 0
     - 933 and 774
   * - element front ends
     - 2,634
     - 849
     - 32
     - 0
     - 0
     - 2,635 and 849
   * - polyphase filter
     - 4,309
     - 7,410
     - 168
     - 0
     - 64
     - 4,309 and 7,410
   * - real DFT
     - 4,934
     - 2,234
     - 144
     - 0
     - 0
     - 4,934 and 2,234
   * - beamformer 0
     - 1,524
     - 2,319
     - 0
     - 32
     - 12
     - 1,476 and 2,303
   * - beamformer 1
     - 1,474
     - 2,198
     - 0
     - 32
     - 12
     - 1,470 and 2,198
   * - output framer and transmitter
     - 1,701
     - 979
     - 0
     - 2
     - 0
     - 1,649 and 962
   * - snapshot buffer
     - 427
     - 1,580
     - 0
     - 24
     - 0
     - 434 and 1,580
   * - power monitor
     - 1,353
     - 2,072
     - 12
     - 2
     - 2
     - 1,356 and 2,072
   * - host port
     - 4,744
     - 3,624
     - 3
     - 4
     - 0
     - 4,679 and 3,577
   * - host executor
     - 1,039
     - 896
     - 0
     - 0
     - 0
     - 846 and 734
   * - host crossing and arbiter
     - 1,012
     - 690
     - 0
     - 2
     - 0
     - 1,052 and 689
   * - control and JTAG bridge
     - 2,739
     - 1,409
     - 0
     - 2
     - 0
     - 2,044 and 1,040
   * - other (top level, reset synchronizers, I/O)
     - 5
     - 11
     - 0
     - 0
     - 0
     - 6 and 12
   * - total
     - 37,294
     - 33,509
     - 385
     - 100
     - 90
     - 36,307 and 32,885

After flattening, yosys and ABC name a cell after a net that it drives, and a
net at a unit boundary often carries the name of the other unit, so the
instance name is not evidence of the unit. The script therefore assigns each
cell by the first of these rules that decides it:

#. The RTL file in the cell's ``src`` attribute, where only one unit holds
   instances of that module. Carry cells, most flip-flops and the multipliers
   carry one.
#. The same file together with the instance name, where several units hold the
   module (the two beamformers, the two converter ports, the synchronizers).
   The name is used only when its unit is one of those units.
#. The memory's own name, for block RAM, LUT RAM and RAM write cells, which
   have no RTL file.
#. Fan-out. A cell takes the unit that most of the decided cells it drives
   belong to, and the rule is applied again until no cell changes, so a cone
   of LUTs without ``src`` takes the unit of the flip-flops it feeds. A tie
   goes to the unit of the cell's name if that unit is among the tied ones,
   otherwise to the unit listed first in the table. A cell of a shared module
   whose name points elsewhere counts only the units that hold the module.
#. Fan-in, the same rule on the cells that drive it, for cells that drive no
   decided cell.
#. The instance name, and ``other`` if the name matches no unit.

Package files say nothing about the unit and are ignored. A file missing from
the script's table, an unknown cell type or a netlist without a top module is
an error. The script prints how many cells each rule decided, here for the
release 1.1 design of the table above.

.. list-table::
   :header-rows: 1

   * - Rule
     - LUT4 and carry
     - Flip-flops
     - Other cells
   * - source file
     - 7,298
     - 16,517
     - 66
   * - source file and name
     - 4,008
     - 8,392
     - 24
   * - memory name
     - 2,310
     - 0
     - 485
   * - fan-out
     - 22,241
     - 8,624
     - 0
   * - fan-in
     - 1,553
     - 5
     - 0
   * - name
     - 0
     - 5
     - 0

Of the cells decided by their source file, 1,988 carry another unit's name.
The LUT4 and carry counts also hold 3,206 feed-in and feed-out cells that
nextpnr adds to carry chains (named ``$nextpnr_CCU2C``), which synthesis of a
unit alone does not count. The fan-out rule gives a LUT that combines one
unit's outputs into another unit's registers to the unit of the registers, so
the split of such cones between control, the executor and the beamformers
moves from one placement to the next: control with the JTAG bridge shows +631,
+672 and +780 cells over release 1.0 on three routed switching designs, while
control synthesized alone grows by 585.

In release 1.0 the figures for control and the beamformers agree with each
unit synthesized alone (``synth_ecp5 -nowidelut`` and ``stat``, a CCU2C
counted as two cells) once those carry feed cells are set aside.

.. list-table::
   :header-rows: 1

   * - Unit
     - Routed, without carry feed cells
     - Synthesized alone
   * - control and JTAG bridge
     - 1,996 cells, 1,040 flip-flops
     - 1,966 cells, 1,041 flip-flops (control 1,806 and 802, bridge 160 and 239)
   * - beamformer 0
     - 1,342 cells, 2,303 flip-flops
     - 1,353 cells, 2,306 flip-flops
   * - beamformer 1
     - 1,336 cells, 2,198 flip-flops
     - 1,353 cells, 2,306 flip-flops

Beamformer 1 has 108 fewer flip-flops in the full design, because only beam
0's frame tag is used downstream, so beam 1's tag registers (``out_tag`` and
most of ``tag_latched``) are removed. Logic that yosys shares between the two
beamformers is counted in one of them.

The device holds 83,640 LUT4 and flip-flop sites, 208 DP16KD and 156
MULT18X18D, so release 1.1 uses 45% of the logic, 48% of the block RAM and 58%
of the multipliers.
