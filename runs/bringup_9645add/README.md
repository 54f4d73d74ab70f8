# Bring-up image on four seeds, commit 9645add

This run built the bring-up image of commit 9645add, the top level with `TRACK_FINDER=0` on the frozen pin plan, and placed and routed it on the committed seed and the three extra seeds, four runs side by side, with the floorplan and the carry trim of the flow.

```
make bringup BUILD=B
```

The bring-up image holds every port, PLL, link receiver with spy and playback, the Pt lookup with the SRAM maintenance and memory test, the output link with its spy, the Ethernet MAC and register protocol engine, the register fabric, monitors and status, and leaves out the converters, zone matchers, ghost cancellation and track builders. Synthesis gave 25,692 LUT4 counting a CCU2C as two, and `trim_carry.py` disconnected 402 of 2,812 carry outputs. Packed, it takes 27,700 of 83,640 logic cells (33%), 17,472 flip-flops, 61 DP16KD and 3 PLLs. nextpnr ran 562 to 600 s per seed.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 127.13 | 126.52 | 128.47 | 118.43 fail |
| control | 125 | 126.49 | 125.02 | 125.75 | 125.53 |
| rgmii rx | 125 | 182.92 | 182.68 | 186.78 | 183.62 |
| rx word | 80 | 93.47 | 95.99 | 90.85 | 96.08 |
| sram | 160 | 177.37 | 174.25 | 173.28 | 177.84 |
| tx word | 80 | 132.15 | 141.18 | 139.43 | 141.62 |
| crossing, crossing reference, sram capture, tx marker, tx sample | | met | met | met | met |
| worst same-clock hold, ns | | 0.413 | 0.413 | 0.596 | 0.596 |
| crossing check | | pass | pass | sram capture to sram 4.456 over 4.39 | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Seeds 1 and 7 meet every clock with hold and pass the crossing check, and `flow/release.sh` reports no failure, so the committed seed and one other are met. ecppack packed the bitstream of seed 1 (864,137 bytes, not committed). On seed 19 the sram capture to sram transfer reaches 4.456 ns against 4.39 ns at `lookup.port_b.trim_limit`, and seed 42 misses the core by 1.3%.

```
seed 1: timing met, bridge selected, nextpnr exit 0, 584 s
seed 7: timing met, bridge selected, nextpnr exit 0, 562 s
seed 19: timing FAILED, bridge selected, nextpnr exit 0, 600 s
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 585 s
ecppack: packed 864137 bytes
release: 0 failures
```

## Cause and fix before this run

The same image at commit 6439576 missed one clock on every seed: the core on seed 1 (117.43 MHz), from the bridge target address through the output spy's register decode into its capture control (8.52 ns), and the control clock on seeds 7, 19 and 42 (116.08 to 122.91 MHz), from the fabric's decode into the engine's register port. Commit 9645add registers both decodes before use. At commit 6ff5a93 the control clock had missed on every seed by 2 to 8% (105.8 to 122.1 MHz) through the unpipelined register decode, and the sram clock by 2 to 11% through the maintenance control logic, which commits 6439576 and 6ff5a93 pipelined (`runs/ooc/sram_maintenance.md`).

The control clock passes with 0.02 to 1.49 MHz to spare, so it has no margin for a change of the control-domain logic.

`placement_seed1.png` shows seed 1, one colour per unit, the link receivers and spies in their region beside banks 2 and 3.

## Not checked

The image was not simulated as a whole: the top-level bench runs the full image, and the four-state Icarus run of the bring-up image is blocked by the pattern package (README, Known issues). The files that commit f01621c returns to their earlier state (`patterns_pkg` and the zone matcher sources) are not part of this image.
