Lane skew at the limit on the shared delay tap
==============================================

The case ``lane_skew_limit`` was run on commit 6bd0705 with
``python3 scripts/run_case.py lane_skew_limit`` (Verilator, 230 us of simulated
time, 47 s). Every data lane of each converter lies 0.6 ns before or after its
converter's frame clock, the limit the specification assumes for that skew,
with both signs on each converter: converter A's frame clock is 0.3 ns late and
its lanes are at -0.3 and +0.9 ns, converter B's frame clock is 0.3 ns early and
its lanes are at +0.3 and -0.9 ns. The bit clocks carry no skew. The IDDRX2F
model takes a bit that changed within 600 ps before the sampling edge as random
(``iddr_setup_ps``), which closes the eye by the 0.6 ns the specification
assumes.

Result
------

The case fails. Both converters trained, locked and aligned on the expected
sync pulses (TRAINING_A tap 43, TRAINING_B tap 67, JOIN_A 14080, JOIN_B 13824),
and the link, latency, status and counter checks pass, but all 528 frames with
valid elements differ from the reference model in their beam samples (8,392
beam I and 7,339 beam Q values wrong). No shift of either converter's samples
by up to two samples makes them match, so the errors are bit errors, not a
misalignment.

An earlier version of the case, run on commit 5312bf8, put the lanes 1.2 ns
from the frame clock without eye closure and failed in the same way.

Cause
-----

All nine DELAYF cells of a converter take the tap that training centres on the
frame clock's eye. The open eye is 1.067 ns, so a lane 0.6 ns from its frame
clock is sampled 0.067 ns outside its own eye and its bits are random. The
specification's margin table gives -0.117 ns for a shared tap at this skew.
The case passes only with a delay tap trained per lane, and it is kept so that
it shows when per-lane deskew works.
