# Sync cycle corners and FRAMES_LOST at a resync

## FRAMES_LOST on a slot start

The output unit case `resync_on_slot` sets a second epoch whose sync cycle
`S` falls on a slot start and a third one whose `S + 1` does. Before the fix
the framer reported a lost frame in epoch cycle 17 of the third epoch:

```
EPOCH 8876300
LOST 9056300
FAIL resync_on_slot (5 s): frames reported lost [(8876300, -7)], frames not sent []
```

The old epoch's slot that starts in `S + 1` took `slot_counted` from
`slot_allowed`, which still showed the old epoch there, and the restart cut
that slot, so the next slot start judged it lost. `SLOT_CYCLE` (112) is a
multiple of 16 and the board sync period is too, so by that arithmetic every
resync served by a pulse on the epoch puts `S + 1` on such a slot start. This
was not run at the top level, whose checker only requires FRAMES_LOST to
cover the missing frames.

A resync drops the frames of the old epoch that have not left, and a user who
reads FRAMES_LOST to find gaps in the beam stream should not see the end of an
epoch as a gap. The specification and the Interface now say that a slot of the
old epoch counts only when the slot after it was due to start before the sync
cycle, which is the rule the output unit checker already applied. The framer
takes `slot_counted <= slot_allowed && !epoch_start` at a slot start. Nothing
else in `output_framer.sv` or `control.sv` changed.

| Run | Before (e2729eb^) | After |
|---|---|---|
| output unit tests, Icarus | not run | 7 passed, 0 failed |
| `resync_on_slot` alone | FAIL, loss reported 16 cycles into the new epoch | PASS, 0 lost as counted |
| `run_case.py --ci --jobs 2 --build-jobs 2` | not run on the parent | 435 passed, 0 failed, slot end 1,290,001 ps in all 9 cases (run on the fix and again on the final tree) |

## Corners and planted errors

Each planted error is a copy of one RTL file in the build folder with the
change shown, run on the test named. None is committed, except the control
row, which is a row of `tb/unit/control/run_tests.py --mutants`.

| Corner | Test | Planted error | Check that failed |
|---|---|---|---|
| control, `boundary_next` ignores the stale `epoch_cycle` | `control_tb`, `stale_boundary` | `!epoch_start` removed from `boundary_next` | `stale_boundary`: "pulse in S + 3: on epoch 1, start 0, mismatch 0", "SYNC_MISMATCH 0, 0 before" |
| front end, old-epoch sample in `S + 1` | `element_front_end_tb` (Icarus) | `!epoch_start` removed from `delayed_valid` | "no valid output between an epoch start and its sample 0", "after an array reset and a new epoch", "pattern count saturates at 65535" |
| front end, same | `element_front_end_tb` (Icarus) | `!epoch_start` removed from `epoch_reached` | "no valid output between an epoch start and its sample 0" (valid output at epoch cycle 2) |
| framer, old slot starting in `S + 1` | `resync_on_slot` | fix reverted | frames reported lost `[(8876300, -7)]`, frames not sent `[]` |
| framer, loss judged in `S` | `resync_on_slot` | `!epoch_start` removed from `frame_lost` | frames reported lost `[(2306300, 13)]`, frames not sent `[]` |
| framer, restore of `slot_ok` | `resync_on_slot` (restore reached once, at 5686300 ps) | restore removed | none: all 7 output tests pass |
| filterbank, withdrawal of an old-epoch frame start | `filter_signals` (Icarus) | `!epoch_restart` removed from `first_stage` | frame 40: "out_first -13 cycles after in_first", timestamp 640 instead of 0 |
| crossing, loss or join in `S` | `join_in_sync` | restore of LOSS, JOIN and the valid flag in `S + 1` removed | "JOIN of A as before S in S + 1", "LOSS of A as before S in S + 1", "every released sample matched its index" (JOIN 11776, expected 0) |
| power monitor, cancel one cycle early | `power` (Icarus) | `complete[2] <= complete[1] && !cancel`, which cancels the frame completed in the cycle before `S` | "read at 63915 of period 211: words [3, 5, 7, 9, 11, 13] differ" |
| filterbank, saturation flag against its samples | `filter_edges` (Icarus) | `row_clamped` registered once more (flag one cycle late) | frame 12 `channel_saturated 0, expected 1`, frame 13 `1, expected 0` |
| filterbank, same | `filter_edges` (Icarus) | sticky flag restarted on `out_first` (window one cycle late) | frame 24 `channel_saturated 0, expected 1` |

The front end testbench already caught both of its planted errors before this
change. It now also counts the re-epochs whose `S + 1` holds a valid
old-epoch sample in the delay stage (6). The power plant passed the test
before the read at 63915 was added, because no read took the set whose last
frame completes in the cycle before the sync. Both saturation plants pass
`filter_signals` and `filter_random`. The filterbank testbench never drove
`epoch_restart` before, so the withdrawal was not exercised at all.

The restore of `slot_ok` cannot be seen. It acts only in a cycle with
`epoch_start` and no slot start, which also clears `slot_counted`, and
`slot_ok` is read only at the next slot start together with that cleared
`slot_counted`, where it is overwritten. The restore is an equivalent
mutant. Removing it and `slot_ok_previous` would not change `frame_lost`.

## Unit runners after the change

| Runner | Result |
|---|---|
| `tb/unit/output/run_tests.py` (Icarus) | 7 passed, 0 failed |
| `tb/unit/control/run_tests.py` | 133 passed, 0 failed (`control_tb` 38 checks in Icarus and Verilator) |
| `tb/unit/capture/run.sh` | 292 passed, 0 failed, `join_in_sync` 10 and `front_end` 17 of them |
| `tb/unit/dsp/run_dsp_tests.py --simulator verilator` | 7 passed, 0 failed, `filter_edges` 5,395 checks |
| `tb/unit/snapshot/run_tests.py --simulator verilator` | 5 passed, 0 failed |
| `make lint` | clean |

The first Verilator run of the DSP runner failed `filter_edges` with 16
branch mismatches, because the runner keyed its builds by testbench and
"random" and so ran `filter_edges` on the binary compiled with
`filter_random`'s coefficients. A case with coefficients of its own now gets
its own build.

## Not checked

The planted runs used Icarus for the front end, filterbank and power monitor
and Verilator for the capture and control benches, and ran only the test
named in each row. No top-level case has a resync on a periodic pulse in CI,
so the lower FRAMES_LOST was not seen at the top level. The top-level check
accepts any FRAMES_LOST at or above the missing frames, and `ci_mixed` reads 6
for 5 missing frames, before and after the fix. The cause of that extra count
was not looked into.
