Lane skew at the limit on the shared delay tap
==============================================

The case ``lane_skew_limit`` was run on commit 5312bf8 with
``python3 scripts/run_case.py lane_skew_limit`` (Verilator, 230 us of simulated
time, 42 s). It puts every lane and the frame clock of each converter 0.6 ns
early or late, both signs on each converter: converter A's frame clock is
0.6 ns late and its lanes 0, 2, 4 and 6 are 0.6 ns early, converter B's frame
clock is 0.6 ns early and the same lanes are 0.6 ns late. The bit clocks carry
no skew. The limit of 0.6 ns is the value the case assumes until the
specification states one.

Result
------

The case fails. Both converters trained, locked and aligned on the expected
sync pulses (TRAINING_A tap 42, TRAINING_B tap 90, JOIN_A 14080, JOIN_B 13824),
and the link, latency, status and counter checks pass, but all 528 frames with
valid elements differ from the reference model in their beam samples (8,407
beam I and 7,356 beam Q values wrong). No shift of either converter's samples
by up to two samples makes them match, so the errors are bit errors, not a
misalignment.

Cause
-----

All nine DELAYF cells of a converter take the tap that training centres on the
frame clock's eye. A lane 1.2 ns from its frame clock is then sampled 1.2 ns
away from the centre of its own 1.67 ns bit, 0.37 ns inside the neighbouring
bit, so lanes 0, 2, 4 and 6 (bits 11 to 6 of every element) are taken from the
wrong bit. Lanes on the frame clock's side of the skew are sampled at
their centre. The case passes only with a delay tap trained per lane, and it is
kept so that it shows when per-lane deskew works.
