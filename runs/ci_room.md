# CI out of room (22e6ba0)

The CI run of 4b196ac stopped after 648 s with a copy error in the planted-fault
runner, because the disk held only 12 GiB free: the release, candidate and
work folders of the release 1.3 runs filled the rest. A clean clone's test
command kept 15 GB of builds at its end, 6.5 GB of them in the mutation copies
(a full copy of the tracked files and the check's build for each of 17 rows and
their clean baselines).

```
  File "scripts/mutate.py", line 176, in copy_tree
    shutil.copy2(source, target)
OSError: [Errno 28] No space left on device: '.../doc/output.rst' -> ...
```

Fixes in 22e6ba0:

- `.ci/run` measures the free space where the build folder is and fails
  with "0 passed, 1 failed" below 20 GiB, so a full disk shows as such and
  not as a crash half way. With the limit set to 2000 GiB on this machine it
  printed `ci: fewer than 2000 GiB free, the test command would run out of
  room` and exited 1.
- The planted-fault runner keeps only the results folder of each judged copy.
- The summary self-test reads the whole summary through `grep` instead of
  `grep -q`, which closed the pipe early and made `scripts/summary.py` print a
  broken-pipe trace.

| Clean clone through `.ci/run`, empty HOME | Result | Build folder at the end | Largest seen |
|---|---|---|---|
| 4b196ac, 12 GiB free | stopped at 648 s, copy error | not measured | not measured |
| 22e6ba0, 94 GiB free | 2864 passed, 0 failed, 6 listed misses, 1210 s | 8.9 GB | 10.7 GB (sampled every 20 s) |

The 22e6ba0 run shared the machine with one bench build at -j4.

## A planted ADC check run out of time (8f611a2)

The next clean clone through `.ci/run` (8f611a2, 1499 s) failed one check,
`control_adc_check_fault_split_kept fail not caught`. The planted run had
left an empty log and no result: it had passed its 120 s limit. Alone on
the machine it took 72 s against 10 to 14 s for the other four plants,
because after its first unmatched set the bench judged every later read from
stale cut points, a search that grows with every read. The bench now stops at
the first set that matches no run, and the runner reports a planted run that
reaches its limit as such instead of "not caught". `make control_adc_check`
then passed 12 of 12 with every plant caught in 59 s, build included.

A clean clone of f489792 through `.ci/run` then passed 2904 checks with none
failed in 1108 s on the idle machine.

## Slower on the present machine, scenario pool (6da2372, 79f014b)

The project moved to another machine of the same size (15 cores, Debian 13,
Xeon at 2.0 GHz). A clean clone of 6da2372 through `.ci/run` on the idle
machine passed 2904 checks with none failed, but took 2061 s against 1108 s
for f489792 on the machine before, with the same tests. The top-level
scenarios alone took 16,917 s of wall time summed over their runs, and
`tb_vc_drop_failover` took 455 s run by itself, so 15 cores cannot finish
them in under about 1,130 s after the 370 s build of the testbench. In that
run make started the scenarios in its own order: `tb_vc_drop_failover`
(482 s) started 1579 s in and ended the run.

79f014b runs every top-level scenario of `make test` through one target,
`tb-scenarios` (`scripts/run_scenarios.py`), which starts them longest
first in the order of the 6da2372 run and takes a slot from make's jobserver
for each scenario beyond its first. Sampled every 30 s, 15 scenarios ran at
once from 1170 s to 1680 s, and before that the mutation runs and the
synthesis check held slots.

| Clean clone through `.ci/run`, idle machine | Result | Time |
|---|---|---|
| 6da2372, make's order | 2904 passed, 0 failed, 6 listed misses | 2061 s |
| 79f014b, scenario pool | 2904 passed, 0 failed, 6 listed misses | 1823 s |

The load average reached 42 in the first ten minutes, because the Verilator
builds run their compilers with `-j 4` (the top-level testbench with
`-j 8`) outside make's slots. The testbench build sits on the critical path
and finished about 570 s in. Not done: jobserver-aware Verilator builds and
any shortening of the scenarios, so the 20-minute aim is not met on this
machine.

## Clean clone of 2ab6b96

With the four `reset_cut` scenarios of the output unit bench, the two
dec-cut scenarios of the top level and the 1200 s limit of the full-array
SDRAM test bench, a clean clone of 2ab6b96 through `.ci/run` with an empty
HOME on the idle machine:

```
2960 passed, 0 failed
ci: finished in 1761 s with status 0
```

29.4 minutes against 30.4 at 79f014b. The 20-minute aim stays unmet
(README known issue 57).

## Clean clone of 8c75318

The machine was replaced before this run (AMD EPYC in place of the 2.0 GHz Xeon, 15 cores and 48 GiB as before).
With `resampler-flags-proof` and `pnr-margin-selftest` added, a clean clone
of 8c75318 through `.ci/run` with an empty HOME on the otherwise idle
machine:

```
2966 passed, 0 failed
ci: finished in 1173 s with status 0
```

19.6 minutes, 24 s inside the 20-minute aim. The same tests took 29.4
minutes at 2ab6b96 on the machine before, so the margin belongs to this
machine (README known issue 57).

## Clean clone of 349d94d

The tree of release 1.5 with its records. A clean clone of 349d94d through
`.ci/run` with an empty HOME on the otherwise idle machine:

```
2966 passed, 0 failed
ci: finished in 1030 s with status 0
```

17.2 minutes. A clean clone of 4e48e91 took 1213 s with `make pnr` of the
main checkout running beside it.
