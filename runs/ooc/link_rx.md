# Out-of-context runs: link receiver, alignment buffer, crossing counter

Each unit is timed alone with `flow/ooc.sh` about a third above its clock: `link_rx` (one link, rx word clock of 80 MHz) at 106 MHz, `align_buffer` at 160 MHz for both of its clocks, which judges the 80 MHz write side far harder than it runs, and `bx_counter` at 160 MHz. The pair cells (DELAYF, IDDR71B) sit in `rx_frontend`, outside `link_rx`, and their timing belongs to the link budget. `flow/ooc.sh` leaves ports untimed, so the path from the crossing words through the CRC into the buffer memories crosses the boundary between two runs. A combined run of one `link_rx` with its `align_buffer` covers it, with the rx clock at 106 MHz and the core clock at 160 MHz set by a pre-pack script. Tools were Yosys 0.69 and nextpnr-ecp5 0.11.1, seed 1 only.

```
flow/ooc.sh link_rx 106 build/lnk/ooc/link_rx_106f rtl/pkg/tf_pkg.sv rtl/link/link_rx_pair.sv rtl/link/link_rx.sv
flow/ooc.sh link_rx 80 build/lnk/ooc/link_rx_80 rtl/pkg/tf_pkg.sv rtl/link/link_rx_pair.sv rtl/link/link_rx.sv
flow/ooc.sh align_buffer 160 build/lnk/ooc/align_buffer_160 rtl/pkg/tf_pkg.sv rtl/link/align_buffer.sv
flow/ooc.sh bx_counter 160 build/lnk/ooc/bx_counter_160 rtl/pkg/tf_pkg.sv rtl/core/bx_counter.sv
```

The sizes of all five links come from a flat synthesis of `rx_frontend` with the options of the full build, and the split by module from the same run with the hierarchy kept:

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top rx_frontend rtl/pkg/tf_pkg.sv rtl/link/link_rx_pair.sv rtl/link/link_rx.sv rtl/link/align_buffer.sv rtl/link/rx_frontend.sv; synth_ecp5 -top rx_frontend -abc9 -nowidelut; stat"
yosys -p "read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v --top rx_frontend (same files); synth_ecp5 -top rx_frontend -nowidelut -noflatten; stat"
```

`flow/ooc.sh rx_frontend 80 ...` stops at elaboration (`unknown module 'DELAYF'`, `'IDDR71B'`), since it reads no cell library, so the front end was only synthesized, not placed. The before figures are the same commands on the files of commit 6d333dc.

## First runs

The first `link_rx` gave every pair its own training state machine and missed badly, at 31.2 MHz with 5,299 TRELLIS_COMB cells and six MULT18X18D for one link. The age arithmetic, which Yosys sent to the multipliers, was written out, the training moved into one control per link with the pairs in lockstep, the CRC became eight parity trees with masks computed at elaboration, and the pair offsets ran over three registered stages (116.63 MHz at 107 MHz). In `align_buffer` the slack measurement was spread over five stages, the crossing number and error bit moved to LUT RAM so the read compares them in its own cycle, and the slot encoder became an OR of the arrived slots (170.24 MHz at 160 MHz). In `bx_counter` the read schedule and the gap windows were registered from the counter with thresholds registered from the configuration (202.92 MHz at 160 MHz).

```
Info: Max frequency for clock 'clk': 31.24 MHz (FAIL at 107.00 MHz)
ERROR: Max frequency for clock    'clk': 55.16 MHz (FAIL at 160.00 MHz)
ERROR: Max frequency for clock     'clk': 86.88 MHz (FAIL at 160.00 MHz)
```

## Coarse and fine scan

The scan of all 128 taps took about 23 orbits. It now looks at every eighth tap and then at the seven taps on each side of each pair's longest coarse run (`doc/units/link_rx.rst`, Training). The first version of the new control put the fine scan order, the start taps, a clipping adder for every move and the age decoder into each pair, and one link grew from 2,757 to 3,472 LUT4 sites with the hierarchy kept (a CCU2C counted twice). The link bench passed, in 6.1 orbits instead of 24.1.

Where the LUTs went was found by synthesizing one pair and one link with one function removed at a time. The three-way word delay multiplexer after the aligned words cost 48 LUT4 per pair and the bit slip 36, because `-nowidelut` leaves no wide multiplexers. The delay now moves the capture of the crossing word instead: one cycle before the strobe for a delay of one, and the word of the strobe before for a delay of two, so a two-way multiplexer before the register remains, and the slip is three shifts of one, two and four bits. The coarse run tracker cost 81 LUT4 per pair, mostly copies of the word compare that ABC made for every register it fed. Its decisions are now registered one cycle before the update that uses them. The fine start taps, the order, the age decoder and the age copy moved to the link, where one pair at a time is worked out. The moves became either counted steps for a mask of pairs or steps to a goal per pair, which removed the adder from every pair. The centre and the tracking corrections share one placement stage, and the centre is worked out as 4 (first + last) + 7 − below + (below + above) / 2 instead of three wide adders in a chain.

One pair now takes 156 LUT4 and 16 CCU2C (188 sites) against 191 and 25 (241) before. The rest of one link (the control, the CRC, the frame checks and counters) takes 1,010 to 1,022 LUT4 and 187 CCU2C against 898 and 207, since the two-stage scan, its goal computations and the pipelined age search are new. Removing one function at a time from the final link gives what each costs:

| Function of one link | LUT4 | CCU2C |
|---|---|---|
| pair ages against pair 0 and the chosen base (AGES) | 99 | 44 |
| probes, corrections and one-UI moves | 161 | 10 |
| CRC | 97 | 0 |
| frame count from the crossing field | 29 | 26 |
| CRC, crossing and window error counters | 19 | 23 |

The AGES block is the largest single item left. It does its comparisons in parallel on 6-bit values and could be made serial, which was not done.

In `align_buffer` the distance of a slot after the orbit wrap is now taken modulo 16 crossings, which fixes the slack after a frame written into the gap (`align_buffer.gap_write`) and drops a 13-bit subtraction and the saturation at 63: 235 LUT4 and 67 CCU2C against 262 and 81. `bx_counter` changed by one term (a load that agrees with the counter keeps `read_valid`).

## Timing

The first placement of the new link reached 109.00 MHz at 106 MHz. The path ran from the registered crossing field through the 13-bit extension of the frame count, its orbit wrap, the increment and its wrap into `expected` (9.17 ns, 5.53 ns of it routing). The extension is now worked out from the field and the view in the cycle the frame is checked and registered with the checks, and the lock state only adds one (141.44 MHz). The worst path of the final link is in the choice of the base age (`start`, `target`, `chosen`), 7.3 ns.

```
Info: Max frequency for clock 'clk': 109.00 MHz (PASS at 106.00 MHz)
Info: Max frequency for clock 'clk': 136.28 MHz (PASS at 106.00 MHz)
```

The combined run synthesized a wrapper of one `link_rx` and one `align_buffer`, connected as in `rx_frontend` with every other signal on its ports, with the settings of `flow/ooc.sh`, and placed it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 --pre-pack clocks.py`, where `clocks.py` calls `ctx.addClock("rx_clk", 106)` and `ctx.addClock("core_clk", 160)`. The wrapper is not part of the tree.

```
Info: Max frequency for clock 'core_clk': 172.71 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock   'rx_clk': 138.75 MHz (PASS at 106.01 MHz)
```

## Results

| Figure | Before | After | Command |
|---|---|---|---|
| `link_rx` LUT4, CCU2C, FF | 1,885, 356, 1,275 | 1,946, 283, 1,589 | `flow/ooc.sh link_rx 106 ...` |
| `link_rx` at 106 MHz | 116.63 MHz | 136.28 MHz | same |
| `align_buffer` LUT4, CCU2C, FF | 262, 81, 379 | 235, 67, 367 | `flow/ooc.sh align_buffer 160 ...` |
| `align_buffer` core, write clock at 160 MHz | 169.66, 260.15 MHz | 164.28, 259.54 MHz | same |
| `bx_counter` LUT4, CCU2C, FF | 382, 306, 319 | 383, 306, 319 | `flow/ooc.sh bx_counter 160 ...` |
| `bx_counter` at 160 MHz | 202.92 MHz | 196.00 MHz | same |
| combined rx, core clock | not run on this commit | 138.75, 172.71 MHz | wrapper with `clocks.py`, above |
| `rx_frontend` LUT4, CCU2C | 10,407, 2,159 | 10,658, 1,715 | flat `yosys ... stat`, above |
| `rx_frontend` LUT4 sites (CCU2C twice) | 14,725 | 14,088 | same |
| `rx_frontend` FF, DP16KD, DPR16X4 | 8,022, 10, 20 | 9,532, 10, 20 | same |
| one pair, LUT4 sites with hierarchy | 241 | 188 | hierarchical `yosys ... stat`, above |
| link bench bring-up, simulated | 24.1 orbits (2.152 ms) | 6.1 orbits (0.548 ms) | `python3 tests/link/run.py --build build/lnk/run5` |
| link bench silent run, simulated | 46.1 orbits (4.112 ms) | 12.1 orbits (1.083 ms) | same |
| link benches, wall time | 368 s | 340 s, with the tracking run (35.2 orbits) added | same |

The five links take about 14,100 LUT4 sites without the spy and playback memories, against the plan's 7,000 with them. With the hierarchy kept (14,465 sites) the 30 pairs take about 5,600, the five link controls about 7,000 and the five buffers about 1,850.

## Not covered

Only seed 1 was run. The IDDR71B, the DELAYF and the paths from the pins are outside every run here, and nextpnr does not time the paths between the rx word and core domains, which the crossing check bounds from the alignment buffer document. The `align_buffer` core clock has 4.28 MHz of margin alone and 12.7 MHz in the combined run, so a full placement may still miss it.

## Scan record

With the playback multiplexer in front of the buffers, the flat synthesis of `rx_frontend` gave 11,105 LUT4 and 1,716 CCU2C (14,537 LUT4 sites) for the five links. Removing one function at a time from one pair and one link showed where they went. Every pair kept its own coarse run tracker (46 LUT4 and 5 CCU2C with its run word and two word compares) and its fine counts (14 LUT4), the link brought the fields of one pair at a time to its decisions through a multiplexer of 27 bits (122 LUT4), and the AGES block (90 LUT4 and 45 CCU2C) kept six offsets behind another multiplexer.

The pairs of a link step together, and every decision of the training handles one pair at a time, so these now share one copy of the logic per link. The run, the fine counts, the scan order and copies of the point, age and offset of each pair sit in a scan record of six entries that moves by one entry for every pair handled (Link receiver, Scan record). A pair reports only whether its look was stable, whether its first word equalled the first word of the look before (which replaces the run word and one compare), and whether a fine look showed the word of its longest run. The updates after the last coarse look and the last fine look are made in the turns of the step that follows, with the head read as updated, so no step starts later. The offsets are kept as distances from 7 bits before pair 0, which turns the AGES arithmetic into 3- and 4-bit sums modulo 14. The placement checks compare the sum of a tap and `probe_taps`, or of a tap and `probe_taps` + `ui_taps`, with 128 instead of adding `ui_taps` to every tap, and the three error counters share one incrementer, since a frame counts as one kind of error at most.

The first placement of the new link missed on seed 1, along the tap, the goal compare of a pair, the look control and the age search (9.69 ns). A look waits at least four cycles after the last step, so the AND of the goal compares is now registered, which adds no cycle. The worst path on seed 1 now runs from the local view through the extension of the crossing field into the frame count (7.18 ns), and on seed 2 from the record through the run decision into the load of a pair's best word (6.76 ns).

```
ERROR: Max frequency for clock 'clk': 103.21 MHz (FAIL at 106.00 MHz)
Info: Max frequency for clock 'clk': 139.22 MHz (PASS at 106.00 MHz)
Info: Max frequency for clock 'clk': 147.99 MHz (PASS at 106.00 MHz)
```

Seed 2 was placed from the same netlist with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 106 --seed 2`. The function was checked in two ways. `python3 tests/link/run.py` ran every link bench on the new RTL (results below). A lockstep copy of the link bench, built outside the tree, ran the previous and the new `rx_frontend` side by side and compared all 33 outputs at every falling edge of the rx word and core clocks. Both copies took the raw words of the new one, since the sampling model draws random bits on setup and hold violations. The bring-up, silent and tracking runs (the last with two one-UI moves) showed no difference. A script, also outside the tree, compared the previous and the new AGES and placement arithmetic over all their inputs (found ages 0 to 13 with every reachable spread, every `probe_taps`, `ui_taps` and tap value) and found no difference.

```
LOCKSTEP compared 109167 edges, 0 mismatches
LOCKSTEP compared 216087 edges, 0 mismatches
LOCKSTEP compared 625997 edges, 0 mismatches
```

| Figure | Before | After | Command |
|---|---|---|---|
| `rx_frontend` LUT4, CCU2C, FF | 11,105, 1,716, 9,532 | 9,726, 1,339, 9,367 | flat `yosys ... stat`, above |
| `rx_frontend` LUT4 sites (CCU2C twice) | 14,537 | 12,404 | same |
| `link_rx` LUT4, CCU2C, FF | 1,946, 283, 1,589 | 1,671, 208, 1,556 | `flow/ooc.sh link_rx 106 ...` |
| `link_rx` at 106 MHz, seed 1 | 136.28 MHz | 139.22 MHz | same |
| `link_rx` at 106 MHz, seed 2 | 141.08 MHz | 147.99 MHz | `nextpnr-ecp5 ... --seed 2`, above |
| one pair, LUT4 sites with hierarchy | 189 | 147 | hierarchical `yosys ... stat`, above |
| control of one link, LUT4 sites with hierarchy | 1,392 | 1,256 | same |
| link training, bring-up run | link 0 in 5 gap windows (crossing 18,122), links 1 to 4 in 6 (21,675 and 21,676) | the same crossings | `python3 tests/link/run.py` |

The before figures are the same commands on the link files of commit 6a0b9ec with the same `rx_frontend`. The flip-flop count fell although the record copies the point and age of every pair, because the run words and the stored offsets went. Two behaviours of the previous RTL came to light and were kept, since the lockstep run requires equal outputs: the check for a pair without a stable coarse tap ignores the look at tap 127, and pair 0 takes its centre before the last look of its second fine side is counted (Link receiver, Known limitations).

The link benches other than the gap window bench gave 83 passed and 0 failed on the new RTL (`python3 tests/link/run.py --only '^(?!gap_phase|selfcheck\.gap_phase)'`, 340 s of wall time). The gap window bench (`gap_phase`), which was added to the link benches in the same period, misses its training time check (`gap_phase.training_time`, listed), with links taking 7 gap windows after the counter is set at some arrival delays and word clock phases. A lockstep copy of that bench showed no difference between the previous and the new RTL in its word0, word6 and drift runs (143,632, 143,631 and 321,827 edges), so the previous RTL takes as long there.

Icarus 13 did not read the previous `link_rx` (an array parameter for the CRC masks, enum values chosen by the conditional operator, a frame assembled in a loop over a packed array). The masks are now one parameter per CRC bit, the choices are written out and the frame is assembled by a generate loop, and `iverilog -g2012` reads `rx_frontend` with its three link files without a message.

The combined run of `link_rx` with `align_buffer` was not repeated, `align_buffer` did not change, and the full image was neither synthesized nor placed with the new links. The lockstep comparison covers the three bench runs only, not every input sequence, and no formal equivalence check was made.

## Slack recorded again after a counter move

`align_buffer` now drops the slack measurements in flight and records the next one after a cycle with `read_valid` low, which adds one term to each of four pipeline stages. The window offsets of `sector_processor` follow the recorded slack wherever no offset moves a window edge, under a registered flag made of four range comparisons on `bx`. That logic was timed in two wrappers, one holding it alone and one holding it with `bx_counter`, each with the core-domain inputs registered and the configuration on ports. The wrappers are not part of the tree. The before figures are the same commands on the files of commit e0af28d, and both sides ran on Yosys 0.69+post and nextpnr-ecp5 0.11.1, seed 1. The same tools give other figures for the earlier `align_buffer` than the table above.

```
flow/ooc.sh align_buffer 160 build/ooc/align_buffer_160 rtl/pkg/tf_pkg.sv rtl/link/align_buffer.sv
flow/ooc.sh window_only 160 build/ooc/window_only rtl/pkg/tf_pkg.sv window_only.sv
flow/ooc.sh window_place 160 build/ooc/window_place rtl/pkg/tf_pkg.sv rtl/core/bx_counter.sv window_place.sv
```

| Figure | Before | After |
|---|---|---|
| `align_buffer` LUT4, CCU2C, FF | 235, 67, 367 | 238, 67, 367 |
| `align_buffer` core, write clock at 160 MHz | 171.61, 284.50 MHz | 179.08, 309.60 MHz |
| window offsets alone, LUT4, CCU2C, FF with the wrapper's registers | 106, 54, 120 | 113, 70, 124 |
| window offsets alone at 160 MHz | 203.71 MHz | 207.47 MHz |
| window offsets with `bx_counter` at 160 MHz | 148.48 MHz | 150.76 MHz |

Alone, the worst path of the window offsets runs from `slack_recorded` through the derived offset into `window_offset` (4.82 ns, 4.91 ns before). With `bx_counter` both versions miss 160 MHz on the same path, from `window_offset` through the split of the offset into crossings and cycles into `arrival_cycles` (6.63 ns, 6.74 ns before). `bx_counter` alone leaves that path untimed because the offsets enter on its ports. It meets the core clock of 120 MHz but not the third above it.

```
Info: Max frequency for clock 'clk': 179.08 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'core_clk': 207.47 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock         'core_clk': 150.76 MHz (FAIL at 160.00 MHz)
```

## Slack and windows moved with the counter

Commit 9b61cee adds the move flag of `bx_counter` with the copy of the counter that its windows follow for four cycles after a load that moves it, and the moved slack of `align_buffer`. Both units were timed alone on the files of 73ec408 (the same RTL) and of 5ff628b, with Yosys 0.69+post and nextpnr-ecp5 0.11.1, seed 1.

```
flow/ooc.sh bx_counter 160 OUT rtl/pkg/tf_pkg.sv rtl/core/bx_counter.sv
flow/ooc.sh align_buffer 160 OUT rtl/pkg/tf_pkg.sv rtl/link/align_buffer.sv
```

| Figure | 5ff628b | 73ec408 |
|---|---|---|
| `bx_counter` LUT4, CCU2C, FF | 496, 361, 407 | 542, 367, 427 |
| `bx_counter` core clock at 160 MHz | 187.44 MHz | 202.27 MHz |
| `align_buffer` LUT4, CCU2C, FF | 298, 71, 376 | 305, 77, 376 |
| `align_buffer` core, write clock at 160 MHz | 172.29, 327.55 MHz | 187.51, 286.20 MHz |

```
Info: Max frequency for clock     'clk': 202.27 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock    'clk': 187.51 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'wr_clk': 286.20 MHz (PASS at 160.00 MHz)
```

The worst path of `bx_counter` still runs from the counter into its own increment. The write clock of `align_buffer` has no new logic, and its figure moved with the placement. The forced offset take in `sector_processor`, one more condition on the offset registers, was not timed alone.
