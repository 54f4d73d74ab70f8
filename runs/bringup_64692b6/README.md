# Bring-up image on four seeds, commit 64692b6

This run placed and routed the bring-up image (`TRACK_FINDER=0`) of commit 64692b6 on the committed seed and the three extra seeds, four runs side by side beside the full-image runs of the same commit. Against c791227 (`runs/bringup_c791227/README.md`) the RTL takes the known-address flag of `sram_registers` from its registered decode flags (33b6ffb), the `tx_launch` region leaves out the launch decode's marker toggle, and `flow/pnr.sh` ends nextpnr after four hours.

```
make bringup BUILD=B
```

Synthesis gave 26,391 LUT4 counting a CCU2C as two, and `trim_carry.py` disconnected 417 of 2,933 carry outputs. Packed, the image takes 28,468 of 83,640 logic cells (34.0%) and 17,666 flip-flops. nextpnr ran 349 to 363 s on seeds 1, 7 and 42.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 132.52 | 135.12 | not placed | 128.32 |
| control | 125 | 141.26 | 134.55 | | 142.11 |
| rgmii rx | 125 | 205.76 | 190.69 | | 217.01 |
| rx word | 80 | 90.71 | 92.87 | | 94.22 |
| sram | 160 | 162.95 | 174.13 | | 181.82 |
| tx word | 80 | 143.64 | 137.80 | | 133.80 |
| tx sample | 280.03 | 798.72 | 737.46 | | 765.11 |
| crossing, crossing reference, sram capture, tx marker | | met | met | | met |
| worst same-clock hold, ns | | 0.600 | 0.600 | | 0.600 |
| sram capture to sram, ns (bound 4.39) | | 3.896 | 3.956 | | 3.760 |
| tx marker to tx word, ns (bound 1.49) | | 1.166 | 1.153 | | 1.394 |
| crossing check | | pass | pass | | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | | selected |

Seeds 1, 7 and 42 meet every clock with hold and pass the crossing and bridge checks, and ecppack packed the bitstream of seed 1 (874,015 bytes, not committed). On seed 19 the static placer's strict legalisation did not end: the run stood in it for 7 minutes, where the other seeds pass it in seconds, and was stopped, and a second run of the same seed ended at a limit of 2,400 s still in it, so the release script counts one failure.

```
seed 1: timing met, bridge selected, nextpnr exit 0, 349 s
seed 7: timing met, bridge selected, nextpnr exit 0, 363 s
seed 19: no routed result
seed 42: timing met, bridge selected, nextpnr exit 0, 356 s
ecppack: packed 874015 bytes
release: 1 failures
```

## Runs before this one

The bring-up run of 33b6ffb, with the marker toggle still in `tx_launch`, met every clock on seeds 1, 19 and 42 (core 125.98 to 132.40 MHz, control 127.13 to 128.39 MHz, tx sample 810.37 to 851.79 MHz), and its seed 7 stood in strict legalisation for more than 20 minutes and was stopped, as was seed 7 of the full image. Seed 7 of that image then stood there again with `tx_launch` widened to columns 2 to 20 and rows 11 to 21, and placed and routed both without the region and with the region less the marker toggle, a flip-flop fed by its own LUT, which 64692b6 leaves out. Seed 19 of 64692b6 shows that the region can still stop the legalisation. The strict legaliser of this nextpnr searches for a site around the cell's present location, so a cell placed far from a small region may never find a legal site in it. `tx_launch` holds cells of four clocks in 55 tiles.

## Not checked

The image was not simulated as a whole, since the top-level bench runs the full image. nextpnr does not time the RGMII receive inputs through their DELAYG cells.
