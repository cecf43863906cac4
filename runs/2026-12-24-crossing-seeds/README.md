# Host crossing testbench, random seeds 1 to 40 in Icarus and Verilator

The host crossing testbench's random traffic (`+mode=random`, 20,000
commands) ran on seeds 1 to 40 in Icarus and in Verilator, every run to its
closing summary, and each seed's closing lines were compared between the two
simulators. All 80 runs passed (20 checks each, none failed), and every seed
gave the same closing lines in both simulators.

The host crossing, executor, arbiter, stand-ins and testbench sources of the
sweep are those of commit 1791175 (empty diff against 71a4720, where the
sweep's folder was made). Release 1.2, commit 3b70356, has the same RTL and
stand-ins; its testbench differs only in the grant runs, which end at their
first liveness failure and which the random mode does not call.

## Commands

The 40 Icarus runs take about 22 minutes each alone and 18 to 34 minutes
under the load of a release run, so the sweep was split over three runners
and joined in one folder:

```
python3 tb/unit/crossing/run_tests.py --seeds 1-40 --commands 20000 --jobs 6 --timeout 5400   # seeds 1 to 24, stopped after 24
python3 tb/unit/crossing/run_tests.py --seeds 25-40 --commands 20000 --simulator icarus --jobs 6 --timeout 5400 --build ...   # 25 to 30
python3 tb/unit/crossing/run_tests.py --seeds 31-40 --commands 20000 --simulator icarus --jobs 6 --timeout 5400 --build ...
python3 tb/unit/crossing/run_tests.py --seeds 1-40 --commands 20000 --jobs 10 --timeout 5400 --reuse   # Verilator runs and the comparison
```

The last run took the 40 Icarus logs as kept (each log must pass whole: one
summary line, the random summary, 20,000 answers, no failure), ran the 40
Verilator runs and compared every seed. Its closing line:

```
crossing seeds 1 to 40: 80 passed, 0 failed, 0 seeds differ between the simulators
```

## Results

| Figure | Seeds 1 to 40 |
|---|---|
| checks per run | 20 passed, 0 failed |
| commands dropped | 1,781 to 1,884 |
| Ethernet resets | 557 to 648 |
| array resets | 554 to 660 |
| replayed commands | 1,621 to 1,716 |
| array cycles | 2,863,563 to 2,969,246 |
| Icarus run time | 1,059 to 2,013 s |
| Verilator run time | 48 to 73 s (build of 1,260 s kept) |

Every run of a seed, each comparison line and the planted runs below are in
`excerpt.txt`.

## Runner checks seen to fail

Each fault was planted outside the project by a `vvp` wrapper placed first on
`PATH`, with `--seeds 1-2 --commands 200 --jobs 4`. Every planted run exited
with status 1.

| Planted fault | Runner output |
|---|---|
| Icarus output without the summary line, exit 0 | both Icarus runs fail with "0 summary lines", both seeds not compared |
| Icarus runs the traffic of seed + 1000 | both seeds fail with their closing lines differing, each differing line printed |
| Icarus exits with status 3 after a full run | both Icarus runs fail with "exit status 3" |
| `--timeout 5` with 2,000 commands | all four runs fail with "timed out after 5 s", both seeds not compared |

With `--reuse`, a kept log whose summary line was removed was run again
(seeds 1 and 2, 100 commands).

## Not covered

The runner's verdict code has no committed tests of its own. A kept log
carries no exit status, so `--reuse` takes a log that passes whole as a run
that exited cleanly.
