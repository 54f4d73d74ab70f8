# Full image with every unit, commit c791227

This run placed and routed the full image of commit c791227 on the committed seed and the three extra seeds, four runs side by side. The RTL and the synthesis are those of fae3f63 (`runs/full_fae3f63/README.md`), and the commit adds the placement regions `tx_launch`, for the 280 MHz sample domain of the launch decode around its sampler, and `sram_control`, for the sram bridge's target side with the SRAM registers and maintenance.

```
make synth seeds BUILD=B
BUILD=B RELEASE_TESTS=0 flow/release.sh
```

The floorplan script placed 1,658 LUTs in `sram_control` (28% of its capacity), 39 in `tx_transfer` and the flip-flops of `tx_launch`. Packed, the image fills 75,985 of 83,640 logic cells (90.8%) and 44,616 flip-flops, as for fae3f63. nextpnr ran 2,360 to 2,998 s per seed beside the bring-up runs and testbench runs, every seed finished routing, and nextpnr exits with 1 on each seed because the timing is not met.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 107.92 fail | 105.66 fail | 108.92 fail | 105.66 fail |
| control | 125 | 116.39 fail | 116.24 fail | 112.71 fail | 122.50 fail |
| sram | 160 | 158.03 fail | 151.52 fail | 141.56 fail | 143.29 fail |
| rgmii rx | 125 | 214.04 | 197.94 | 164.61 | 221.83 |
| rx word | 80 | 99.01 | 90.62 | 90.18 | 85.24 |
| tx word | 80 | 111.67 | 109.41 | 109.22 | 105.72 |
| tx sample | 280.03 | 734.21 | 848.90 | 815.00 | 851.79 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.600 | 0.600 | 0.413 | 0.596 |
| tx marker to tx word, ns (bound 1.49) | | 1.130 | 1.173 | 1.122 | 1.130 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every crossing of every seed lies inside its bound and the bridge is selected on every seed. ecppack packed the configuration of seed 1 (1,629,830 bytes, not committed), which does not meet timing.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 2998 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 2893 s
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 2360 s
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 2826 s
ecppack: packed 1629830 bytes
```

## Causes

With the sample domain beside its sampler the tx sample clock is met on every seed, 734.21 MHz or more against 239.23 and 279.72 MHz on the failing seeds of fae3f63. The sram bridge now sits beside the SRAM registers, but the sram clock still misses on all four seeds, and on each the worst path ends in the same flip-flop, the known-address flag of `sram_registers`, which was registered from an OR of every address decode, eight LUT levels from the target address. Commit 33b6ffb takes that flag from the registered decode flags, and the run of 64692b6 is recorded in `runs/full_64692b6/README.md`.

```
Info:   clk-to-q  0.40  0.40 Source sram_bridge.target_address_TRELLIS_FF_Q_12.Q
Info:    routing  1.11  1.50 Net target_address[38] (37,14) -> (34,11)
Info:      setup  0.00  7.06 Source sram_side.address_trim_load_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI.DI
```

The core clock stays at 105.66 to 108.92 MHz and the control clock at 112.71 to 122.50 MHz, for the causes of README known issue 1.

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

No full-image netlist was simulated. The run timed only what nextpnr reports and the crossing table bounds.
