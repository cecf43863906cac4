Utilization by unit from source files and connectivity
======================================================

``scripts/unit_utilization.py --budget`` was run on two routed designs that
were already on disk: seed 1 of the release 1.0 run (commit f07a8a0) and
seed 3 of the switching image's four-seed run (commit 9c52472,
``runs/2026-12-23-switching-seeds``). No place and route was run for this
record. The full outputs are ``utilization-f07a8a0-seed1.txt`` and
``utilization-9c52472-seed3.txt``.

Cause
-----

The script used to take a cell's unit from the prefix of its instance name.
After flattening, yosys and ABC name a cell after a net that it drives, and
such nets often carry the name of the neighbouring unit. A carry cell named
``arbiter.register_replay_..._CCU2C$CCU2_COMB1`` has ``src`` in
``rtl/element_front_end.sv``, for example. On release 1.0 the name put 976
cells in control with the JTAG bridge, while the two synthesized alone come to
1,966, and 3,413 cells fell into ``other``. On the switching image the logic
moved between control, the executor and the arbiter, so the growth figure of
+716 cells said little.

Fix
---

Cells are now assigned by their RTL file, by the memory name for RAM cells,
by the units of the cells they drive (then of the cells that drive them), and
by name only where nothing else decides (floorplan, section Utilization). On
release 1.0, 25,219 LUT4 and carry cells have no RTL file in ``src``. Memory
names decided 2,310 of them, fan-out 21,393 LUT4 and carry cells (10 of them
from a shared module whose name pointed elsewhere) and fan-in 1,526. The name
alone decided four flip-flops and no LUT. 2,063 cells decided by their source file carry another unit's
name.

.. list-table::
   :header-rows: 1

   * - Unit
     - f07a8a0 seed 1, by name
     - f07a8a0 seed 1, new rules
     - 9c52472 seed 3, by name
     - 9c52472 seed 3, new rules
   * - beamformer 0
     - 1,392 / 2,338
     - 1,476 / 2,303
     - 1,404 / 2,396
     - 1,526 / 2,322
   * - beamformer 1
     - 1,442 / 2,240
     - 1,470 / 2,198
     - 1,342 / 2,209
     - 1,471 / 2,198
   * - control and JTAG bridge
     - 976 / 857
     - 2,044 / 1,040
     - 1,780 / 1,449
     - 2,675 / 1,454
   * - host executor
     - 918 / 484
     - 846 / 734
     - 409 / 340
     - 1,048 / 819
   * - other
     - 3,413 / 217
     - 6 / 12
     - 4,013 / 345
     - 5 / 11

Figures are LUT4 and carry cells / flip-flops. The growth of the beamformers
and control on seed 3 is now +682 cells and +433 flip-flops. The new baseline
of release 1.0 is 4,990 cells and 5,541 flip-flops, a tenth of which would be
499 cells and 554 flip-flops. The limit of 381 cells and 543 flip-flops set at
release 1.0 from the count by instance name is kept, so the budget is not
eased by the new counting, and the script reports::

  growth over the limit: +682 of 381 cells, +433 of 543 flip-flops

Check against synthesis of each unit alone
------------------------------------------

Each unit was synthesized alone with ``read_slang`` of ``ussuri_pkg.sv`` and
its files, ``synth_ecp5 -nowidelut`` and ``stat``, a CCU2C counted as two
cells. The routed counts hold carry feed cells that nextpnr adds to carry
chains (``$nextpnr_CCU2C``), 134 in each beamformer, 48 in control on
release 1.0 and 88 on the switching image, and they are left out below.

.. list-table::
   :header-rows: 1

   * - Unit
     - f07a8a0 routed
     - f07a8a0 alone
     - 9c52472 routed
     - 12276ba alone (same RTL)
   * - control and JTAG bridge
     - 1,996 / 1,040
     - 1,966 / 1,041
     - 2,587 / 1,454
     - 2,551 / 1,455
   * - beamformer 0
     - 1,342 / 2,303
     - 1,353 / 2,306
     - 1,392 / 2,322
     - 1,341 / 2,324
   * - beamformer 1
     - 1,336 / 2,198
     - 1,353 / 2,306
     - 1,337 / 2,198
     - 1,341 / 2,324

Control with the bridge comes within 36 cells (under 2%) and one flip-flop of
the units alone on both commits. The bridge alone is 160 cells and 239
flip-flops. Beamformer 1 lacks 108 flip-flops because its frame tag is unused
downstream and removed. On seed 3 beamformer 0 holds 51 cells more than
alone. 55 of its fan-out LUTs also drive registers of another unit, mostly
beamformer 1, and went to beamformer 0 by the vote or the tie rule. Control alone at 12276ba came to 2,391 cells
and 1,216 flip-flops, not the 2,400 and 1,184 of the specification's table,
which were taken from an earlier commit.

Not checked
-----------

The rules were not checked on a design with a different hierarchy, and the
unit table of the script must be extended when an RTL file is added. The
release 1.0 placement picture was not redrawn.
