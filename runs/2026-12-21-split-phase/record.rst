Release phase after a failed training pass
==========================================

Converter B's lane and frame clock ECLKSYNCB take one STOP through separate
untimed routes. A release that falls between the arrivals at the two
synchronizers restarts them one edge apart, and the training pass on that
start fails. Since commit 918d5bf a failed pass restarts the edge clocks, but
STOP was always dropped on the rising edge of cycle 14 of the gearing start.
The array clock and the bit clock are frequency-locked (three bit clock
periods per array cycle), so in the device every restart falls at the same
phase of the bit clock and a split repeats until the converter's delay
drifts. The model of ``frame_edge_apart_b`` draws each release at random and
could not show this.

Model and case
--------------

Commit afb55d9 adds ``+stop_late_mode=3`` to the ECLKSYNCB model. An
instance matching ``+stop_late_match`` restarts one ECLKI cycle late exactly
when the release falls less than ``+stop_late_window`` ps before the falling
ECLKI edge that first sees it, and each such release is printed with its
distance to the edge. Case ``frame_edge_phase_b`` (commit a587fc9) uses an
800 ps window on the frame clock's buffer. Converter B's delay is 8.167 ns,
half a bit clock period above nominal, with the capture constants of the
specification's rule, so that a rising-edge release can fall in the window.
At power-on B is 0.3 ns later and the release falls 967 ps before the edge.
B then drifts to 0.1 ns below 8.167 ns and a capture reset of B follows.

Before
------

The RTL of commit f7615d2 was built with the model and case of a587fc9 in an
export of the tree. Every restart after the capture reset fell 567 ps before
the sampling edge and split the clocks, and B never locked again:

.. code-block:: none

   frame_edge_clock: STOP release at 170790000 ps, 567 ps before the sampling edge, restart one cycle late
   frame_edge_clock: STOP release at 284900000 ps, 567 ps before the sampling edge, restart one cycle late
   frame_edge_clock: STOP release at 399010000 ps, 567 ps before the sampling edge, restart one cycle late
   frame_edge_clock: STOP release at 513120000 ps, 567 ps before the sampling edge, restart one cycle late
   frame_edge_clock: STOP release at 627230000 ps, 567 ps before the sampling edge, restart one cycle late
   FAIL frame_edge_phase_b: enough frames with all eight elements valid (210, at least 300)
   FAIL frame_edge_phase_b: converter B rejoined after the capture reset (no JOIN seen)
   FAIL frame_edge_phase_b: converter B capture reset at sample 16530: locked again within 285.13 us (not locked again, run ends 459.4 us later)
   FAIL frame_edge_phase_b: converter B locked after the training passes the case names, TRAINING bits 12:11 ([1], named [1, 2])

Fix
---

The clock supervisor keeps a release phase bit that every failed pass
toggles (on the rising edge of the synchronized restart request) and that is
loaded into ``release_on_fall`` on cycle 4 of the gearing start, while STOP
is held. While it is set, STOP comes from a flop on the falling edge of the
array clock that copies a STOP level ending one cycle earlier, so the release
falls at cycle 13.5 instead of 14. That is 1.5 bit clock periods earlier,
half a bit clock period away from the previous phase. The argument that a
split cannot repeat, the 1.00 ns bound on the two STOP routes and the proof
of the half-cycle path and the multiplexer are in the clock and reset plan
(section Capture groups).

The first version (commit 95c3944) dropped STOP half a cycle after the rising
edge instead. ``frame_edge_phase_b`` passed with it (44 passed, release at
284,905,000 ps, 2,234 ps before the edge), but a later release can move the
end of the restart by one array cycle, which the retrain budget does not
hold. Commit 6b29632 releases half a cycle earlier, so no restart ends later
than before and the budget stands. The capture group waits become 95 ns from
STOP to the gearing release and 35 ns from there to the restart.

The top-level testbench stops if STOP falls on an array clock edge other
than the one ``release_on_fall`` selects, if STOP is high for less than one
array cycle, or if ``release_on_fall`` changes while either multiplexer input
is low. With the first testbench version the last assertion fired at 0 ps,
when the flops take their reset values, and the checks now start after time
zero with the supervisor out of reset.

Both assertions were seen to fail on planted faults, each in an export of
commit 387d98b with one line of ``clock_supervisor`` changed, running
``frame_edge_phase_b``. With ``release_on_fall`` loaded in the steady state
instead of cycle 4, and with STOP taken from ``stop_rise`` alone:

.. code-block:: none

   [284920000] %Fatal: tb_top.sv:365: ... tb_top: converter 1 STOP release phase changed outside a stop at 284920000 ps
   [284900000] %Fatal: tb_top.sv:359: ... tb_top: converter 1 STOP dropped on the wrong array clock edge at 284900000 ps

After
-----

On commit 6b29632 the restart after the failed pass fell on the falling edge
and both edge clocks started together:

.. code-block:: none

   frame_edge_clock: STOP release at 880000 ps, 967 ps before the sampling edge, restart        on time
   frame_edge_clock: STOP release at 170790000 ps, 567 ps before the sampling edge, restart one cycle late
   frame_edge_clock: STOP release at 284895000 ps, 2234 ps before the sampling edge, restart        on time

.. list-table::
   :header-rows: 1

   * - ``frame_edge_phase_b``, converter B after the capture reset
     - f7615d2 (export)
     - 6b29632
   * - restarts after the reset, split
     - 5, all split
     - 2, the first split
   * - TRAINING_B bits 12:11 at each lock
     - 1 (power-on only)
     - 1, 2
   * - locked again after the reset
     - never (run ends 459.4 us later)
     - 244.91 to 246.91 us, bound 285.13 us
   * - rejoin (JOIN) and valid again after the reset
     - never
     - 249.26 us and 251.67 us
   * - frames checked, wrong
     - 3,899, 0
     - 3,899, 0
   * - checks
     - 38 passed, 4 failed
     - 44 passed, 0 failed

Route check
-----------

``flow/crossing_check.py`` now takes untimed paths in its ordered pairs, and
two rows of the clock and reset plan hold the longest STOP route to either of
converter B's buffers against the shortest to the other within 1.00 ns. Every
flop that reaches STOP is taken on each side, because synthesis keeps none of
the names ``stop_rise``, ``stop_fall`` and ``release_on_fall`` (on commit
6b29632 they come out as ``stop_short_TRELLIS_FF_DI*`` cells, and the
multiplexer is one LUT4). No routed design of this RTL was made. The check was
run on the routed seeds of the release run of commit 6246e64, whose STOP came
from one flop:

.. code-block:: none

   seed 1  converter B STOP, lanes before frame clock      1    1   1.784 -  1.363 =  0.421 ns  bound  1.00 ns  PASS
   seed 1  converter B STOP, frame clock before lanes      1    1   1.663 -  1.485 =  0.178 ns  bound  1.00 ns  PASS
   seed 3  converter B STOP, lanes before frame clock      1    1   1.401 -  1.181 =  0.220 ns  bound  1.00 ns  PASS
   seed 3  converter B STOP, frame clock before lanes      1    1   1.458 -  1.125 =  0.333 ns  bound  1.00 ns  PASS
   seed 4  converter B STOP, lanes before frame clock      1    1   1.629 -  1.226 =  0.403 ns  bound  1.00 ns  PASS
   seed 4  converter B STOP, frame clock before lanes      1    1   1.508 -  1.348 =  0.160 ns  bound  1.00 ns  PASS

The check was seen to fail on two bad copies of seed 1's extremes. With the
shortest route to the frame clock's buffer set to 0.700 ns:

.. code-block:: none

   converter B STOP, lanes before frame clock      1    1   1.784 -  0.700 =  1.084 ns  bound  1.00 ns  FAIL
   result: FAIL

With the frame clock's STOP route removed:

.. code-block:: none

   result: FAIL
     pair 'converter B STOP, lanes before frame clock' matches no later path
     pair 'converter B STOP, frame clock before lanes' matches no earlier path

Runs
----

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
   * - f7615d2 (RTL), afb55d9 and a587fc9 (model and case)
     - ``python3 scripts/run_case.py frame_edge_phase_b --no-build`` in an
       export of the tree
     - 38 passed, 4 failed (above)
   * - 95c3944
     - ``python3 scripts/run_case.py frame_edge_phase_b --no-build``
     - 44 passed, 0 failed; the run before it stopped on the assertion that
       fired at 0 ps
   * - 6b29632
     - ``python3 scripts/run_case.py divider_start_late_a
       divider_start_late_b gearing_resets first_pass_fail
       first_pass_no_ramp dr12_dco_loss loss_frame lane_skew_limit
       frame_edge_apart_b frame_edge_phase_b --jobs 3``
     - 480 passed, 1 failed: the training bound of ``frame_edge_apart_b``
       (358.79 to 360.79 us against 285.13 us, three passes, valid again
       365.95 us after the reset), the same figures as on commit c24cfd8
   * - 6b29632
     - ``python3 scripts/run_case.py --ci --jobs 3``
     - 435 passed, 0 failed (ECP5 model self-tests 35 and 35, converter SPI
       model, host and checker self-tests and the nine CI cases)
   * - 6b29632
     - ``JOBS=2 tb/unit/capture/run.sh``
     - 230 passed, 0 failed
   * - 6b29632
     - ``python3 tb/unit/control/run_tests.py``
     - 131 passed, 0 failed
   * - 6b29632
     - ``make synth``
     - clean; STOP of each converter is one LUT4 multiplexer of the three
       flops
   * - 6b29632
     - ``tb/unit/capture/timing.sh clock_supervisor`` (seed 1)
     - 242.37 MHz against 133 MHz, no hold violation
   * - 387d98b
     - ``make lint``, ``tb/unit/capture/lint.sh``
     - clean, 12 passed

Out of context, nextpnr's SDF gives the route from ``stop_short`` to
``stop_fall`` 0.457 to 0.546 ns, against the half period of 5 ns, and the
route from ``stop_fall`` to the multiplexer 0.518 to 0.665 ns. nextpnr's
report names only the worst path of the array clock (rising to rising), so it
was not seen whether it holds the half-cycle path to 5 ns.

Open
----

``frame_edge_apart_b`` still fails its training bound. Its model draws a
late restart at random per release whatever the phase, and after the first
failed pass the draw on the falling-edge release was late again. It is kept
as it is and listed as a miss.

The 0.67 ns left for the synchronizer window, the bit clock skew between the
two buffers, the drift over one pass and the duty cycle error of the array
clock is assumed. None of these terms is reported by the flow or the vendor
figures used here. A first pass that fails for a reason other than a split
moves the release to the other phase, and if that phase splits, a third pass
is needed.

Not run: ``make ci`` as a whole (pack, planted faults), ``make sim`` with
every case, ``make coverage``, the netlist smoke test, the four-state run,
and place and route of this RTL, so the STOP route check and the crossing
check have not been run on a routed design with the new flops.
