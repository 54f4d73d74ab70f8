# Full image with every unit, commit 4da22b7

This run placed and routed the full image of commit 4da22b7 on the committed seed and the three extra seeds, four runs side by side beside the bring-up image of the same commit. Against 64692b6 (`runs/full_64692b6/README.md`) the RTL keeps the crossing counter and the slack that places each gap window through a core reset, and the SRAM ports keep their own registers.

```
make synth seeds BUILD=B
BUILD=B RELEASE_TESTS=0 flow/release.sh
```

Packed, the image takes 76,036 of 83,640 logic cells (90.9%) and 44,696 flip-flops. nextpnr ran 2,571 to 3,204 s per seed, and exits with 1 on each seed because the core and control clocks are not met.

## Cause and mend

In the runs of fae3f63 to 64692b6 the worst sram path began at the forwarded-clock enable of SRAM A (`lookup.port_a.io.clock_on_q`) and ended in the output cell of SRAM B's clock pin, 5.8 to 6.0 ns of route across the die. In the netlists of those commits the two ports' enables were one register: both have the same input, clock and reset, so synthesis merged them, and the merged cell carried port A's name, which put it in the `sram_a` region. The read of the `make release` run of f89e342 found the same start and end on seeds 1, 19 and 42:

```
seed 1   clk-to-q 0.40  lookup.port_a.io.clock_on_q_TRELLIS_FF_Q.Q
         routing  6.01  (90,11) -> (0,56)  sram_b_clk$tr_io$IOL.TXDATA0   6.50 ns
seed 19  routing  5.86  (93,11) -> (0,56)                                 6.36 ns
seed 42  routing  5.82  (83,6) -> (0,56)                                  6.31 ns
```

A search of that netlist for registers whose output carries names of both ports found the write data, tag, search copy and OE# registers shared in the same way. Commit 0a88b7c gives each port its own copy of these registers (keep attributes), starts the read pipeline from the command register, and leaves `lookups_on` to drive only the two valid bits of the command multiplexers. The exploratory layout of 0a88b7c then met the clock-to-pin path, and its worst sram path on seeds 1, 7 and 42 became the release of the sram reset into the asynchronous reset of SRAM B's OE# register, taken on the falling edge, which no longer shared port A's register (2.99 to 3.63 ns against half a cycle). Commit 4da22b7 takes OE#, which is asynchronous at the SRAM and changes only with the reset, on the rising edge. Seed 19 of that exploratory run stood in strict legalisation for 38 minutes and was stopped.

## Results

| Clock | Target MHz | Seed 1 | Seed 7 | Seed 19 | Seed 42 |
|---|---|---|---|---|---|
| core | 120 | 104.71 fail | 100.92 fail | 107.22 fail | 105.53 fail |
| control | 125 | 104.99 fail | 106.53 fail | 105.24 fail | 116.63 fail |
| sram | 160 | 181.88 | 168.86 | 174.67 | 175.62 |
| rgmii rx | 125 | 155.69 | 154.54 | 171.70 | 182.32 |
| rx word | 80 | 101.45 | 95.68 | 91.19 | 93.48 |
| tx word | 80 | 107.58 | 105.33 | 105.20 | 102.83 |
| tx sample | 280.03 | 810.37 | 839.63 | 807.75 | 789.27 |
| crossing, crossing reference, sram capture, tx marker | | met | met | met | met |
| worst same-clock hold, ns | | 0.600 | 0.596 | 0.600 | 0.600 |
| tx marker to tx word, ns (bound 1.49) | | 1.122 | 1.105 | 0.970 | 1.130 |
| sram capture to sram, ns (bound 4.39) | | 4.095 | 3.942 | 4.424 fail | 4.132 |
| edge clock bridge, banks 2 and 3 | | selected | selected | selected | selected |

The sram clock is met on every seed, 168.86 to 181.88 MHz against 147.43 to 160.85 MHz on the runs of fae3f63 to 64692b6. Its worst path on seeds 7 and 19 now lies inside the SRAM maintenance (the calibration's enables and the memory test's data register, 5.72 to 5.92 ns). The core and control clocks miss for the causes of README known issue 1.

Seed 19 misses the sram capture to sram bound at `lookup.port_b.trim_limit` (4.424 ns). nextpnr times the CFLAG output of each DELAYF in the capture clock of its I/O cell, so the OR of a port's 18 limit flags is held to that bound, and here its tree spread over SRAM B's data pins. Seed 42 of the bring-up image of this commit missed the same bound at the same register. Commit c388a52 registered each flag alone before the OR, but its full image did not leave strict legalisation on any seed, and cf9c193 returns to this RTL (`runs/sram_pads_a53a880/README.md`).

```
seed 1: timing FAILED, bridge selected, nextpnr exit 1, 3047 s
seed 7: timing FAILED, bridge selected, nextpnr exit 1, 2883 s
seed 19: timing FAILED, bridge selected, nextpnr exit 1, 2571 s
  seed 19 miss: crossing sram capture -> sram max 4.424 ns over 4.390 at lookup.port_b.trim_limit_TRELLIS_FF_Q
seed 42: timing FAILED, bridge selected, nextpnr exit 1, 3204 s
ecppack: packed 1628923 bytes
```

ecppack packed the configuration of seed 1, which does not meet timing (not committed). `placement_seed1.png` shows seed 1, one colour per unit.

## Falling-edge outputs

The SRAM address, CE# and WE# registers in the I/O cells take their data on the falling edge, and nextpnr 0.11.1 times the paths into them against the rising edge, so the sram figures above leave them out. The release script of commit cf9c193, which holds them to half a period (`constraints/falling_outputs.csv`), was run again on this layout and fails on every seed:

```
seed 1   sram_b_addr[5]  4.683   sram_b_ce_n  5.390   sram_b_we_n  4.764   (ns, bound 3.125)
seed 7   sram_b_addr[1]  4.952   sram_b_ce_n  5.124   sram_b_we_n  5.128
seed 19  sram_b_addr[4]  4.815   sram_b_ce_n  4.727   sram_b_we_n  5.050
seed 42  sram_b_addr[5]  4.824   sram_b_ce_n  5.032   sram_b_we_n  5.145
```

SRAM A reaches 4.15 to 4.45 ns. The sram clock is therefore not met at the SRAM pins in this layout. The attempts to mend this, with launch registers beside the pads, are in `runs/sram_pads_a53a880/README.md`; none gave a full-image layout.

## Not checked

No full-image netlist was simulated. The worst sram path of seed 1 (5.50 ns, from SRAM A's read data register into the maintenance) and of seed 42 were not read in detail.
