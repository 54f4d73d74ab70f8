# Full image with every unit, commit 64692b6

This run placed and routed the full image of commit 64692b6 on the committed seed and the three extra seeds, four runs side by side. Against c791227 (`runs/full_c791227/README.md`) the RTL takes the known-address flag of `sram_registers` from its registered decode flags (33b6ffb), and the `tx_launch` region leaves out the launch decode's marker toggle.

```
make synth seeds BUILD=B
BUILD=B RELEASE_TESTS=0 flow/release.sh
```

nextpnr ran 2,658 to 2,886 s per seed, every seed finished routing, and nextpnr exits with 1 on each seed because the timing is not met. A run of 33b6ffb with the marker toggle in `tx_launch` was stopped, since its seed 7 did not leave strict legalisation (`runs/bringup_64692b6/README.md`).

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 108.15 fail | 102.36 fail | 105.22 fail | 101.04 fail |
| control | 125 | 115.50 fail | 119.55 fail | 118.89 fail | 107.77 fail |
| sram | 160 | 153.78 fail | 160.85 | 157.36 fail | 158.45 fail |
| rgmii rx | 125 | 216.50 | 212.77 | 207.38 | 213.72 |
| rx word | 80 | 96.72 | 89.71 | 94.97 | 85.87 |
| tx word | 80 | 112.13 | 112.84 | 114.10 | 112.27 |
| tx sample | 280.03 | 851.79 | 711.24 | 768.05 | 741.29 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.600 | 0.413 | 0.600 | 0.596 |
| tx marker to tx word, ns (bound 1.49) | | 1.258 | 1.122 | 1.107 | 1.018 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every crossing of every seed lies inside its bound and the bridge is selected on every seed. ecppack packed the configuration of seed 1 (1,628,947 bytes, not committed), which does not meet timing.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 2755 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 2886 s
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 2658 s
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 2690 s
ecppack: packed 1628947 bytes
```

## Causes

The sram clock gained 2 to 17 MHz on the runs of c791227 and is met on seed 7. On seed 1 its worst path no longer starts in the register decode but at the clock enable of SRAM A's forwarded clock, which ends in the output cell of SRAM B's clock pin (6.50 ns). The tx sample clock stays met on every seed. The core clock at 101.04 to 108.15 MHz and the control clock at 107.77 to 119.55 MHz miss for the causes of README known issue 1.

```
Info:   clk-to-q  0.40  0.40 Source lookup.port_a.io.clock_on_q_TRELLIS_FF_Q.Q
Info:      setup  0.10  6.50 Source sram_b_clk$tr_io$IOL.TXDATA0
```

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

No full-image netlist was simulated, and the remaining sram paths of seeds 19 and 42 were not read.
