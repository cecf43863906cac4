Second filterbank product register
==================================

Seed 3 of the release run of commit 6246e64 missed the array clock at
98.78 MHz. All ten of its worst array paths run from one operand register of
filterbank row 4 into that row's product registers through a MULT18X18D, and
seed 4 has rows 6 and 3 on the same kind of path in its worst ten. The lines
below are from the worst-path report of that run.

.. code-block:: text

   seed 3
     slack  -0.12 ns   10.12 ns  span  72 x  2 (57 % x  2 %)  X95/Y57 -> X99/Y59
       filterbank.row[4].operand[0][47] -> filterbank.row[4].product[0][107]
     slack   0.10 ns    9.90 ns  span  68 x  1 (53 % x  1 %)  X95/Y57 -> X89/Y57
       filterbank.row[4].operand[0][47] -> filterbank.row[4].product[0][108]
   seed 4
     slack   0.53 ns    9.47 ns  span  27 x 38 (21 % x 40 %)  X105/Y36 -> X78/Y48
       filterbank.row[6].operand[0][35] -> filterbank.row[6].product[0][64]
     slack   0.76 ns    9.24 ns  span  42 x 27 (33 % x 28 %)  X81/Y37 -> X54/Y29
       filterbank.row[3].operand[0][23] -> filterbank.row[3].product[0][31]

The operand and product registers of a row were placed together, while the
row's multiplier sat more than half the die away, so one cycle held the route
out, the multiply and the route back. Each product is now registered a second
time. The first register has the multiplier as its only driver and the second
register as its only load, and it is marked keep. The cycle comes from the
requantization, which now rounds and clamps from ``total`` straight into
``out_branch``, so ``FILTER_LATENCY`` stays 8 and no schedule constant moves.
In the synthesized filterbank all 1,920 first product flip-flops are driven by
a MULT18X18D output and load exactly one second-register flip-flop.

Out of context
--------------

``flow/ooc.sh polyphase_filter 133``, before on commit f7615d2 (the
filterbank RTL of the release commit) and after on commit 284d975. Seed 2 was
run as well to show the spread of the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - array_clk
     - Worst path
     - LUT and carry cells, flip-flops
   * - before, f7615d2
     - 1
     - 150.11 MHz
     - ``framing`` to ``row[6].row_lookup``, 6.66 ns
     - 3,967, 7,588
   * - before, f7615d2
     - 2
     - 145.20 MHz
     - ``framing`` to ``row[7].row_lookup``, 6.89 ns
     - 3,967, 7,588
   * - after, 284d975
     - 1
     - 143.14 MHz
     - ``row[2].total`` to ``out_tag``, 6.99 ns
     - 4,179, 9,332
   * - after, 284d975
     - 2
     - 144.11 MHz
     - ``row[2].total`` to ``out_tag``, 6.94 ns
     - 4,179, 9,332

Both meet the 133 MHz target. Out of context the multipliers sit beside their
rows, so the operand path was not critical before and the figure cannot show
the gain. The new worst path is the saturation flag: a range compare on one
row's sum, then the OR over all eight rows into ``channel_saturated``, with
2.3 ns of its 6.99 ns in the routes between rows. The same gather existed
before behind the ``rounded`` register. In the full device the rows lie
further apart, so this path may appear among the worst array paths there.

Requantization in one cycle
---------------------------

The first form compared the rounded value with the branch range after the
rounding add, and the filterbank reached 111.35 MHz out of context (worst path
``row[0].total`` through the add, the compare and the row gather into
``out_tag``, 8.98 ns). Comparing the truncated sum beside the add, with
equality terms for the rounding carry, gave 134.68 MHz. The committed form
compares the sum in half output steps (``total`` without its lowest ten bits)
with the extreme values that still round into range, one carry chain each,
and gives 143.14 MHz. Taking the cycle from the adder tree instead (four pair
sums added in one cycle, ``rounded`` register kept) gave 137.78 MHz on seed 1
and was not kept. None of these forms was committed except the last.

The committed form was proved equal to the release requantization, value and
clamp flag, for every sum from -2^31 to 2^31, the range of eight 12 by 18-bit
products (``requant_equiv.sv`` beside this record)::

   yosys -p "read_slang requant_equiv.sv --top requant_equiv; proc; flatten; opt;
             sat -prove bad_in_range 0 -verify -show-inputs"

It ends with ``SAT proof finished - no model found: SUCCESS!``. Without the
range bound (``sat -prove bad 0``) it finds ``total`` = 0x0FFFFFC00, where
the release form's 22-bit rounded value wraps and clamps to the minimum while
the new form clamps to the maximum. No product sum reaches it. With
``ROUNDS_TO_MIN`` one step too high the bounded proof fails at ``total`` =
0x1EFFFFC00.

Simulation
----------

On commit 284d975:

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - DSP unit testbench, Verilator and Icarus, lint of both units
     - 11 passed, 0 failed. ``filter_signals`` 10,119 checks, ``filter_random``
       15,629 (27 frames report saturation), ``chain`` 6,902,
       ``dft_structured`` 7,219, ``dft_random`` 9,682, in each simulator
   * - CI cases (``run_case.py --ci``, two jobs beside a place and route run)
     - 435 passed, 0 failed. Every frame of the nine cases bit-exact, slot end
       1,290,001 ps after the reference edge in all nine, pin-to-pin latency
       1,202.8 to 1,206.6 ns (up to 1,233.4 ns in ``pattern_check``, whose
       element 5 has alignment delay 3)

The unit testbench was run in Icarus on two altered copies of the
filterbank. With the requantization one cycle late it fails (8,625 of 15,629
checks in ``filter_random``). With ``row_clamped`` one cycle late against
``out_branch`` it passes, because its vectors saturate several branches of a
frame and the flag is checked only once per frame. The equal timing of the
flag therefore rests on the code, where ``row_clamped`` and ``out_branch`` are
taken from the same ``total`` on the same edge, while the proof above shows
the flag's value equal to the release form's.

Full place and route
--------------------

Seed 3 of the full image was started on commit 284d975 with ``make pnr``
and one nextpnr thread, where the release run used three. Synthesis gave
35,689 flip-flops, 18,867 LUT4, 5,592 CCU2C and 90 MULT18X18D. The run was
stopped after 47 minutes of placement and routing, with 63,173 of 170,043
arcs still to route, because the result was due. Its only timing figure is
nextpnr's estimate after placement, 69.26 MHz for the array clock, against
72.71 MHz at the same point for seed 3 of the release run, which then routed
to 98.78 MHz. The estimate is made before routing and decides nothing. The
seed 3 path is therefore not yet shown closed in the full device.

Not run
-------

A routed full image of the fix on any seed, the full suite of top-level
cases, coverage, the netlist smoke test, the four-state run and the other
out-of-context units were not run on this commit. ``make lint`` on the whole
RTL was run and is clean.

Product register in the multiplier
----------------------------------

The first product register of commit 284d975 added 1,920 fabric flip-flops,
each the only load of a multiplier output, and the seed 3 run above had not
finished routing after 47 minutes. Commit 579e82a moves that register
into the MULT18X18D. ``filter_multiplier`` instantiates the cell with
``REG_OUTPUT_CLK`` on CLK0 (``array_clk``), CE0 high, RST0 low and
``GSR`` disabled. Every other parameter keeps the value that yosys's own
multiply mapping leaves, and the cascade, shift and spare clock, enable and
reset inputs stay open as that mapping leaves them, so no constant is routed
to them. ``addend`` stays in fabric, so ``FILTER_LATENCY`` is still 8.

The synthesized image of 579e82a has 90 MULT18X18D. The 64 filterbank cells
have ``REG_OUTPUT_CLK`` CLK0, ``GSR`` DISABLED and no input or pipeline
register, and the other 26 have no parameter set, as before. The
out-of-context logs below have no warning at all. Two routed probes of
one multiplier, small tops in the build folder that are not committed, show
how nextpnr times the cell. With an operand register, ``filter_multiplier``
and a result register, the worst path ends at the A input with a setup time
that holds the multiply. With the operands from ports, the worst path starts at
the P output with a clock-to-output delay. No path therefore runs through the
block in one cycle::

   clk-to-q  0.40  0.40 Source operand_TRELLIS_FF_Q_11.Q
   routing   1.08  1.47 Net operand[11] (74,57) -> (74,58)
   setup     2.63  4.11 Source multiplier.multiplier.A17

   clk-to-q  0.58  0.58 Source multiplier.multiplier.P23
   routing   0.88  1.46 Net product[23] (70,58) -> (70,59)
   setup     0.00  1.46 Source result_TRELLIS_FF_Q_22.M

The configuration written for the first probe (``--textcfg``, placed and
routed as a full device) has ``REG_OUTPUT_CLK`` CLK0, ``GSR`` DISABLED and ``CLK0_DIV`` ENABLED, and CE0
and RST0 are routed from constant drivers (``CE0MUX`` CE0, ``RST0MUX`` RST0),
two routes per cell. The Trellis database holds no bits for
``REG_OUTPUT_CE``, so nextpnr writes none, and the output register takes CE0
only if that is the cell's unprogrammed choice. This has not been checked on
a device.

``flow/ooc.sh polyphase_filter 133`` with one nextpnr thread, on the RTL of
579e82a. The counts are those of synthesis; commit a097bbc (coefficient
lookup from local flops) synthesizes to the same 9,332 flip-flops as 284d975.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - array_clk
     - Worst path
     - LUT4, CCU2C, flip-flops
   * - before, 284d975
     - 1, 2
     - 143.14, 144.11 MHz
     - ``row[2].total`` to ``out_tag``
     - 579, 1,178, 9,332 (a097bbc)
   * - after, 579e82a
     - 1
     - 137.46 MHz
     - ``row[5].total`` to ``out_tag``, 7.28 ns
     - 583, 1,177, 7,412
   * - after, 579e82a
     - 2
     - 138.48 MHz
     - ``row[7].total`` to ``out_tag``, 7.22 ns
     - 583, 1,177, 7,412

Both seeds meet 133 MHz, and their worst path is still the saturation gather
described above, 5.7 and 5.6 MHz lower than 284d975 on the same seeds.
Commit a097bbc, which lies between, was not timed out of context, so the drop
is not traced to either change. The full image synthesizes to 34,129
flip-flops and 90 MULT18X18D, against 36,049 flip-flops on a097bbc.

With ``REG_OUTPUT_CLK`` set to NONE in a copy of the RTL, ``filter_random``
fails in Icarus (8,623 of 15,629 checks), so the unit testbench sees the
register. With SOURCEA left open in a copy, the Icarus lint of the filterbank
fails, so only the listed inputs may stay open.

On the RTL of 579e82a the DSP unit testbench passes in both simulators (11
passed, 0 failed, with the same check counts as above), ``make lint`` and
``make mult-model`` (34 passed) are clean, and ``run_case.py --ci`` passes
435 checks with none failed, slot end 1,290,001 ps in all nine cases.
``make four-state`` passes (7 passed, 0 failed, no X or Z on a listed control
output, 30 of 30 beam and register checks, 399 s of simulation); its planted
fault was not run. The netlist smoke test on the synthesized image of
579e82a (``scripts/netlist_smoke.py --jobs 2``, build 753 s, simulation 108 s)
passes 36 checks with none failed: 1,274 frames, 451 with valid elements, all
bit-exact, with the 64 registered multipliers in the MULT18X18D model. Its
planted fault was not run. No full place and route of this form was run.
