# Full image with every unit, commit 0fc32f5

This run placed and routed the full image of commit 0fc32f5 on the committed seed and the three extra seeds, four runs side by side, with the floorplan of `constraints/floorplan.csv` and the carry outputs trimmed after synthesis. Against e239e2a (`runs/full_e239e2a/README.md`) the commit changes only the output link, which publishes a move of the running counter to its marker domain and goes on without training.

```
make synth seeds BUILD=B
BUILD=B RELEASE_TESTS=0 flow/release.sh
```

Synthesis gave 70,883 LUT4 counting a CCU2C as two (7,549 CCU2C), 44,631 flip-flops and 102 DP16KD, and `trim_carry.py` disconnected the unread carry outputs of 1,464 CCU2C cells. Packed, the image fills 75,778 of 83,640 logic cells (90.6%), 44,547 flip-flops, 102 of 208 block RAMs and 54 SIOLOGIC sites. nextpnr ran 3,273 to 5,084 s per seed, four runs side by side beside the bring-up runs, a release-length testbench run and `make ci`, and every seed finished routing. nextpnr exits with 1 on each seed because the timing is not met.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 95.52 fail | 101.47 fail | 107.89 fail | 107.67 fail |
| control | 125 | 113.10 fail | 112.63 fail | 101.72 fail | 116.02 fail |
| sram | 160 | 171.94 | 169.84 | 169.41 | 168.98 |
| rgmii rx | 125 | 188.50 | 185.43 | 188.68 | 180.86 |
| rx word | 80 | 98.15 | 95.29 | 90.72 | 95.37 |
| tx word | 80 | 98.04 | 108.35 | 99.08 | 104.88 |
| tx sample | 280.03 | 278.32 fail | 339.56 | 282.33 | 366.43 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.600 | 0.600 | 0.600 |
| crossing check | | pass | pass | fail | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Seed 19 has one crossing over its bound: control to core at 8.016 ns against 8.00 ns, into a bit of `slack_error_count` of link 3's alignment buffer, which the slack limits held in control reach through the slack window compare. Every other crossing of every seed lies inside its bound. ecppack packed the configuration of seed 1 (1,626,025 bytes, not committed), which does not meet timing.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 5084 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 3273 s
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 3960 s
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 3363 s
no extra seed meets timing
ecppack: packed 1626025 bytes
```

Worst paths:

```
seed 1  core      10.47 ns, 8.81 routing: core_bridge.rst -> converter[0].theta_hit_b
seed 19 core       9.27 ns, 4.65 routing: converter[3].phi_table DOB1 -> reader[1].held
seed 19 control    9.83 ns, 7.82 routing: engine.frame_active -> engine.receive_buffer DIA13
seed 1  tx sample  3.59 ns, 3.20 routing: launch.word_history_q (4,26) -> word_pattern_xfer_q (81,26)
```

## Compared with the previous runs

| | d0ead4a | e239e2a | 0fc32f5 |
|---|---|---|---|
| logic cells | 75,130 (89.8%) | 75,686 (90.5%) | 75,778 (90.6%) |
| core MHz, seeds 1, 7, 19, 42 | 90.05, 99.36, 99.95, 87.83 | 106.67, 107.41, 103.85, 106.12 | 95.52, 101.47, 107.89, 107.67 |
| control MHz | 102.52, 106.96, 112.23, 105.04 | 108.73, 109.03, 113.10, 117.77 | 113.10, 112.63, 101.72, 116.02 |
| sram MHz | 156.15, 162.36, 164.28, 165.37 | 156.79, 155.93, 141.14, 161.26 | 171.94, 169.84, 169.41, 168.98 |
| tx sample MHz | 339.79, 401.28, 339.79, 250.13 | 296.12, 317.26, 343.41, 374.39 | 278.32, 339.56, 282.33, 366.43 |

The output link change adds 92 logic cells and lies on none of the worst paths. The three runs differ by up to 18 MHz per seed on the core and control clocks with nearly the same netlist, and the worst paths are of the same kinds in all of them: the core reset of the bridge and the converters' table reads without an output register on the core clock, the engine's receive buffer and the fabric's decode on the control clock. Seed 1 placed the launch decode's history register 77 columns from its pinned sampler, as seed 42 of d0ead4a did, which the hand placement of the crossings does not cover.

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

The full image meets no seed, so no release of it was made. The four-state run and the netlist smoke test were not run. No ECO or metal change was made, and none stands in the tree.
