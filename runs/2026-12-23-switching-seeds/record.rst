Place and route of the switching image on four seeds
====================================================

``make pnr-seeds`` was run with ``PNR_SEEDS_TIMEOUT=7800`` from a fresh
clone of commit 9c52472, which holds the timestamped beam switching RTL and
the fixes DR-52 to DR-57, from 00:33 on 2026-12-23. Seeds 2, 3 and 4 routed in
2,417, 1,058 and 779 s. Seed 1, the committed seed, was still in the router
when this record was written at 01:50, 4,300 s after nextpnr started, most of
them in the router: at iteration
243,000 it had 36,999 arcs overused and took 518 s for the last 1,000
iterations (its placement estimate of the array clock was 83.27 MHz). The
pnr-seeds time-out ends it at 02:43, so the committed seed does not meet. The pins and constraints are those of
release 1.0. Before it, a single place and route of seed 1 on a scratch merge
of the first switching RTL (commit d441cd1, before the area changes) with the
review fixes met the array clock at 105.31 MHz and the Ethernet clock at
146.52 MHz, and missed capture clock 0 at 145.79 MHz against 150 MHz in the
converter training unit (5.20 ns of routing spread over 19 columns); that
merge was not kept as a commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - array_clk
     - ethernet_clk
     - capture 0 and 1
     - output_clk
     - routed in
   * - 1
     - not routed
     - not routed
     - not routed
     - not routed
     - still routing after 4,300 s, 36,999 arcs overused
   * - 2
     - 103.79 MHz
     - 149.19 MHz
     - 163.56, 178.92 MHz
     - 190.01 MHz
     - 2,417 s
   * - 3
     - 101.75 MHz
     - 147.54 MHz
     - 165.45, 161.06 MHz
     - 197.01 MHz
     - 1,058 s
   * - 4
     - 96.94 MHz, fails
     - 148.48 MHz
     - 167.84, 170.36 MHz
     - 197.08 MHz
     - 779 s

The crossing check passed on seeds 2, 3 and 4 with 203 synchronizer first
stages in 66 groups (the command engine's new Ethernet reset synchronizer,
DR-53, is the added one). Utilization on seed 3 is 37,267 LUT4 and carry
cells (44.6%), 33,468 flip-flops, 100 DP16KD (the switch queue takes two) and
90 MULT18X18D, against 36,307, 32,885 and 98 in release 1.0.

Cause
-----

On seeds 3 and 4 the array clock's worst path is the host crossing's command
read. On seed 2 it is the arbiter's slot request into the JTAG read data
(0.37 ns), the path that was the worst of seed 4 in the release 1.0 run. It leaves the crossing's array side (``array_reset_held`` on seed 4,
control's ``epoch_start`` through the host weight refusal on seed 3), passes
the executor's weight load decision, which decides ``command_read``, and
returns into the crossing's read pointer enable:

.. code-block:: none

   seed 4
   slack  -0.32 ns   10.32 ns  span  11 x 51 ( 8 % x 53 %)  X68/Y41 -> X62/Y24  crossing.array_reset_held ...
   Info:    routing  2.76  4.51 Net ... (68,32) -> (73,75)
   Info:    routing  2.83  8.14 Net ... (73,75) -> (66,30)
   Info: 1.65 ns logic, 8.66 ns routing
   seed 3
   slack   0.17 ns    9.83 ns  span  20 x 47 (15 % x 49 %)  X65/Y60 -> X68/Y26  control.epoch_start ... -> crossing.command ...

The path crosses the die twice, because the placer put the crossing's array
side beside the host port and left the executor beside control. Median cell
positions from the routed designs:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0, seed 1 (a rerun of f07a8a0)
     - This run, seed 4
   * - host executor
     - X68, Y76
     - X69, Y76
   * - host crossing
     - X76, Y64
     - X63, Y28
   * - control
     - X66, Y56
     - X74, Y61
   * - host port
     - X78, Y25
     - X82, Y23

The second failing path of seed 4 is the snapshot buffer's capture counter
into its write address (-0.23 ns, 21% of the die width), the path that was
already the array clock's worst on seed 2 of the release 1.0 run (0.84 ns
then).

Fix, not yet made
-----------------

The command read handshake is combinational from the crossing through the
executor and back. Registering it (the executor's read request from a flop,
with a one-entry holding register on the crossing's array side output) makes
the long wire flop to flop wherever the placer puts the two units. The
snapshot counter path needs its two carry chains split by a register. Both
change the RTL and need a new run on four seeds before release 1.1.

Utilization by unit
-------------------

``scripts/unit_utilization.py --budget`` on seed 3 reports control and the
JTAG bridge at +804 cells and +592 flip-flops and the beamformers at -88 cells
and +27 flip-flops over release 1.0, together +716 cells and +619 flip-flops
against 381 and 543. The script assigns each cell to a unit by its instance
name, and yosys names merged logic after one of the nets it drives, so logic
moves between control, the executor and the arbiter from one netlist to the
next (the executor shows 409 cells here, 963 on the scratch merge and 918 in
release 1.0). The units synthesized alone give about +590 cells for the
beamformers and control together (Specification, section Timestamped beam
switching). Either way the cell limit is missed.

Seed 1's router congestion was not located. Release 1.0's seeds 1 and 3
showed the same slow end with about 200 arcs overused, against some 37,000
here, so the switching image's extra cells and wires in control and the host
crossing make it much worse on that placement.

Not run
-------

No other part of ``make release`` was run on this commit. The bitstreams of
seeds 3 and 4 were packed by the seed runs but not checked further.
