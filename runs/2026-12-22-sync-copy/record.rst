Board sync register copies
==========================

On seed 2 of the release run of commit 3138d7f the board sync's fabric
register (``control.sync_registered``, DR-44) was placed beside ``control`` at
X31/Y66 and led five of the ten worst array clock paths, three of them the
worst:

.. code-block:: none

   slack 0.34 ns  span 83 x 25 (65 % x 26 %)  X31/Y66 -> X114/Y49  control.sync_registered -> framer.sequencer.word_shift
   slack 1.00 ns  span 81 x 25 (64 % x 26 %)  X31/Y66 -> X112/Y48  control.sync_registered -> framer.sequencer.even_to_odd_change
   slack 1.03 ns  span 77 x 18 (61 % x 18 %)  X31/Y66 -> X108/Y72  control.sync_registered -> framer.current_entry

The routed netlist of that seed was walked forward from the register to
every array endpoint it reaches (timing of the routed SDF, as in
``flow/domain_paths.py``). Beside the framer and its sequencer, whose
endpoints lie at X93 to X116, the register reached beamformer 1's weight
read enables at X107/Y49 through ``frame_bank`` (2.70 ns, 61% of the die
width), the power monitor at up to X76 (worst 2.11 ns, up to 35% of the
width) and the front ends at up to Y31 (worst 3.22 ns, up to 36% of the die
height). The capture crossings and the snapshot buffer lie within 28% of the
register, and the filterbank's one endpoint, its epoch restart gate, at 34%
(6.32 ns). The host executor and host crossing are reached
through the weight refusal select and lie up to 57% away (1.33 ns).

Fix
---

Commit 368fc59 gives the output framer, each beamformer, the power monitor
and the front ends their own copy of the fabric register
(``board_sync_copy``), fed from the I/O register at X126/Y89. A copy repeats
``sync_ready`` and the three arming flops, takes ``start_wanted``,
``epoch_wanted``, ``epoch_set_held``, ``active_bank`` and
``frame_bank_decoded`` from ``control`` as flops, and forms ``epoch_start``,
``epoch_set``, ``sync_mismatch`` and ``frame_bank`` exactly as ``control``
does. No unit's timing changes, so the output unit testbench, which models
``control``'s epoch outputs, needed no change.

The first synthesis with the copies merged ``control``'s fabric register into
beamformer 1's copy, which had ``keep`` on its flops while ``control``'s had
none, so ``control``'s loads would have followed that copy. The registers of
``control`` are kept as well in 368fc59. In that first synthesis ABC also
stopped on an assertion in ``&mfs`` (``Abc_LitIsCompl``), and yosys went on
with the mapping written before that step. That netlist also had 306 more
carry cells and 96 more flip-flops in the converter ports than the release
run, whose RTL there is the same. The synthesis of 368fc59 gave no such
message and differs from the release run only by the copies (6 LUT4, 3
CCU2C and 17 flip-flops more). ``flow/sync_copies.py``, run by ``make synth`` from commit
ac91cd8, counts the flops of each kept block and the loads of the I/O
register.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lint``
     - Verilator ``-Wall``, slang and Icarus clean
   * - control unit testbench
     - 131 passed, 0 failed (control 37 in each simulator, bridge 12 in
       each of four runs, lint, sync depth)
   * - output unit testbench
     - 6 passed, 0 failed
   * - CI cases (``run_case.py --ci``)
     - 435 passed, 0 failed; every check line, ``figures.json``,
       ``events.txt`` and ``slots.txt`` of the nine cases identical to the
       3138d7f release run
   * - ``dr02_phase_sweep``, ``dr03_phase_alarm``, ``dr08_resync_late``,
       ``drift_past_phase``, ``frame_edge_phase_b``, ``late_epoch``,
       ``full_rate_2ms``, ``gearing_resets``
     - 371 passed, 0 failed (with the testbench build), then 370 passed, 0
       failed on the rebuilt testbench; check lines, figures, events and pin
       captures identical to the release run in both; slot end 1,290,001 ps
       in every case, pin-to-pin latency 1,183.251 to 1,206.751 ns
   * - ``make four-state`` (Icarus, with the copy comparison of the
       top-level testbench)
     - 7 passed, 0 failed, no unknown control output after its domain's
       reset
   * - ``make synth`` (ac91cd8)
     - 19,397 LUT4, 5,608 CCU2C, 34,282 flip-flops (release run: 19,391,
       5,605, 34,265); ``sync_copies`` passes: six fabric registers on the
       I/O register, 17 flops in the copies; the netlist is byte for byte
       that of the synthesis of 368fc59 given to place and route
   * - out of context at 133 MHz
     - ``control`` 142.78 MHz (150.72 MHz on e053bf5, worst path the
       register read in both), ``output_framer`` 151.22 MHz array side and
       195.20 MHz output side

The lint, the control unit testbench and the CI cases first ran on the RTL
before the ``keep`` attributes were added to ``control``, and were run
again on 368fc59 with the same counts and identical case outputs. The
eight named cases ran on both testbench builds. Out of context, ``control`` was timed from a copy without ``syn_useioff``,
because nextpnr cannot pack that register into an I/O cell without a pad.
The output framer's output side meets 133 MHz but not a third above its
150 MHz clock (200 MHz), as before (196 MHz); the framer's own RTL is
unchanged.

The checks were seen to fail on planted faults. With the copy's
``start_armed`` taking ``epoch_wanted``, the top-level testbench stopped
``ci_array_events`` at 6,295,000 ps ("output board sync copy differs from
control"). Synthesized without the copies' ``keep``, the copies merged into
``control``'s registers and ``sync_copies`` failed ("0 flops from the
sync_registered block of board_sync_copy.sv, expected 5").

Place and route
---------------

Seed 2 (``BUILD=build/flow SEED=2 THREADS=2 flow/pnr.sh``) was started on
the synthesis of 368fc59 at 05:35. With six loads the I/O register is
still packed into its I/O cell ("IOLOGIC component
control.sync_input_TRELLIS_FF_Q connected to PIO Bel X126/Y89/PIOC"). The
placer's estimate of the array clock
was 67.20 MHz (78.00 MHz for seed 2 of the release run, which then routed
at 103.50 MHz). Routing had not finished when this record was written. At
06:37, after 3,089 s of routing, router1 was at iteration 235,000 with
71,989 overused wires:

.. code-block:: none

   Info:     235000 |    65982     168183 |  464   533 |     71989|      55.65    3088.58|

Seed 2 of the release run had 41,133 overused wires at iteration 231,000
and finished routing in 1,647 s, on a machine with less load.
The array clock figure, the worst paths and the spans of the paths from
each fabric register are therefore not known.

Open
----

The paths from ``control``'s own register to the host executor and the
host crossing, through the select of the weight refusal, are unchanged
(1.33 ns at 57% of the die width on seed 2 of the release run), as is the
filterbank's epoch restart gate (6.32 ns at 34%). The capture crossings and
the snapshot buffer keep ``control``'s register (up to 28% of the die
height, 3.59 ns and more). A copy sends its pulses to its loads only as
far as the placer puts it from them, and that was not measured, because
the routing did not finish. The output unit testbench drives the framer's
epoch inputs itself, so the copies are compared with ``control`` only in
the top-level testbench.
