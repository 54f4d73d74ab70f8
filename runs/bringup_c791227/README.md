# Bring-up image on four seeds, commit c791227

This run placed and routed the bring-up image (`TRACK_FINDER=0`) of commit c791227 on the committed seed and the three extra seeds, four runs side by side beside the full-image runs of the same commit. The RTL and the synthesis are those of fae3f63 (`runs/bringup_fae3f63/README.md`), and the commit adds two placement regions: `tx_launch` for the 280 MHz sample domain of the launch decode around its sampler, and `sram_control` for the sram bridge's target side with the SRAM registers and maintenance.

```
make bringup BUILD=B
```

Packed, the image takes 28,438 of 83,640 logic cells (34.0%), 17,667 flip-flops, 61 DP16KD, 3 PLLs and 54 SIOLOGIC sites, as for fae3f63. nextpnr ran 338 to 358 s per seed.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 129.13 | 130.04 | 126.92 | 129.23 |
| control | 125 | 130.31 | 129.72 | 128.32 | 137.21 |
| rgmii rx | 125 | 178.19 | 203.46 | 221.04 | 193.46 |
| rx word | 80 | 91.19 | 94.78 | 88.02 | 89.40 |
| sram | 160 | 182.72 | 169.32 | 169.00 | 182.32 |
| tx word | 80 | 140.35 | 146.18 | 143.08 | 140.90 |
| tx sample | 280.03 | 810.37 | 789.27 | 741.29 | 816.33 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.600 | 0.600 | 0.413 | 0.600 |
| sram capture to sram, ns (bound 4.39) | | 3.914 | 3.958 | 4.160 | 4.102 |
| tx marker to tx word, ns (bound 1.49) | | 1.126 | 1.130 | 1.264 | 1.399 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every seed meets every clock with hold and passes the crossing and bridge checks, and ecppack packed the bitstream of seed 1 (873,319 bytes, not committed).

```
seed 1: timing met, bridge selected, nextpnr exit 0, 344 s
seed 7: timing met, bridge selected, nextpnr exit 0, 338 s
seed 19: timing met, bridge selected, nextpnr exit 0, 358 s
seed 42: timing met, bridge selected, nextpnr exit 0, 347 s
ecppack: packed 873319 bytes
release: 0 failures
```

| | fae3f63 | c791227 |
|---|---|---|
| core MHz, seeds 1, 7, 19, 42 | 126.41, 135.56, 126.92, 126.20 | 129.13, 130.04, 126.92, 129.23 |
| control MHz | 140.71, 141.16, 131.10, 137.99 | 130.31, 129.72, 128.32, 137.21 |
| sram MHz | 169.87, 170.85, 164.42, 177.12 | 182.72, 169.32, 169.00, 182.32 |
| tx sample MHz | 403.39, 537.63, 471.70, 527.43 | 810.37, 789.27, 741.29, 816.33 |

With the sample domain beside its sampler the tx sample clock gains about 300 MHz on every seed. The closest figures of this image are the sram capture to sram transfer of seed 19 (0.23 ns to spare), the tx marker to tx word transfer of seed 42 (0.09 ns) and the control clock of seed 19 (3.32 MHz).

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

The image was not simulated as a whole, since the top-level bench runs the full image. nextpnr does not time the RGMII receive inputs through their DELAYG cells, whose margin rests on the data sheet figures of Interface timing budgets (RGMII, Receive).
