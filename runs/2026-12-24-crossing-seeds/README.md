# Host crossing testbench, random seeds 1 to 40 in Icarus and Verilator

The host crossing testbench's random traffic (`+mode=random`, 20,000
commands) is to run on seeds 1 to 40 in both simulators, each run to its
closing summary, with each seed's closing lines compared between the two. The
runs use commit 31cc80b, which is 71a4720 with the runner option `--seeds`
added. The RTL and the testbench are those of 71a4720.

```
python3 tb/unit/crossing/run_tests.py --seeds 1-40 --commands 20000 --jobs 6 --timeout 5400
```

## Time per run

Seed 1 was first run once in each simulator on 71a4720, on a machine loaded
by other runs (load average 8 to 33 on 15 cores).

| Step | Wall time | CPU time |
|---|---|---|
| Verilator build (`-j 3`) | 1,260 s | 1,201 s |
| Verilator run, seed 1 | 62 s | 62 s |
| Icarus build | under 1 s | |
| Icarus run, seed 1 | 1,306 s | 1,217 s |

Both runs of seed 1 gave 20 passed, 0 failed and the same closing lines: 601
Ethernet and 621 array resets, 1,635 replayed commands and 2,904,424 array
cycles. The Verilator build is made once per build folder and is kept.

At 6 jobs the 40 Icarus runs take 7 rounds, which is 152 minutes at the
single-run time. In the sweep started at 04:36 the six Icarus processes got
about 77% of a core each (load average 18), which is about 26 minutes per
run and over 3 hours for the sweep. The sweep was still running when this
record was written, so it holds no sweep result yet.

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

The lines are in `excerpt.txt`.
