# Full image with every unit, commit 6ff5a93

This run placed and routed the full image of commit 6ff5a93, the first with the register fabric, the Ethernet MAC and protocol engine, the spy and playback memories and the SRAM maintenance, on the committed seed and the three extra seeds, with the floorplan of `constraints/floorplan.csv` and the carry outputs trimmed after synthesis.

```
make synth seeds BUILD=B
python3 scripts/timing_check.py B/pnr/seedN/report.json --require-all-clocks
python3 scripts/placement_png.py B/pnr/seed19/routed.json placement_seed19.png
```

Synthesis gave 55,391 LUT4, 7,404 CCU2C, 44,179 flip-flops and 102 DP16KD, and `trim_carry.py` disconnected the unread carry outputs of 1,434 CCU2C cells. Packed, the image fills 75,038 of 83,640 logic cells (89.7%), 44,095 flip-flops and 102 of 208 block RAMs. The pre-place script put 10,042 to 10,091 LUTs in each zone region (50 to 55% of it) and 14,165 in the link region (56%). Placement converged on every seed. nextpnr ran 4,720 to 4,912 s on seeds 7, 19 and 42, four runs side by side beside other builds, and seed 1 still had 11,614 overused wires after 3,038 s of routing and was stopped.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | not routed | 98.78 fail | 108.46 fail | 105.80 fail |
| control | 125 | | 81.55 fail | 78.83 fail | 78.16 fail |
| sram | 160 | | 148.15 fail | 162.15 | 153.89 fail |
| rx word | 80 | | 91.52 | 93.27 | 94.30 |
| tx word | 80 | | 108.78 | 118.19 | 111.79 |
| every other clock | | | met | met | met |
| worst same-clock hold, ns | | | 0.600 | 0.600 | 0.600 |

The control to rx word crossing reached 8.075 and 8.103 ns on seeds 7 and 19 against its 8.00 ns bound, at `place_bad` of the link receivers, fed by the configuration levels through link logic. Every other crossing lay inside its bound.

Worst paths:

```
seed 19 core    9.22 ns, 7.56 routing: core_bridge.rst -> g_convert[2].converter.theta_hit_a, one net 3.27 ns (98,13) -> (86,64)
seed 19 control 12.69 ns, 10.85 routing: registers.address_q -> registers.bus_read_data, one net 3.77 ns (81,32) -> (26,8)
seed 7  sram    6.75 ns, 5.20 routing: sram_side.maintenance.record_tap_q -> lookup.port_a.move_bit, one net 2.28 ns
```

## Cause and what followed

At 90% of the logic cells every domain loses to routing. The control clock is the register decode, which was split into registered stages in commit 6439576 (173.5 and 178.8 MHz alone on seeds 1 and 2), and the link configuration levels are now taken by a register of each link. The core misses by 10 to 20% against 119.70 MHz for the floorplanned image of a88f037 at 73% (`runs/floorplan_6a0b9ec/README.md`). The units are about twice their estimates in total, so the image stays far above the aim of 75% of the logic cells (README, Known issues).

`placement_seed19.png` shows seed 19, one colour per unit: the zone matchers in their regions on the left, ghost cancellation in the middle and the link receivers and spies on the right.

## Not checked

No bitstream was packed, seed 1 was not routed, and the commit's later fixes of the control decode were not placed in the full image.
