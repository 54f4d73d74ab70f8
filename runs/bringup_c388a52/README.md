# Bring-up image on four seeds, commit c388a52

This run placed and routed the bring-up image (`TRACK_FINDER=0`) of commit c388a52 on the committed seed and the three extra seeds. The full image of the same commit did not leave strict legalisation on any seed, and commit cf9c193 returns to the RTL of 4da22b7 (`runs/sram_pads_a53a880/README.md`). Against 4da22b7 (`runs/bringup_4da22b7/README.md`) each delay limit flag of the SRAM ports is registered alone before the OR that forms `trim_limit`.

```
make bringup BUILD=B
```

Packed, the image takes 28,566 of 83,640 logic cells (34.2%) and 17,805 flip-flops. nextpnr ran 394 to 417 s per seed.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 136.48 | 131.67 | 131.11 | 132.45 |
| control | 125 | 132.15 | 135.24 | 133.55 | 129.35 |
| sram | 160 | 179.44 | 177.90 | 168.61 | 173.46 |
| rgmii rx | 125 | 192.20 | 186.88 | 226.55 | 226.60 |
| rx word | 80 | 88.16 | 82.73 | 82.94 | 85.91 |
| tx word | 80 | 133.87 | 138.73 | 144.78 | 138.33 |
| tx sample | 280.03 | 848.90 | 848.90 | 851.79 | 851.79 |
| crossing, crossing reference, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.600 | 0.596 | 0.600 |
| tx marker to tx word, ns (bound 1.49) | | 1.122 | 1.173 | 1.107 | 1.161 |
| sram capture to sram, ns (bound 4.39) | | 1.400 | 1.400 | 1.400 | 1.400 |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

With the limit flags registered, the sram capture to sram transfer is 1.400 ns on every seed, the route from each capture register to its read register, against 3.83 to 4.57 ns on the runs of 4da22b7, and every clock and check of the release script was met on all four seeds (`release: 0 failures`, ecppack 874,266 bytes, not committed).

## Falling-edge outputs

The check of the falling-edge I/O registers, written after this run (commit 7e6f2c1), reads the same reports. The SRAM address, CE# and WE# registers take their data on the falling edge, and nextpnr times the paths into them against the rising edge. Read from the reports of this run, those paths took up to 5.5 ns on SRAM B against half a period of 3.125 ns, on every seed:

```
seed 1   sram_b_ce_n$tr_io$IOL.TXDATA0  5.168 ns   sram_a_we_n$tr_io$IOL.TXDATA0  3.700 ns
seed 7   sram_b_ce_n$tr_io$IOL.TXDATA0  5.521 ns   sram_a_we_n$tr_io$IOL.TXDATA0  3.909 ns
seed 19  sram_b_ce_n$tr_io$IOL.TXDATA0  5.383 ns   sram_a_we_n$tr_io$IOL.TXDATA0  3.853 ns
seed 42  sram_b_we_n$tr_io$IOL.TXDATA0  5.544 ns   sram_a_we_n$tr_io$IOL.TXDATA0  4.080 ns
```

So this image does not meet the sram clock at its pins, whatever the clock table above says. The same reading gives 5.05 to 5.39 ns on the full image of 4da22b7 and 5.646 ns on seed 1 of the release run of f89e342, so every earlier image had these paths over their bound.

## Not checked

The image was not simulated as a whole. nextpnr does not time the RGMII receive inputs through their DELAYG cells.
