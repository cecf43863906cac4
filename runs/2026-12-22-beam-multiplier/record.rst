Beamformer multiplies in the MULT18X18D registers
=================================================

The beamformer's operand registers each had one multiplier as their only
load, and its three product registers per lane were in the fabric. In the
full device the placer put some multipliers far from both, so one array
cycle held the route out, the multiply and the route back. Seed 2 of the
release run of commit 3138d7f had this path with 1.01 ns of slack, and seeds
1 and 3 of commit ce10e74 had the weight sums and operands reach their
multipliers across 55% to 84% of the die with 0.42 to 0.80 ns.

.. code-block:: text

   3138d7f seed 2
     slack   1.01 ns  span 59 %  X67/Y57 -> X111/Y59
       beam_path[1].beamformer.weight_difference[2] -> beam_path[1].beamformer.product_2[2]

Commit a57b5a0 moves each of the twelve multiplies of a beamformer into a
MULT18X18D with its A and B input registers and its output register on
``array_clk`` (``rtl/beam_multiplier.sv``). These registers replace
``weight_re``, ``weight_difference``, ``weight_sum``, ``operand_i``,
``operand_q``, ``operand_sum`` and ``product_1`` to ``product_3``. The data
pre-add is now taken from ``data_i[3]`` and ``data_q[3]`` into ``data_sum``,
beside ``data_i[4]``, so every multiplier operand comes straight from a
register and the latency stays 13 cycles. The weight table register stage
(``weight_table_*``) stays in the fabric. Operands are sign-extended into 18
bits (17 by 17 for the first product, 16 by 18 for the other two) and the
34-bit product is taken from the low bits of P.

Tests
-----

All on commit a57b5a0 unless stated. The lint, the CI cases, the
out-of-context run and the synthesis used by the netlist smoke test and place
and route were started from the working tree shortly before that commit was
made, with the same RTL and testbench files.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - output unit testbench, ``beamformer`` (Icarus and Verilator)
     - pass in both: 96 frames, 768 beam samples bit-exact, 37 frames saturated,
       latency check clean
   * - CI cases, ``run_case.py --ci --jobs 2``
     - 435 passed, 0 failed; every frame bit-exact, slot end 1,290,001 ps in
       all nine cases
   * - ``make lint``
     - clean (Verilator ``-Wall``, slang, Icarus)
   * - ``make mult-model`` (commit 8d0e254)
     - 44 passed, 0 failed; both planted faults fail the self-test
   * - DSP unit testbench, Icarus and Verilator
     - 6 passed, 0 failed in each (lint and five cases; ``filter_signals``
       10,119 checks, ``filter_random`` 15,629, ``dft_random`` 9,682,
       ``dft_structured`` 7,219, ``chain`` 6,902)
   * - ``make netlist-smoke`` (``netlist_smoke.py --jobs 2``)
     - 36 passed, 0 failed; 1,274 frames bit-exact, 451 with all eight
       elements valid, pin-to-pin latency 1,202.9 to 1,206.4 ns
   * - out of context, ``flow/ooc.sh beamformer 133``
     - 173.40 MHz against 133 MHz (169.26 MHz in the 3138d7f release run);
       worst path a weight block read into its output register, 5.77 ns

The Verilator builds of the two unit testbenches were run with two make jobs
instead of the scripts' three, to leave cores for the place and route. The whole output unit testbench passes in Icarus (6 passed,
0 failed, the five link tests included). ``make coverage`` was not run.

The model self-test has two new settings with only the A or only the B input
register. A copy of the model with B's input register left out fails
configurations 1, 3, 4, 5 and 7, and ``make mult-model`` now requires
configurations 3 and 7 to fail on it.
A copy whose B register follows ``REG_INPUTA_CLK`` passed all 34 checks of
the earlier self-test and fails configurations 6 and 7 of the new one (run by
hand, not in the Makefile).

nextpnr times the beamformer multipliers as registered at both ends. Out of
context every A and B input is a timed endpoint of ``array_clk``, and in the
routed SDF of seed 2 a beamformer multiplier has a setup
check of 0.042 ns on A and B against CLK0 and 36 arcs from CLK0 to P, where a
filterbank multiplier, with only its output register, has a setup of
2.635 ns, which holds the multiply.

Place and route
---------------

``BUILD=build/flow SEED=2 flow/pnr.sh``, three threads, beside other runs on
the machine. The annealing placer took 310 s and the router 839 s.

.. list-table::
   :header-rows: 1

   * - Clock
     - 3138d7f seed 2
     - a57b5a0 seed 2
   * - array_clk
     - 103.50 MHz
     - 97.24 MHz, fail
   * - ethernet_clk
     - 136.97 MHz
     - 146.78 MHz
   * - capture A, B
     - 167.36, 181.16 MHz
     - 188.11, 155.42 MHz
   * - output_clk
     - 194.63 MHz
     - 195.69 MHz
   * - rgmii_rxc
     - 168.72 MHz
     - 243.19 MHz
   * - flip-flops, LUT and carry cells
     - 34,264, 36,058
     - 32,768, 36,051

There is no hold violation. The crossing extraction lists 864 crossing paths,
all classified and within bound, and the crossing check passes. The 24
beamformer multipliers name CLK0 in ``REG_INPUTA_CLK``, ``REG_INPUTB_CLK``
and ``REG_OUTPUT_CLK``, and the extraction's multiplier clock rule (commit
03a1390) finds their launch arcs and setup checks, so it raises nothing.
The rule was also run on three altered copies of the routed netlist and SDF
in which one beamformer multiplier changes. With its output register set to
``NONE`` and its CLK0 to P arcs removed, so that only ``REG_INPUTA_CLK`` and
``REG_INPUTB_CLK`` name CLK0 and only the setup checks time it, the
extraction passes (864 paths). With its setup checks removed as well, it
fails with "takes a clock but has no timing arc in the sdf". With no register
naming CLK0 and neither arcs nor checks, it passes, as for an unregistered
multiplier. The flow did not run ``ecppack`` because the array clock failed.
Run by hand on the routed configuration, it packs.

No beamformer path is in the array clock's worst ten. Over all 24,207
endpoints the worst beamformer path has 3.04 ns of slack (a weight block
read into ``weight_table_difference``), the worst into a multiplier 5.99 ns
(4.01 ns, 19% of the die) and the worst out of one 3.67 ns (``P`` into
``term_re``, 6.33 ns, 42% of the die).

The array clock fails on a path outside the beamformer. The supervisor reset
flop, placed at X119/Y41, releases the asynchronous reset of the
falling-edge STOP flop (``stop_fall``) of both clock supervisors at X18/Y47,
80% of the die away, within half a cycle.

.. code-block:: text

   slack  -0.14 ns    5.14 ns  span 101 x  6 (80 % x  6 %)  X119/Y41 -> X18/Y47
     converter_path[0].supervisor.reset -> converter_path[1].supervisor.stop_short_TRELLIS_FF_DI
   slack   0.03 ns    4.97 ns  span 101 x  6 (80 % x  6 %)  X119/Y41 -> X18/Y47
     converter_path[0].supervisor.reset -> converter_path[0].supervisor.stop_short_TRELLIS_FF_DI

   clk-to-q  0.40  0.40 Source converter_path[0].supervisor.reset_TRELLIS_FF_Q.Q
   routing   4.46  4.86 Net supervisor_reset (119,41) -> (18,47)
   setup     0.29  5.14 Source converter_path[1].supervisor.stop_short_TRELLIS_FF_DI.LSR

In the 3138d7f release run this path was not in the worst ten of seed 2. A
supervisor reset flop for each converter port, placed beside it, would remove
the long route. That fix is not made here. The placement is in
``placement.png``.

Seed 1, the committed seed, was started on the same synthesis after seed 2
finished (array clock 70.74 MHz placed, placement 244 s). It was stopped
after about 55 minutes of routing, with 27,849 wires still overused at
iteration 307,000, for lack of time. It gives no routed figure, so
how often the supervisor reset path fails is not shown.

Multiplier clock enables
------------------------

The Trellis database has bits for ``REG_INPUTA_CE`` and ``REG_INPUTB_CE`` at
each of the four multiplier positions of a DSP slice (for example
``MULT18_0`` in ``MIB2_DSP4``). The value without bits is CE3, so CE0 must
be written. nextpnr writes ``REG_INPUTA_CE CE0`` and ``REG_INPUTB_CE CE0`` for
all 90 multipliers in the routed configuration, and ``ecppack`` takes them.
The output register's ``REG_OUTPUT_CE`` has no bits in the database and
nextpnr writes none, so the output register still relies on the device's
default. Neither setting has been checked on hardware.
