# Bring-up image on four seeds, commit 0fc32f5

This run built the bring-up image of commit 0fc32f5 (`TRACK_FINDER=0`) on the frozen pin plan and placed and routed it on the committed seed and the three extra seeds, four runs side by side, with the floorplan and the carry trim of the flow. Against e239e2a (`runs/bringup_e239e2a/README.md`) the commit adds one change, in the output link: a bc0 load that moves the running counter is published to the tx marker domain as a move, so the output goes on without training.

```
make bringup BUILD=B
```

Synthesis gave 26,152 LUT4 counting a CCU2C as two, and `trim_carry.py` disconnected 413 of 2,885 carry outputs. Packed, the image takes 28,189 of 83,640 logic cells (33.7%), 17,598 flip-flops, 61 DP16KD, 3 PLLs and 54 SIOLOGIC sites. nextpnr ran 251 to 295 s per seed, beside a full-image run and a testbench run.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 128.67 | 121.51 | 125.42 | 129.82 |
| control | 125 | 131.54 | 139.55 | 129.07 | 129.75 |
| rgmii rx | 125 | 203.38 | 192.79 | 182.65 | 190.40 |
| rx word | 80 | 100.89 | 100.54 | 94.38 | 98.02 |
| sram | 160 | 169.64 | 177.21 | 169.43 | 170.88 |
| tx word | 80 | 151.17 | 141.34 | 141.02 | 137.72 |
| tx sample | 280.03 | 534.47 | 535.91 | 613.12 | 535.91 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.413 | 0.413 | 0.413 |
| sram capture to sram, ns (bound 4.39) | | 3.907 | 4.204 | 4.092 | 4.045 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every seed meets every clock with hold and passes the crossing and bridge checks, and ecppack packed the bitstream of seed 1 (869,125 bytes, not committed).

```
seed 1: timing met, bridge selected, nextpnr exit 0, 295 s
seed 7: timing met, bridge selected, nextpnr exit 0, 267 s
seed 19: timing met, bridge selected, nextpnr exit 0, 276 s
seed 42: timing met, bridge selected, nextpnr exit 0, 251 s
ecppack: packed 869125 bytes
release: 0 failures
```

## Compared with the previous run

| | e239e2a | 0fc32f5 |
|---|---|---|
| sram MHz, seeds 1, 7, 19, 42 | 159.16 fail, 176.77, 174.49, 166.50 | 169.64, 177.21, 169.43, 170.88 |
| sram capture to sram, ns | 4.047, 4.075, 4.414 fail, 3.867 | 3.907, 4.204, 4.092, 4.045 |
| core MHz | 134.97, 125.33, 127.76, 130.75 | 128.67, 121.51, 125.42, 129.82 |

The two misses of e239e2a, the calibration flag enable of `sram_maintenance` on seed 1 and the sram capture to sram transfer on seed 19, do not recur, with no change in the sram domain. Both depend on where the placer puts a few cells, and they stay the closest figures of this image together with the core clock of seed 7 (1.51 MHz to spare).

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

The image was not simulated as a whole, since the top-level bench runs the full image. nextpnr does not time the RGMII receive inputs through their DELAYG cells, whose margin rests on the data sheet figures of Interface timing budgets (RGMII, Receive).
