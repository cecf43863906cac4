Out-of-context timing of the host port
======================================

``host_port`` was synthesized with its MAC layer, protocol logic and command
engine and placed and routed by ``flow/ooc.sh`` with
``FILES=tb/unit/host/ooc_files.f`` at 167 MHz, a third above the 125 MHz of
``ethernet_clk``. As for the MAC layer alone, the file list replaces the DDR
I/O cells by the fabric flops of ``tb/unit/mac/fabric_ddr.sv``. The crossing
ports of ``host_port`` are block ports in this run, so the paths through
``host_crossing`` are not timed here. The engine's side of those paths starts
or ends at a register or at one gate (``command_write``, ``answer_read``). The
files beside this record hold the report of each run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Before (seed 1)
     - Final (seed 1)
     - Final (seed 2)
   * - ``ethernet_clk``
     - 167 MHz
     - 114.10 MHz
     - 180.15 MHz
     - 179.89 MHz
   * - ``rgmii_rxc``
     - 167 MHz
     - 227.84 MHz
     - 217.49 MHz
     - 237.30 MHz
   * - ``array_clk``
     - 167 MHz
     - 422.83 MHz
     - 426.26 MHz
     - 372.86 MHz

Before the change the worst path ran from the response memory of the command
engine (4.26 ns from clock to data out of the DP16KD) through the byte select,
the reply multiplexer of ``host_protocol`` and the transmitter's padding gate,
8.76 ns in all. The full image had failed on a neighbouring cone, from the
engine's request fields through its memory address and write logic into
``host_protocol``, at 111.43 MHz on seed 1. The changes that closed the block:

- The engine writes command entries through a queue of four registers, so
  ``command_ready`` drives only the queue pointers, and registers the answer
  entries, ``crossing_running`` and ``response_length``.
- Response bytes and echo payload bytes are read two bytes ahead of the
  transmitter's address and reach ``tx_read_data`` from registers. The header
  bytes of a reply are chosen in two registered steps from the same address.
- The response checksum terms, the offset ranges of the receive parser and
  its early ends of the read are registered a cycle before they are used.

Utilization of the final version (seed 1): 3,075 LUT4 and 645 CCU2C before
packing, 3,482 flip-flops, 3 TRELLIS_DPR16X4 and 4 DP16KD. Hold: no
violations on either seed. The full image was not placed and routed again with
these changes.
