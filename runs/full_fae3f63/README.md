# Full image with every unit, commit fae3f63

This run placed and routed the full image of commit fae3f63 on the committed seed and the three extra seeds, four runs side by side, with the floorplan of `constraints/floorplan.csv` and the carry outputs trimmed after synthesis. Against 0fc32f5 (`runs/full_0fc32f5/README.md`) the commit moves the recorded slack and the window offsets with a bc0 load that moves a set counter, registers the window offsets as they enter `bx_counter` and the payload byte of the Ethernet transmit, and adds the placement region `tx_transfer` for the crossing number transfer of the output link.

```
make synth seeds BUILD=B
BUILD=B RELEASE_TESTS=0 flow/release.sh
```

Synthesis gave 71,058 LUT4 counting a CCU2C as two (7,591 CCU2C), 44,700 flip-flops and 102 DP16KD, and `trim_carry.py` disconnected the unread carry outputs of 1,468 CCU2C cells. Packed, the image fills 75,985 of 83,640 logic cells (90.8%), 44,616 flip-flops and 102 of 208 block RAMs. nextpnr ran 4,485 to 5,343 s per seed beside the bring-up runs and testbench runs, every seed finished routing, and nextpnr exits with 1 on each seed because the timing is not met.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 107.09 fail | 107.53 fail | 107.97 fail | 106.55 fail |
| control | 125 | 113.65 fail | 104.20 fail | 112.46 fail | 110.61 fail |
| sram | 160 | 147.43 fail | 150.81 fail | 149.08 fail | 157.58 fail |
| rgmii rx | 125 | 158.78 | 165.37 | 163.80 | 177.21 |
| rx word | 80 | 84.18 | 81.31 | 98.89 | 84.22 |
| tx word | 80 | 117.55 | 114.71 | 117.69 | 112.28 |
| tx sample | 280.03 | 279.72 fail | 239.23 fail | 403.06 | 402.90 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.600 | 0.596 | 0.413 | 0.600 |
| tx marker to tx word, ns (bound 1.49) | | 1.018 | 1.107 | 1.123 | 1.214 |
| crossing check | | pass | pass | pass | pass |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

Every crossing of every seed lies inside its bound and the bridge is selected on every seed. ecppack packed the configuration of seed 1 (1,631,924 bytes, not committed), which does not meet timing.

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 5109 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 5317 s
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 5343 s
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 4485 s
ecppack: packed 1631924 bytes
```

## Causes

The core clock gained on the two weakest seeds of 0fc32f5 (95.52 and 101.47 MHz), since the offset register ahead of the window split removed the cross-device route into `bx_counter`. The sram clock, met on every seed of 0fc32f5, now misses on all four. Its worst paths start at the target address of the sram bridge and run through the register decode or the maintenance logic, and on seed 1 the address crosses 60 columns first. The tx sample clock misses on seeds 1 and 7, where one step of the sample domain spans 75 columns (the history into its pattern register on seed 1) and 81 columns (the sampler, placed by site in column 7, into the history on seed 7). Neither register has a region or a site, and nextpnr places them by their other loads.

```
Info:   clk-to-q  0.40  0.40 Source sram_bridge.target_address_TRELLIS_FF_Q_1.Q
Info:    routing  2.93  3.32 Net target_address[26] (72,7) -> (12,7)
Info:   clk-to-q  0.40  0.40 Source transmitter.launch.word_sample_q_TRELLIS_FF_Q.Q
Info:    routing  3.79  4.18 Net transmitter.launch.word_sample_q (7,20) -> (88,17)
```

Commit c791227 gives both groups a region (`sram_control`, `tx_launch`), and its run is recorded in `runs/full_c791227/README.md`.

`placement_seed1.png` shows seed 1, one colour per unit.

## Not checked

No full-image netlist was simulated. The run timed only what nextpnr reports and the crossing table bounds.
