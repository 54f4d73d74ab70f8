# Bring-up image on four seeds, commit 4da22b7

This run placed and routed the bring-up image (`TRACK_FINDER=0`) of commit 4da22b7 on the committed seed and the three extra seeds, beside the full-image runs of the same commit (`runs/full_4da22b7/README.md`, which gives the RTL changes against 64692b6).

```
make bringup BUILD=B
```

Packed, the image takes 28,563 of 83,640 logic cells (34.1%) and 17,769 flip-flops. nextpnr ran 366 to 510 s per seed, and every seed, seed 19 included, left strict legalisation in seconds.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 127.60 | 120.86 | 122.65 | 125.11 |
| control | 125 | 130.55 | 135.59 | 132.45 | 133.92 |
| sram | 160 | 171.14 | 156.72 fail | 179.15 | 173.67 |
| rgmii rx | 125 | 170.56 | 190.51 | 182.75 | 188.11 |
| rx word | 80 | 91.12 | 82.71 | 88.25 | 94.03 |
| tx word | 80 | 132.12 | 135.10 | 143.72 | 144.72 |
| tx sample | 280.03 | 851.79 | 810.37 | 768.64 | 768.64 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.600 | 0.413 | 0.600 |
| tx marker to tx word, ns (bound 1.49) | | 1.187 | 1.459 | 0.973 | 1.056 |
| sram capture to sram, ns (bound 4.39) | | 3.941 | 4.206 | 3.831 | 4.572 fail |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Seeds 1 and 19 meet every clock that nextpnr times, with hold, and pass the crossing and bridge checks of that time, and ecppack packed the bitstream of seed 1 (874,562 bytes, not committed), so the release script of 4da22b7 counted no failure. Seed 7 misses the sram clock through the seven-level enable of the calibration's `cal_tap` and `cal_searching` registers in `sram_maintenance` (6.38 ns, 4.73 ns of it route), the path named in README known issue 4. Seed 42 misses the sram capture to sram bound at `lookup.port_b.trim_limit` (4.572 ns), the OR of SRAM B's delay limit flags, which commit c388a52 registered flag by flag before cf9c193 returned to this RTL.

```
seed 1: timing met, bridge selected, nextpnr exit 0, 388 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 510 s
  seed 7 miss: setup: sram achieves 156.72 MHz against 160.00
seed 19: timing met, bridge selected, nextpnr exit 0, 383 s
seed 42: timing FAILED, bridge selected, nextpnr exit 0, 366 s
  seed 42 miss: crossing sram capture -> sram max 4.572 ns over 4.390 at lookup.port_b.trim_limit_TRELLIS_FF_Q
ecppack: packed 874562 bytes
release: 0 failures
```

An exploratory bring-up run of 0a88b7c, whose OE# registers still ran on the falling edge, met every clock on seeds 1, 7 and 42, and missed the sram clock on seed 19 (152.93 MHz) through the same calibration enable.

## Falling-edge outputs

The release script of commit cf9c193, which holds the paths into the falling-edge SRAM address, CE# and WE# registers of the I/O cells to half a period (3.125 ns), was run again on this layout and fails on every seed, with 4.58 to 4.81 ns into the address registers and 4.90 to 5.46 ns into CE# and WE# of SRAM B. nextpnr times these paths against the rising edge, so the table above leaves them out. With that check no seed of this image meets every clock.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 0, 388 s
  seed 1 miss: falling-edge output sram max 4.599 ns over 3.125 at sram_b_addr[5]$tr_io$IOL.CE
  seed 1 miss: falling-edge output sram max 5.147 ns over 3.125 at sram_b_ce_n$tr_io$IOL.TXDATA0
  seed 1 miss: falling-edge output sram max 5.200 ns over 3.125 at sram_b_we_n$tr_io$IOL.TXDATA0
```

## Not checked

The image was not simulated as a whole, since the top-level bench runs the full image. nextpnr does not time the RGMII receive inputs through their DELAYG cells.
