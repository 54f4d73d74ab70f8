# Bring-up image on four seeds, commit fae3f63

This run built the bring-up image of commit fae3f63 (`TRACK_FINDER=0`) on the frozen pin plan and placed and routed it on the committed seed and the three extra seeds, four runs side by side beside a full-image synthesis and testbench runs, with the floorplan and the carry trim of the flow.

```
make bringup BUILD=B
```

Against 0fc32f5 (`runs/bringup_0fc32f5/README.md`) the image takes four changes. A bc0 load that moves a set counter now moves the recorded slack of every alignment buffer and the window offsets with it, and `bx_counter` holds its windows on the counter of before the load until the new offsets arrive (9b61cee, fae3f63). `bx_counter` registers the window offsets as they enter, and the Ethernet transmit registers each payload byte read from the engine's buffer (ff6bf98). The crossing number transfer of the output link has a placement region of its own (`tx_transfer`, fae3f63).

Synthesis gave 26,369 LUT4 counting a CCU2C as two, and `trim_carry.py` disconnected 417 of 2,927 carry outputs. Packed, the image takes 28,438 of 83,640 logic cells (34.0%), 17,667 flip-flops, 61 DP16KD, 3 PLLs and 54 SIOLOGIC sites. nextpnr ran 340 to 381 s per seed.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 126.41 | 135.56 | 126.92 | 126.20 |
| control | 125 | 140.71 | 141.16 | 131.10 | 137.99 |
| rgmii rx | 125 | 199.60 | 201.29 | 193.54 | 211.69 |
| rx word | 80 | 94.56 | 94.29 | 98.27 | 88.97 |
| sram | 160 | 169.87 | 170.85 | 164.42 | 177.12 |
| tx word | 80 | 139.41 | 142.65 | 138.56 | 139.84 |
| tx sample | 280.03 | 403.39 | 537.63 | 471.70 | 527.43 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.596 | 0.413 | 0.600 |
| sram capture to sram, ns (bound 4.39) | | 3.823 | 3.584 | 4.198 | 4.089 |
| tx marker to tx word, ns (bound 1.49) | | 1.104 | 1.111 | 1.306 | 1.124 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every seed meets every clock with hold and passes the crossing and bridge checks, and ecppack packed the bitstream of seed 1 (873,987 bytes, not committed).

```
seed 1: timing met, bridge selected, nextpnr exit 0, 340 s
seed 7: timing met, bridge selected, nextpnr exit 0, 356 s
seed 19: timing met, bridge selected, nextpnr exit 0, 381 s
seed 42: timing met, bridge selected, nextpnr exit 0, 356 s
ecppack: packed 873987 bytes
release: 0 failures
```

## Runs before this one

The first run, of 73ec408 (the window change without the two registers), missed the core clock on seeds 1 and 42 and the control clock on seed 1. On every seed the worst core path ran from the offset registers of the top level into the split of `bx_counter`, and the worst control path from the engine's transmit buffer through two muxes.

```
ERROR: Max frequency for clock                '$glbnet$core_clk': 119.49 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock   '$glbnet$osc_clk$TRELLIS_IO_IN': 122.65 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source window_offset_TRELLIS_FF_Q_3.Q
Info:    routing  1.86  2.26 Net window_offset[24] (88,16) -> (84,33)
Info:   clk-to-q  4.26  4.26 Source engine.transmit_buffer.0.0.DOB6
```

The run of ff6bf98, with both registers, met every clock on all four seeds but missed one crossing on seed 7: a crossing number sample of the output link lay 10 columns from its marker-domain register.

```
FAIL crossing tx marker -> tx word max 1.555 ns over 1.490 at transmitter.crossing_sample_q_TRELLIS_FF_Q_4
```

| | 0fc32f5 | 73ec408 | ff6bf98 | fae3f63 |
|---|---|---|---|---|
| core MHz, seeds 1, 7, 19, 42 | 128.67, 121.51, 125.42, 129.82 | 119.49 fail, 121.80, 124.47, 119.56 fail | 129.72, 130.57, 124.72, 130.31 | 126.41, 135.56, 126.92, 126.20 |
| control MHz | 131.54, 139.55, 129.07, 129.75 | 122.65 fail, 133.65, 128.12, 125.14 | 125.64, 138.41, 126.86, 128.88 | 140.71, 141.16, 131.10, 137.99 |
| tx marker to tx word, ns | | | 1.357, 1.555 fail, 1.378, 1.409 | 1.104, 1.111, 1.306, 1.124 |

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

The image was not simulated as a whole, since the top-level bench runs the full image. nextpnr does not time the RGMII receive inputs through their DELAYG cells, whose margin rests on the data sheet figures of Interface timing budgets (RGMII, Receive). The sram capture to sram transfer of seed 19 keeps 0.19 ns, the closest crossing of this image.
