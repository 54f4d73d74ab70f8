# Clock crossings of the SRAM read data, the launch decode and the TX buffer

The four seeds of commit e3e460c (`runs/pnr_seeds/README.md`) failed the crossing check of `scripts/timing_check.py` on three crossings and named four pairs of domains that `constraints/crossings.csv` did not list. This record covers the changes to `sram_io`, `sram_port`, `pt_lookup`, `tx_launch`, `link_tx`, the crossing table and the check, and the runs that decided them. The reports of the four seeds were read again for the causes.

## SRAM read data, sram capture to sram

Each data bit is captured by the input register of its I/O cell on the sram capture clock and taken into the sram domain on the next sram edge, with a window of 4.69 ns and a routed bound of 4.39 ns. On seed 1 the sram side registers sat next to their loads, not next to their pads. The register of `sram_a_dq[3]`, whose I/O cell is at X105/Y0, was placed at X8/Y2:

```
sram_a_dq[3]$tr_io$IOL SIOLOGIC X105/Y0/SIOLOGICB
lookup.port_a.read_data_TRELLIS_FF_Q_3 TRELLIS_FF X8/Y2/SLICEC.FF1
FAIL crossing sram capture -> sram max 4.884 ns over 4.390 at lookup.port_a.read_data_TRELLIS_FF_Q_3
```

The placer sees no timing on this path, because nextpnr does not relate two outputs of one PLL, so only wire length decides. The capture edge itself is fixed by the read window of the interface budget and stays where it is. The sram side register moved from `sram_port` into `sram_io` (`dq_read_q`), and each bit carries a BEL attribute for the logic tile beside its pad: X/Y2 for the top pads of SRAM A, X2/Y for the left pads of SRAM B. `pt_lookup` lists the 36 sites, worked out from `constraints/pins.csv` and the package data of the Trellis database, and every one is a PLC2 tile of its tile grid.

## Paths into the read delays, sram to sram capture

The 28 paths of each seed end at the I/O cells of the data pins, but not at the data input of their register and not through the pad. They are the LOADN inputs of the 14 read delays per SRAM that synthesis keeps, driven by `delay_loadn` of `sram_port`:

```
('posedge $glbnet$sram_clk', 'LOADN', 'posedge $glbnet$sram_capture_clk') 28
('posedge $glbnet$sram_capture_clk', 'DI', 'posedge $glbnet$sram_capture_clk') 28
```

The second line shows that the input register takes its data from its own cell's delay output, launched, in nextpnr's model, by the capture clock. MOVE and DIRECTION of the same cells were tied to a constant net, because the top level holds the trims at zero. The write data leaves from fabric registers into the pad, and nextpnr has no timing arc through the pad, so no path runs from an output register to the input register of the same pin. nextpnr 0.11.1 times every input of an I/O logic cell against the cell's clock, while the delay line has no clock at all. The check now recognises exactly these endpoints, a LOADN, MOVE or DIRECTION port of a cell named `...$IOL`, keeps them in their driving domain and holds them to one period of it (Clock and reset plan, Crossing check). Every other sram to sram capture path still fails, which `tests/cases/timing/sram_to_capture.json` shows.

## Launch decode, tx word to tx sample

The route from the word toggle to its sampler took 0.92 to 1.45 ns, and the decode reads d + 1 only for routes from 0.52 to 1.19 ns. The toggle now feeds a copy, and the copy and the sampler are placed in the neighbouring tiles X6/Y20 and X7/Y20 (`runs/ooc/tx_launch.md`), which gives 0.79 to 0.85 ns. The derivation is in Clock and reset plan, Launch phase sampling.

## TX buffer toggles

`link_tx` copied the written toggle into the read toggle only when it took an entry. A read that came before its write left the write's flip pending, and the next lap's read took its entry on that old flip, before its own had passed the synchronizer. The buffer now carries a lap tag per entry that changes in one bit on every write, and the read takes an entry only when the tag shows the crossing's lap and has changed since the slot's previous read. `link_tx` also takes `bx_valid`, so that the load of the counter at bring-up is no publish error, and its flags count once a read has seen a write after the link came up. The top level must connect the new port (`.bx_valid (bx_valid)` on `transmitter`).

`tb/link/tb_link_tx.sv` was run on both versions, with the previous `link_tx.sv` given an unused `bx_valid` input so that the bench elaborates:

```
build/xing/tb/run.sh OUT LINK_TX TX_LAUNCH restarts late_read race bringup
```

| Case | Previous `link_tx` | Current |
|---|---|---|
| `restarts` | PASS | PASS, 5,506 frames at 77 bit periods |
| `late_read` | FAIL, `crossing 525: SEEN_EMPTY, expected SEEN_FRAME` (the slot one lap after the late write) | PASS, 110 frames sent and the late one empty |
| `race` | FAIL, crossing 525 sent although its write landed during its read, crossing 541 empty | PASS |
| `bringup` | FAIL, `late 1, bx_error 0, publish_error 1` after the counter load | PASS, 61 frames sent, flags clear |

The link benches of `tests/link/run.py`, with the change that runs this bench (proposed with this record), were run on a copy of commit 6d333dc with the files of this change, in two processes instead of three, with their build folder in `build/xing/linktest`. They gave `69 passed, 3 failed` in 624 s, the three failures being the listed misses of `tests/link/expected_misses.txt` and the 69 including the four cases above. The bench was run again alone on the final `link_tx.sv`, whose flags count from the first tag change seen, and passed all four cases.

## Crossing table and planted cases

Four rows were added with the bound of the shorter period, as the clock plan gives it for asynchronous crossings: control to crossing and control to tx marker (reset synchronizers of the sequencer, 8.00 ns), core to rx word (gap window and counter valid levels in the link receivers, 8.33 ns) and core to tx marker (crossing number and valid bit, 8.33 ns). The tx word to tx sample row has a minimum of 0.52 ns in addition to its maximum of 1.19 ns. `python3 scripts/check_constraints.py .` passes on the table.

The four fragments of `tests/cases/timing/` give their outcomes with the check as it is, and each of four broken copies of `timing_check.py` misses at least one of them:

| Copy of `timing_check.py` | Case that catches it |
|---|---|
| every port of an I/O logic cell taken as a delay control | `sram_to_capture` |
| no maximum checked | `over_bound` |
| an unlisted pair of domains passes | `over_bound` |
| no bound on the delay controls | `delay_control_over` |

The cases run from `tests/constraints/run.py` once it reads `tests/cases/timing/` (a change to that runner, proposed with this record). A copy of the runner with that change gave `29 of 29 as expected`, the 25 cases of before and the four new ones.

## Out-of-context and placed builds

`build/xing/ooc.sh` is `flow/ooc.sh` with `--detailed-timing-report`. The out-of-context runs use stand-ins for `sram_io` and `tx_serializer` as in `runs/ooc/path.md`, with the stand-in of `sram_io` changed to the new ports.

| Unit and command | LUT cells | FF | Fmax, MHz |
|---|---|---|---|
| `tx_launch`, `ooc.sh tx_launch 167` | 199 | 97 | control 193.1, word 591.7, sample 486.4 |
| `link_tx`, `ooc.sh link_tx 107` | 1,071 | 671 | word 128.6, marker 133.0, control 172.0 |
| `link_tx` behind input registers, at 160 | 1,101 | 780 | core 188.0 |
| `pt_lookup`, `ooc.sh pt_lookup 213` | 743 | 1,084 | sram 262.3, core 194.3 (the core misses 213 as before and passes at 160) |

A placed build of `clock_gen`, `pt_lookup` and `link_tx` on the planned pins (`nextpnr-ecp5 --placer static --seed 1 --lpf constraints/sector_processor.lpf`, with all 18 data bits used and trims of 60 taps, so that MOVE is live) gave 0 failures in the crossing check: sram capture to sram 0.857 to 1.276 ns over 36 paths, tx word to tx sample 0.787 to 0.853 ns, and 72 delay control paths up to 4.24 ns against 6.25 ns.

## Full image

The full image was built from the committed tree of commit 6d333dc with the files of this change and the one-line change of the top level above, copied into a scratch tree in the build folder:

```
make synth BUILD=build/xing/final
BUILD=build/xing/final flow/pnr.sh 1
python3 scripts/timing_check.py build/xing/final/pnr/seed1/report.json --require-all-clocks
python3 scripts/check_bridge.py build/xing/final/pnr/seed1/sector_processor.config
```

Synthesis took 628 s and nextpnr 1,872 s on seed 1. All 30 placed flip-flops (the 28 data bits that synthesis keeps and the two of the launch sampler) sit on their sites, no validity message appears in the log, and the bridge check passes. The crossing check fails only on the core clock:

```
sram capture -> sram                         28    0.857        -    1.276     4.39
tx word -> tx sample                          1    0.787     0.52    0.853     1.19
sram -> delay line                           28    4.842     6.25
FAIL setup: core achieves 99.33 MHz against 120.00
timing check: 1 failures
```

An earlier state of `link_tx`, whose flags counted from the first frame taken instead of the first tag change seen, was placed and routed the same way on seeds 1 and 7 (`build/xing/full`). It gave the same crossing figures to the picosecond on both seeds, with the delay controls at 4.288 and 4.886 ns. On seed 7 the control clock missed at 110.20 MHz, on a path of `control_idle` between its PHY reset counter and the pad area of bank 6 (7.78 ns of routing in 9.07 ns), where the four seeds of `runs/pnr_seeds` had 129.85 MHz.

| Figure, seed 1 | Before | After | Target or bound |
|---|---|---|---|
| sram capture to sram, ns | 4.884 | 1.276 | 4.39 |
| sram to sram capture | 28 paths, not allowed | none, the 28 paths are delay controls up to 4.842 ns | 6.25 for delay controls |
| tx word to tx sample, ns | 1.383 to 1.449 | 0.787 to 0.853 | 0.52 to 1.19 |
| unlisted pairs of domains | 4 | 0 | |
| core clock, MHz | 109.55 | 99.33 | 120 |
| control clock, MHz | 124.78 | 136.11 | 125 |
| sram clock, MHz | 186.74 | 188.64 | 160 |
| tx sample clock, MHz | | 724.11 | 280 |

The core clock still misses, in the zone matchers as before, and its figure moves with every change of the placement.

## Not checked

Only seed 1 of the final files was placed and routed, and seed 7 only with the earlier `link_tx`. The top-level testbench was not run with the changed `link_tx`, which now sends training while the core counter is not valid, during a core reset and before the first bc0. The delay controls of the rx side now appear in the check as 90 paths of the rx word clock up to 3.15 ns against 12.5 ns, where they were same-clock paths before. Icarus 13 elaborates neither `sram_io`, whose sites are an unpacked array of strings, nor `tb_link_tx.sv`.
