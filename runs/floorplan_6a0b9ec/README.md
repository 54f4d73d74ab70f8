# Floorplan of the full image, commit 6a0b9ec

This run placed and routed the full image of commit 6a0b9ec, whose RTL is that of a88f037, once with regions for the four zone matchers, ghost cancellation, the converters and the link receivers, to see whether a floorplan alone closes the core clock. The netlist was the committed synthesis (`make synth`, 56,873 LUT4 counting a CCU2C as two, 63,666 of 83,640 logic cells packed). The regions were given to nextpnr by a pre-place script (`flow/floorplan.py` with the table of `constraints/floorplan.csv`), on seed 7 with the static placer, the same seed and placer as the unconstrained run of `runs/pnr_a88f037/README.md`.

```
FLOORPLAN=floorplan.csv nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --detailed-timing-report \
  --seed 7 --json sector_processor.json --lpf constraints/sector_processor.lpf --pre-place flow/floorplan.py ...
python3 scripts/timing_check.py report.json --require-all-clocks
```

## Result

| Clock | Target MHz | Seed 7 without regions (a88f037) | Seed 7 with regions |
|---|---|---|---|
| core | 120 | 110.61 fail | 119.70 fail |
| control | 125 | 153.87 | 141.86 |
| rx word | 80 | 88.57 | 99.20 |
| sram | 160 | 187.83 | 182.68 |
| tx word | 80 | 126.44 | 132.47 |
| every other clock | | met | met |
| worst same-clock hold, ns | | 0.596 | 0.600 |

Every clock crossing lay inside its bound, the tx marker to tx word transfer at 0.941 ns against 1.49 ns. The core missed by 0.3 MHz. Its worst path stays inside zone matcher 0, from the octet head of the best-three merge into the stub selection, 8.35 ns with 1.46 ns of logic and 6.50 ns of routing, two nets of 1.63 and 1.75 ns across the region's height:

```
Info: Max frequency for clock '$glbnet$core_clk': 119.70 MHz (FAIL at 120.00 MHz)
  route 1.63 g_zone[0].matcher.select.octet_first ... (15,18) -> running.winner ... (19,7)
  route 1.75 g_zone[0].matcher.select.first ... (15,17) -> head_early ... (15,41)
```

The regions printed by the pre-place script show the fill of each:

```
floorplan zone0     10969 LUT of  18360 (60%)
floorplan zone1     10475 LUT of  18720 (56%)
floorplan cancel     2835 LUT of  13448 (21%)
floorplan links     14806 LUT of  25160 (59%)
floorplan free 6318 cells, 2 of them unresolved
```

`placement_seed7.png` shows one colour per top-level instance: the four matchers fill their quadrants of the left two thirds, ghost cancellation (green) sits between them, and the link receivers (brown) take the right third beside banks 2 and 3.

## Attempts that failed

A first table gave each zone matcher a disjoint quadrant (42 columns by 46 rows, 67% to 78% of its LUTs) with ghost cancellation in an overlapping centre box. The static placer on seed 1 stayed at 21% COMB overlap for an hour and was stopped. The heap placer on the same table, and on the overlapping table above on seed 19, stopped with `Unable to find legal placement` for a carry-chain cell and for a LUT of zone matcher 1. Before the script put every cell of a carry chain or LUT RAM into one region, cells that abc had renamed were assigned by their neighbours one by one, but the counts did not change when chains were grouped, so the heap failure has another cause that was not found. The regions of the committed table overlap by about ten columns and rows, and this was the first table that converged.

## Not checked

Only seed 7 was run with regions, no bitstream was packed, and the RTL of this run has none of the units added later.
