# Bring-up image on four seeds, commit e239e2a

This run built the bring-up image of commit e239e2a (`TRACK_FINDER=0`) on the frozen pin plan and placed and routed it on the committed seed and the three extra seeds, four runs side by side, with the floorplan and the carry trim of the flow. The commit places the gap windows ahead of the counter where the derived offset is negative and keeps the alignment buffers' arrival flags through a core reset. Against d0ead4a it changes `bx_counter`, `align_buffer` and the window offsets of the top level, and nothing in the sram, control or tx domains.

```
make bringup BUILD=B
```

Synthesis gave 26,132 LUT4 counting a CCU2C as two, and `trim_carry.py` disconnected 412 of 2,879 carry outputs. Packed, the image takes 28,171 of 83,640 logic cells (33.7%), 17,595 flip-flops, 61 DP16KD, 3 PLLs and 54 SIOLOGIC sites. nextpnr ran 251 to 282 s per seed.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 134.97 | 125.33 | 127.76 | 130.75 |
| control | 125 | 130.04 | 129.55 | 131.67 | 135.85 |
| rgmii rx | 125 | 217.20 | 183.55 | 190.33 | 204.29 |
| rx word | 80 | 99.57 | 104.47 | 102.70 | 100.50 |
| sram | 160 | 159.16 fail | 176.77 | 174.49 | 166.50 |
| tx word | 80 | 140.23 | 137.95 | 142.84 | 145.56 |
| tx sample | 280.03 | 517.60 | 479.85 | 480.08 | 511.25 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.413 | 0.413 | 0.413 |
| sram capture to sram, ns (bound 4.39) | | 4.047 | 4.075 | 4.414 fail | 3.867 |
| crossing check | | pass | pass | fail | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Seeds 7 and 42 meet every clock with hold and pass the crossing and bridge checks. The committed seed 1 misses the sram clock by 0.03 ns, and seed 19 the sram capture to sram transfer by 0.024 ns. ecppack packed the configuration of seed 1 (869,779 bytes, not committed), which does not meet timing.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 271 s
seed 7: timing met, bridge selected, nextpnr exit 0, 251 s
seed 19: timing FAILED, bridge selected, nextpnr exit 0, 268 s
seed 42: timing met, bridge selected, nextpnr exit 0, 282 s
ecppack: packed 869779 bytes
release: 1 failures
```

## The two misses

The sram path of seed 1 is the clock enable of the calibration's `cal_searching` flag in `sram_maintenance`, seven LUT levels from a flip-flop of the calibration sequence, placed across 20 columns (6.28 ns, 4.63 ns of routing, against 6.25 ns). The same image of d0ead4a reached 170.82 to 177.59 MHz on the sram clock, and this run reaches 166.50 to 176.77 MHz on the other three seeds, so the miss comes from the placement of seed 1, not from the changed units.

```
Info:   clk-to-q  0.40  0.40 Source sram_side.maintenance.cal_searching_..._TRELLIS_FF_CE.Q
Info:    routing  1.03  2.95 Net ... (43,11) -> (27,11)
Info:      setup  0.00  6.28 Source sram_side.maintenance.cal_searching_TRELLIS_FF_Q.CE
Info: 1.65 ns logic, 4.63 ns routing
FAIL crossing sram capture -> sram max 4.414 ns over 4.390 at lookup.port_b.trim_limit_TRELLIS_FF_Q
```

The sram capture to sram transfer has been the closest check of this image since 9645add. It missed by 0.07 ns on seed 19 of 9645add and by 0.006 ns on seed 42 of 640ba55, and kept 0.057 ns on seed 1 of d0ead4a.

| Commit | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|
| d0ead4a, sram MHz | 171.76 | 170.82 | 176.93 | 177.59 |
| e239e2a, sram MHz | 159.16 fail | 176.77 | 174.49 | 166.50 |
| d0ead4a, sram capture to sram, ns | 4.333 | 3.659 | 3.941 | 4.204 |
| e239e2a, sram capture to sram, ns | 4.047 | 4.075 | 4.414 fail | 3.867 |

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

No change was made for the two misses, and no other seed was run. The image was not simulated as a whole, since the top-level bench runs the full image. nextpnr does not time the RGMII receive inputs through their DELAYG cells, whose margin rests on the data sheet figures of Interface timing budgets (RGMII, Receive).
