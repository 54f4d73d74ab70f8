# Full image with every unit, commit e239e2a

This run placed and routed the full image of commit e239e2a, which places the gap windows ahead of the counter where the derived offset is negative and keeps the alignment buffers' arrival flags through a core reset, on the committed seed and the three extra seeds, four runs side by side, with the floorplan of `constraints/floorplan.csv` and the carry outputs trimmed after synthesis. Against d0ead4a, the RTL differs in `bx_counter`, `align_buffer` and the window offsets of the top level.

```
make synth seeds BUILD=B
BUILD=B RELEASE_TESTS=0 flow/release.sh
```

`flow/release.sh` runs `scripts/timing_check.py --require-all-clocks`, `scripts/check_bridge.py` and `scripts/placement_png.py` on every seed and ecppack on the committed seed. Synthesis gave 70,797 LUT4 counting a CCU2C as two (55,723 LUT4 and 7,537 CCU2C), 44,628 flip-flops and 102 DP16KD, and `trim_carry.py` disconnected the unread carry outputs of 1,463 CCU2C cells. Packed, the image fills 75,686 of 83,640 logic cells (90.5%), 44,544 flip-flops, 102 of 208 block RAMs and 54 SIOLOGIC sites. nextpnr ran 2,043 to 2,747 s per seed, four runs side by side beside two testbench runs, and every seed finished routing. nextpnr exits with 1 on each seed because the timing is not met.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 106.67 fail | 107.41 fail | 103.85 fail | 106.12 fail |
| control | 125 | 108.73 fail | 109.03 fail | 113.10 fail | 117.77 fail |
| sram | 160 | 156.79 fail | 155.93 fail | 141.14 fail | 161.26 |
| rgmii rx | 125 | 161.84 | 165.40 | 168.98 | 176.03 |
| rx word | 80 | 100.24 | 97.16 | 102.01 | 104.22 |
| tx word | 80 | 107.41 | 104.67 | 112.92 | 108.78 |
| tx sample | 280.03 | 296.12 | 317.26 | 343.41 | 374.39 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.596 | 0.600 | 0.596 | 0.600 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every crossing lies inside its bound, the closest being tx marker to tx word at 1.476 ns against 1.49 ns on seed 19. ecppack packed the configuration of seed 1 (1,621,784 bytes, not committed), which does not meet timing.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 2043 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 2349 s
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 2747 s
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 2167 s
no extra seed meets timing
ecppack: packed 1621784 bytes
```

Worst paths:

```
seed 1  core   9.38 ns, 4.75 routing: converter[0].theta_table DOB5 (4.26 ns clock to out) -> reader[0].held
seed 19 core   9.63 ns, 5.01 routing: converter[3].phi_table DOB2 -> reader[0].held
seed 42 core   9.42 ns, 7.77 routing: core_bridge.rst -> converter[0].phi_hit_a
seed 19 sram   7.08 ns, 5.79 routing: sram_bridge.target_address -> sram_side.test_data
```

## Compared with the previous run

| | d0ead4a | e239e2a |
|---|---|---|
| logic cells | 75,130 (89.8%) | 75,686 (90.5%) |
| core MHz, seeds 1, 7, 19, 42 | 90.05, 99.36, 99.95, 87.83 | 106.67, 107.41, 103.85, 106.12 |
| control MHz | 102.52, 106.96, 112.23, 105.04 | 108.73, 109.03, 113.10, 117.77 |
| sram MHz | 156.15, 162.36, 164.28, 165.37 | 156.79, 155.93, 141.14, 161.26 |
| tx sample MHz | 339.79, 401.28, 339.79, 250.13 | 296.12, 317.26, 343.41, 374.39 |
| nextpnr s per seed | 4,880 to 6,136 | 2,043 to 2,747 |

The changed units add 556 logic cells, mostly the 8-bit window split of `bx_counter` for five links. None of the worst paths runs through them. The core clock is 4 to 18 MHz higher on every seed and the sram clock of seed 19 is 23 MHz lower, with the same kinds of worst path as before (the converters' table reads without an output register, the core reset of the bridge, the memory test data behind the sram bridge), so these moves come from the placement of a nearly unchanged netlist and not from a change of structure. The tx sample clock is met on every seed this time, although the history register behind the launch decode's pinned sampler is still placed freely.

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

The full image meets no seed, so no release of it was made. The four-state run and the netlist smoke test were not run. No ECO or metal change was made, and none stands in the tree.
