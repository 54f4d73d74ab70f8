# Launch phase of the output link

The previous `tx_launch` compared the tx word clock with the 40 MHz marker using only the marker and word clocks in the fabric. Each of its samples fell on one of three boundaries of the seven divider phases, so it rejected a word clock 0 to 2 bit periods after the marker and accepted 3 to 6. Its unit simulation saw the first bit leave 4 to 7 bit periods after the marker edge, depending on the phase at which the divider started (Output link unit document, Verification).

The tx PLL now makes a 280 MHz sample clock on CLKOS2 (DIV 2, CPHASE 2, FPHASE 2, 225 degrees), carried on a global through DCCA `tx_sample_global`. Its seven edges per crossing fall on seven different phases of the 3.5 divider. `tx_launch` samples a word toggle on them, keeps the seven samples of each crossing in a pattern register loaded two sample edges after the marker toggle changes, and decodes the pattern in the control domain behind two-flop synchronizers. The divider is restarted from the control clock until the decoded phase is 6. The sample domain is 18 flip-flops and one LUT (the XOR in front of `capture_q`), counted in the synthesized netlist of the out-of-context run.

## Out-of-context timing

All clocks of a run get one target, so `tx_launch` was run at 374 MHz for the sample clock (280 MHz and a third) and at 167 MHz for the control clock (125 MHz and a third). The placement came out the same in both runs.

```
Info: Max frequency for clock   'tx_word_clk': 565.93 MHz (PASS at 374.00 MHz)
Info: Max frequency for clock 'tx_marker_clk': 1154.73 MHz (PASS at 374.00 MHz)
Info: Max frequency for clock 'tx_sample_clk': 816.33 MHz (PASS at 374.00 MHz)
ERROR: Max frequency for clock   'control_clk': 224.52 MHz (FAIL at 374.00 MHz)
```

The sample clock's worst path is the marker change detection:

```
Info:   clk-to-q  0.40  0.40 Source marker_last_q_TRELLIS_FF_Q.Q
Info:    routing  0.53  0.93 Net marker_last_q (59,45) -> (58,45)
Info:      logic  0.18  1.11 Source marker_last_q_LUT4_C.F
Info:    routing  0.12  1.23 Net marker_last_q_LUT4_C_Z (58,45) -> (58,45)
```

The word toggle reaches the sampler in 0.94 ns (0.40 ns clock to output, 0.55 ns route), inside the 1.19 ns bound of `constraints/crossings.csv`, and the marker toggle in 0.93 ns against 1.93 ns. nextpnr does not judge either path.

| Figure | Before | After |
|---|---|---|
| Divider phases told apart | 3 groups (0 to 2 rejected, 3 to 6 accepted) | all 7 |
| Edge clock edges of the first bit over restarts | up to 4 in simulation | 1 |
| TRELLIS_COMB cells | 147 | 210 |
| Flip-flops | 80 | 98 |
| control clock, MHz (target 167) | 266.8 | 224.5 |
| tx word clock, MHz (target 107) | 273.2 | 565.9 |
| tx marker, MHz (target 53) | 313.5 | 1154.7 |
| tx sample clock, MHz (target 374) | | 816.3 |

The "before" column is the previous `tx_launch.sv` run the same way at 167 MHz. The control clock lost 42 MHz to the pattern compare that now feeds the state register enables, and keeps 57 MHz of margin.

## Restart testbench

A testbench kept outside the repository drives `clock_gen`, `link_tx` and `tx_launch` with the models of `sim/ecp5`, an ideal 40 MHz crossing clock, a 125 MHz control clock and one frame per crossing on the core side with `launch_latency` 5. It restarts the tx PLL 16 times. In restarts 0 to 6 it holds every divider release until a chosen edge clock edge, so that the attempts of restart k start the divider on phases k, k + 1 and so on up to 6. Restarts 7 to 15 release the divider at a random instant within a crossing. It decodes every frame on the eight pairs and requires the first bit of each frame to leave 77 bit periods (5 crossings and 7 bit periods) after the start of its input crossing, every forced attempt to measure the phase that it forced, and restart k of the forced ones to take 7 − k attempts.

| Run | Frames | Decisions | Random attempts on phases 0 to 6 | First bit, bit periods | Result |
|---|---|---|---|---|---|
| Verilator 5.046 | 4,828 | 89 | 10 11 10 6 8 7 9 | 77 | PASS |
| Icarus 13 | 4,828 | 73 | 8 5 3 9 7 4 9 | 77 | PASS |
| Verilator, compare of the low two bits only | 4,917 | 47 | | 73 then 77 | FAIL, 2,196 errors |
| Verilator, decode one phase off | 4,943 | 119 | | 76 | FAIL, 28 wrong phases |
| Verilator, any valid phase accepted | 4,777 | 16 | | 71 then 77 | FAIL, 4,156 errors |
| Verilator, pattern one sample late | 4,910 | 87 | | 72 | FAIL, 28 wrong phases |
| Icarus, decode one phase off | 4,977 | 70 | | 76 | FAIL, 28 wrong phases |

The four broken copies change one line each of `tx_launch.sv`. Each Verilator run took 14 s of wall time with its build, each Icarus run about 110 s.

A delay on the word clock, standing for the divider delay of the device, moved the phase that the sampler reads, as the clock plan derives. Every restart of a run still left on one edge:

| Word clock delay, ps | 0 | 300 | 440 | 460 | 900 | 1500 | 1780 | 1800 | 2220 | 2250 |
|---|---|---|---|---|---|---|---|---|---|---|
| First bit, bit periods | 77 | 77 | 77 | 76 | 76 | 76 | 76 | 77 | 77 | 76 |

The sampler changes its reading at 446 ps and 2232 ps, a quarter bit period after an edge clock edge. The ODDR71B model changes the launch edge when the delayed word clock passes an edge clock edge at 1786 ps, which is a property of the model only.

## Constraint checks

`python3 tests/constraints/run.py` gave 24 of 25 as expected on the tree. The miss is the routed build of `tests/constraints/clock_top.sv`, which does not connect the new clock, so nextpnr ignores its `FREQUENCY` line:

```
Warning: net 'tx_sample_clk' does not exist in design, ignoring clock constraint
```

On a copy of the tree in which `clock_top` connects `tx_sample_clk` to two flip-flops, the same command gave 25 of 25, with `constraining clock net 'tx_sample_clk' to 280.00 MHz` in the routed log. In the same copy `link_tx` passes `tx_sample_clk` to `tx_launch` and the top connects it. `make pack` there synthesized and packed the whole design in 10 min 29 s, nextpnr applied the constraint and put the clock on a global (`promoting clock net tx_sample_clk to global network`), and `scripts/check_constraints.py --pnr-log` passed on the pack log. Copies of the tree with the sample clock's DCCA fed from CLKOP, with FPHASE 4 in `clock_gen`, with 270 degrees in `clocks.csv`, and with 2.38 ns as the marker bound each failed `scripts/check_constraints.py`.

## Placement of the word sampler

The four seeds of the full image (`runs/pnr_seeds/README.md`) routed the word toggle to the sampler in 0.92 to 1.45 ns, against the 0.52 to 1.19 ns in which the sampler reads d + 1 with the assumed divider delay (Clock and reset plan, Launch phase sampling). The toggle flip-flop and the sampler had been placed 11 rows apart on seed 1 (X6/Y12 and X6/Y23), and nothing held them together.

The word toggle now feeds a plain copy, `word_copy_xfer_q`, and the copy and `word_sample_q` carry BEL attributes for the neighbouring tiles X6/Y20 and X7/Y20. Two trials in small designs shaped this. A BEL on the toggle itself, a flip-flop fed by its own LUT, was not kept: nextpnr placed it one tile away and printed `ERROR: post-placement validity check failed for Bel 'X4/Y50/SLICEA.K0' (no cell)`, with exit status 0. Both flip-flops in one tile, on their two clocks, gave the same message for every pair of slices tried, while neighbouring tiles gave none.

| Placement of copy and sampler | Route, ns | Validity message |
|---|---|---|
| one tile, slices A and B | 0.645 to 0.711 | yes |
| one tile, slices C and D | 0.721 to 0.787 | yes |
| X6/Y20 and X7/Y20 | 0.787 to 0.853 | no |
| X6/Y20 and X6/Y21 | 0.848 to 0.914 | no |

```
build/xing/ooc.sh tx_launch 374 OUT rtl/link/tx_launch.sv
```

`build/xing/ooc.sh` is `flow/ooc.sh` with `--detailed-timing-report` added, so that the crossing delays can be read from `report.json`. The "before" column is the previous `tx_launch.sv` run the same way with the same tools, which gives other figures than the table above. The copy costs one flip-flop, and the fixed sampler pulls the sample domain apart, so the sample clock drops but keeps its margin:

| Figure | Before | After |
|---|---|---|
| word toggle to sampler, ns | 0.87 to 0.94 out of context, 0.92 to 1.45 in the full image | 0.79 to 0.85 |
| TRELLIS_COMB cells | 200 | 199 |
| Flip-flops | 96 | 97 |
| control clock, MHz (target 167) | 182.0 | 193.1 |
| tx word clock, MHz (target 167) | 570.5 | 591.7 |
| tx sample clock, MHz (target 374) | 848.9 | 487.6 |

The restart testbench is now `tb/link/tb_link_tx.sv`, case `restarts`, with the checks described above, and runs in Verilator 5.046 only, since Icarus 13 does not accept its associative arrays. It builds in 45 s with one Verilator job and runs in 1.2 s: every forced attempt measured its own phase, the random attempts read 10, 11, 10, 6, 8, 7 and 9 times phases 0 to 6, and all 5,506 data frames left 77 bit periods after the start of their input crossing. The four broken copies of `tx_launch` above, made again from the new file, each fail it.

## Not checked

The divider delay on the board is assumed, so the phase that the board reads, and its distance from a sample point, are not known until a board is measured. The placed route is nextpnr's figure for the neighbouring tiles, and its spread on silicon is not known either.
