Out-of-context timing of the RGMII MAC layer
============================================

The four MAC modules were synthesized together under the wrapper
``tb/unit/mac/mac_layer.sv`` and placed and routed by ``flow/ooc.sh`` with
``FILES=tb/unit/mac/ooc_files.f`` at 167 MHz, a third above the 125 MHz of
``ethernet_clk`` and ``rgmii_rxc``. nextpnr packs IDDRX1F and ODDRX1F only next
to a top-level pin, which an out-of-context run does not have, so the file list
replaces the five input and six output DDR cells by fabric flops
(``tb/unit/mac/fabric_ddr.sv``). The paths from and to the I/O cells are
therefore timed as fabric paths, and the pins belong to the RGMII timing budget
of the clock and reset plan. The files beside this record hold the report of
each seed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - First version
     - Room flags registered (seeds 1 to 3)
     - Final version (seeds 1 to 3)
   * - ``rgmii_rxc``
     - 167 MHz
     - 181.5 MHz (seed 1)
     - 180.0, 189.1, 207.2 MHz
     - 245.2, 241.4, 250.5 MHz
   * - ``ethernet_clk``
     - 167 MHz
     - 197.2 MHz (seed 1)
     - 197.4, 196.3, 194.3 MHz
     - 230.5, 227.6, 213.0 MHz

In the first version the write side converted the read pointer from Gray code,
subtracted it from the write count and compared the fill in front of the write
enable of the distributed RAM. Registering the two room flags a cycle early,
with one entry of allowance for that cycle's write, took the compare off the
write path, and the worst path then ran from the second synchronizer flop
through the conversion into the flags. The conversion now has its own
register, at the cost of one more cycle of read pointer latency on the write
side. The Ethernet-side logic did not change; its figures move with placement,
and its worst paths are the frame verdict into the stored length and the
transmit request into the frame counters.

Utilization of the final version: 464 logic LUT4, 90 carry LUT4 and 12 LUT4
of distributed RAM before packing (618 slices' combinational halves after
packing), 343 flip-flops, 3 TRELLIS_DPR16X4 for the receive elastic buffer and
2 DP16KD for the two frame buffers. Hold: no violations on any seed.
