# Full image on four seeds, commit a88f037

This run placed and routed the full image of commit a88f037 on the committed seed and the three extra seeds, from a fresh clone. It is the first full run after the clock crossing fixes, the zone matcher rework, the faster link training and the control domain copies of the session's commits.

```
make synth BUILD=B
make seeds BUILD=B
python3 scripts/timing_check.py B/pnr/seedN/report.json --require-all-clocks
python3 scripts/check_bridge.py B/pnr/seedN/sector_processor.config
python3 scripts/placement_png.py B/pnr/seed1/routed.json placement_seed1.png
```

Synthesis took 525 s and gave 43,981 LUT4, 6,446 CCU2C, 29,997 flip-flops and 36 DP16KD. Packed, the image fills 63,666 of 83,640 logic cells (76%) and 29,923 flip-flops, with 3 of 4 PLLs and 160 I/O. nextpnr ran 1,311, 1,125, 1,200 and 1,213 s on seeds 1, 7, 19 and 42 with the static placer, four side by side, and exited with status 1 for timing on every seed.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 106.09 fail | 110.61 fail | 109.22 fail | 112.87 fail |
| control | 125 | 153.63 | 153.87 | 156.54 | 170.62 |
| rx word | 80 | 94.73 | 88.57 | 84.40 | 90.14 |
| sram | 160 | 177.30 | 187.83 | 184.64 | 188.50 |
| tx word | 80 | 121.33 | 126.44 | 142.21 | 126.82 |
| every other clock | | met | met | met | met |
| worst same-clock hold, ns | | 0.463 (tx word) | 0.596 | 0.463 (tx word) | 0.596 |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

The same commit without the two control-domain registers (commit bf3d0d6, same flow) gave 113.11, 112.45, 116.02 and 111.53 MHz for the core and missed the control clock on seeds 1 and 7 (120.28 and 110.08 MHz). There the sequencer read the monitor's clock-present level over a 5.85 ns route, and the error hold counter was reset over a 3.79 ns route from the fault logic. With a registered copy of each the control clock passes on every seed with 23 to 46 MHz to spare. The core figures of the two commits differ by up to 7 MHz on the same seed, with no change in the core logic, which is the placement noise that the zone matcher record also shows.

The worst core path of seed 1 runs inside zone matcher 1 from the head of the best-three merge into the stub selection, 9.43 ns with 2.20 ns of logic and 7.23 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source g_zone[1].matcher.select.head_early_TRELLIS_FF_Q_44.Q
Info:    routing  3.65  4.05 Net g_zone[1].matcher.head_early[3] (10,84) -> (51,47)
Info: 2.20 ns logic, 7.23 ns routing
```

## Clock crossings

| Crossing | Seed 1 max ns | Seed 7 | Seed 19 | Seed 42 | Bound |
|---|---|---|---|---|---|
| sram capture to sram | 1.276 | 1.276 | 1.276 | 1.276 | 4.39 |
| tx word to tx sample | 0.853 | 0.853 | 0.853 | 0.853 | 0.52 to 1.19 |
| tx marker to tx word | 1.607 over | 1.124 | 1.121 | 1.318 | 1.49 |
| sram to delay line (LOADN) | 4.996 | 4.102 | 4.291 | 5.133 | 6.25 |
| rx word to delay line | 2.595 | 2.065 | 2.162 | 2.343 | 12.50 |

Every other crossing is inside its bound on every seed, and no pair of domains is missing from `constraints/crossings.csv`. The pinned SRAM read registers and the pinned launch sampler give the same figures on every seed. On seed 1 the marker-domain sample of the counter-valid level in `link_tx` (`transmitter.valid_sample_q`) lies 1.607 ns from its source against the 1.49 ns bound of the marker to word transfer, the only crossing failure of the run.

## Placement

`placement_seed1.png` shows seed 1, one colour per top-level instance: the four zone matchers take the left and middle of the die, the link receivers (brown) the right side next to banks 2 and 3, and ghost cancellation (green) the top.

## Not checked

No bitstream was packed, since no seed met the core clock.
