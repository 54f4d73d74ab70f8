# make release from a clean checkout, commit f89e342

This run made the whole release of commit f89e342 from a fresh clone, with an empty HOME and no other environment than PATH, on a machine of 15 cores with nothing built before:

```
git clone REPOSITORY src && cd src
env -i PATH=$PATH HOME=EMPTY make release
```

`make release` ran synthesis, place and route of the four seeds side by side, the timing, crossing and bridge checks, the placement pictures, ecppack, the full-length tests, the full-length link benches and the four-state run, in that order, and ended with exit status 2 after 11,464 s (3 h 11 min), because the release has four failures, listed below. Its first part ran beside a `make ci` of the same commit (CI9, below), its test part alone.

On commit 7d05902 the same command stopped in `make seeds` before any result, since `seeds` did not depend on `synth` and `flow/pnr.sh` read a netlist that was not there. `scripts/check_flow.py`, run by `tests/constraints/run.py` in CI, gives six failures on 7d05902 and none on f89e342.

## Summary

`build/release/summary.txt` of the run:

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 3159 s
  seed 1 miss: setup: core achieves 108.15 MHz against 120.00
  seed 1 miss: setup: control achieves 115.50 MHz against 125.00
  seed 1 miss: setup: sram achieves 153.78 MHz against 160.00
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 3289 s
  seed 7 miss: setup: core achieves 102.36 MHz against 120.00
  seed 7 miss: setup: control achieves 119.55 MHz against 125.00
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 2967 s
  seed 19 miss: setup: core achieves 105.22 MHz against 120.00
  seed 19 miss: setup: control achieves 118.89 MHz against 125.00
  seed 19 miss: setup: sram achieves 157.36 MHz against 160.00
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 2997 s
  seed 42 miss: setup: core achieves 101.04 MHz against 120.00
  seed 42 miss: setup: control achieves 107.77 MHz against 125.00
  seed 42 miss: setup: sram achieves 158.45 MHz against 160.00
no extra seed meets timing
ecppack: packed 1628947 bytes
full-length tests: FAILED (65 passed, 8 failed, 14 skipped)
full-length link benches: 468 passed, 4 failed
four-state run: FAILED (0 passed, 6 failed)
release: 4 failures
```

The four failures are the timing of the committed seed 1, no extra seed meeting timing, the full-length tests and the four-state run.

## Place and route

Synthesis took about 5 minutes and gave 55,799 LUT4, 44,699 flip-flops and 102 DP16KD before packing (71,689 of 83,640 LUT4 sites after it, 85%). nextpnr took 2,967 to 3,289 s per seed. Every seed routed, every crossing lies inside its bound, every same-clock hold path is at 0.600 ns or more, and the edge clock bridge is selected on every seed. The clock figures are those of `runs/full_64692b6/README.md` on every seed, to the hundredth of a MHz, and the placement picture of seed 1 is byte for byte the one committed there (`runs/full_64692b6/placement_seed1.png`), because synthesis and place and route take the same RTL, constraints and flow settings. The misses are README known issue 1.

## Full-length tests

`python3 tests/run_tests.py --full` took 6,838 s with its default of three jobs.

| Part | Result |
|---|---|
| Unit benches | stub converters (5 links), ghost cancellation and track builders (3) match the model on 745,361 to 747,772 crossings each; the eight zone matcher instances of 10 and 11 patterns have no result, since both runs reached the runner's limit of 3,600 s (exit 124) |
| Directed cases, self-checks, lint | 7 case checks, the 5 self-checks of the unit part (the changed digit of the zone matcher at release length among them) and lint pass |
| Block benches | 133 passed and the 4 listed misses of the bridge alone (`bridge.*.late_write_no_reset`), in 1,750 s; the memory test over all 4,194,304 words of both SRAMs takes 209.741 ms clean, and finds the stuck data bit and the stuck A20 |
| Top level | every scenario that runs at that length compares every frame with the model with no difference: `clock_loss` 15,198 crossings (2,709 s), `retrain` 103,673, `late` 63,673, `main` 19,744, `tx_restart` 10,782, `recovery` 7,930, `registers` 6,568, `links` 5,193; the 20 protocol cases, `power_up` (8 seeds), `rx_power_up` (4 seeds) and the launch and arrival phase runs pass |
| Skipped | the 10 scenarios that run at CI length only (`bc0_behind` and its four variants at the gap, `core_hold`, `pt_missing`, `rx_reset`, `tx_buffer`, `window`) and the 4 self-checks of checker keys that only they use |

```
FAIL unit.zone_matcher.p10.zone0  no result line (exit 124), see .../run_zone_matcher_p10.log
...
FAIL unit.zone_matcher.p11.zone3  no result line (exit 124), see .../run_zone_matcher_p11.log
elapsed 6838 s
65 passed, 8 failed, 14 skipped
```

At CI length the same bench compares 11,957 crossings per zone matcher instance in 86 s (CI9). The release length compares about 62 times as many in one process for each pattern count, so it needs more than the 3,600 s that the runner allows one run.

## Link benches and four-state run

`python3 tests/link/run.py --full` gave 468 passed and the four listed misses (`link_tx.publish_missed.slots`, `link_tx.counter_late_change.outcome` and `.slots`, and `gap_phase.training_time` with 237 of 299 trainings over 6 gap windows).

`python3 tests/fourstate/run.py` built neither image in Icarus 13, so it checked nothing:

```
FAIL fourstate.bringup.build  iverilog exit 7, 4 error lines, first: rtl/core/match_stubs.sv:186: syntax error
MISS fourstate.full.build  iverilog exit 7, 4 error lines, first: rtl/core/match_stubs.sv:186: syntax error [listed: ...]
0 passed, 6 failed
```

The other four are the listed SRAM misses, not run. The cause stands in `doc/test_plan.rst` (Four-state run) and README known issue 5. The runner of the next commit also reports the two planted self-checks as failed when the bring-up image does not build; before, it left them out.

## CI beside the run

`bash .ci/run` of f89e342 from a fresh clone with an empty HOME (CI9) passed in 1,455 s, started with the synthesis of this run and then beside its four nextpnr runs: test runner 80 passed, 0 failed, 7 skipped; link benches 153 passed and 4 listed misses; block benches 120 and 4 listed; SRAM benches 144; model tests 200; constraint checks 36 of 36 as expected; planted faults 6 of 6 caught.

## The same release on 7418f75

`make release` of 7418f75, which adds the failed test lines to the summary and the planted self-checks to the four-state report, ran in the same checkout after a `git pull`, with an empty HOME. Synthesis and the four seeds were kept, since their inputs are unchanged in content, and the checks, ecppack and every test ran again. It ended with exit status 2 after 7,321 s on the same four failures: the same clock figures, the full-length tests 65 passed, 8 failed and 14 skipped in 6,564 s (the same eight zone matcher time-outs, `top.clock_loss` 15,198 crossings again with no difference), the link benches 468 passed and the four listed misses, and the four-state run now `0 passed, 8 failed`. The summary ends:

```
full-length tests: FAILED (65 passed, 8 failed, 14 skipped)
  FAIL unit.zone_matcher.p10.zone0  no result line (exit 124), see .../run_zone_matcher_p10.log
  ...
  FAIL unit.zone_matcher.p11.zone3  no result line (exit 124), see .../run_zone_matcher_p11.log
full-length link benches: 468 passed, 4 failed
four-state run: FAILED (0 passed, 8 failed)
  FAIL fourstate.bringup.build  iverilog exit 7, 4 error lines, first: rtl/core/match_stubs.sv:186: syntax error
  FAIL selfcheck.fourstate.x_after_release  cannot run, the bring-up image did not build
  FAIL selfcheck.fourstate.no_release  cannot run, the bring-up image did not build
release: 4 failures
```

`bash .ci/run` of 7418f75 from a fresh clone with an empty HOME (CI10) passed in 1,324 s beside the full-length tests of this run, with the figures of CI9.

## Not checked

No bitstream was loaded on a board. The zone matcher unit benches have no release-length result, and the four-state run none at all.
