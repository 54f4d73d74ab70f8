# Out-of-context runs of zone_matcher

Each run timed one matcher alone with `flow/ooc.sh` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1, static placer, seed 1) at 160 MHz, about a third above the 120 MHz core clock:

```
flow/ooc.sh zone_matcher 160 build/match/zm_rN rtl/pkg/tf_pkg.sv rtl/pkg/patterns_pkg.sv \
  rtl/core/match_roads.sv rtl/core/match_merge.sv rtl/core/match_select.sv \
  rtl/core/match_stubs.sv rtl/core/zone_matcher.sv
```

The runs with 11 patterns add `-G NUM_PATTERNS=11` in front of the file list, which `read_slang` takes as a parameter of the top. The LUT and flip-flop counts below are the TRELLIS_COMB and TRELLIS_FF lines of the utilisation report. TRELLIS_COMB counts every LUT4, including the two of each CCU2C carry cell. No run meets 160 MHz, and the target stays open (see the end).

## Best three as a tree of merges

The first build merged sorted lists of three two at a time: two merge levels in the cycle after the group pairs, and two more, the first one against the running best three of the earlier blocks, in the cycle after that. The running merge is a loop of one cycle, so its two comparator levels and their multiplexers could not be split.

```
Info:   clk-to-q  0.40  0.40 Source select.running_TRELLIS_FF_Q_9.Q
...
Info:      setup  0.00 10.47 Source select.candidates_TRELLIS_FF_Q_31.M
Info: 3.31 ns logic, 7.15 ns routing
ERROR: Max frequency for clock 'clk': 95.55 MHz (FAIL at 160.00 MHz)
```

A flat merge of four lists in one comparator level, tried on `match_select` alone, still needed eight LUT levels for the third place and reached 128 MHz. The merge is now staggered (`match_merge`). Place n of every list arrives, and place n of the result leaves, n cycles after the heads. The third place can only be the third of the list that gave both first places, or come from the comparisons of the seconds, so each cycle holds one comparator level and a short selection. The stub selection takes one candidate per cycle anyway, so the stagger costs no latency.

## Hit map behind an adder

With the staggered merge the critical path moved to the map. The block of the build selected a constant that was added to every bin before the decoder, so the strobe history, a constant multiplexer, a carry chain and the decoder sat in one cycle.

```
Info:   clk-to-q  0.40  0.40 Source strobe_delay_TRELLIS_FF_Q_2.Q
...
Info:      setup  0.00  9.75 Source roads.map_TRELLIS_FF_Q_159.DI
ERROR: Max frequency for clock 'clk': 102.57 MHz (FAIL at 160.00 MHz)
```

The positions of blocks 1 and 2 are now subtracted in the strobe cycle and held in two registers per stub. Block 0 is decoded from the bin itself, the stub being kept as a four-bit row in two's complement and a column of the window, so one multiplexer level and the decoder remain in front of the map.

## Stub selection

The first stub selection read the window bounds from a table indexed by the priority, added them to the key and compared every bin with the sums, so two carry chains followed the table, with the head multiplexer in front.

```
Info:   clk-to-q  0.40  0.40 Source select.head_second_TRELLIS_FF_Q_8.Q
...
Info:      setup  0.00  8.80 Source stub_select.stub_rank_TRELLIS_FF_Q_70.DI
ERROR: Max frequency for clock 'clk': 113.69 MHz (FAIL at 160.00 MHz)
```

Every stub now first takes the offset of its bin from the key, while the bounds and the window centre are read as constants of the priority in parallel. The comparisons are written as the sign bit of a difference, which maps onto a bare carry chain with no LUT behind it, and the nearest stub needs one comparison per pair instead of two. The head registers come in one copy per station and one for the record, and the map in one copy per half of the units. The copies are written in blocks marked `keep`, since synthesis merges equal registers otherwise. The third place, which closes last in its cycle, got a head register of its own, and the multiplexer moved to the first and second places (zm_r10).

## Depth added in synthesis

The mapper of `synth_ecp5` (`abc9 -W 300`) maps every cone to the delay of its deepest one in its own model, in which a LUT level costs little against a carry chain and routing is not seen. Cones written as three levels, such as the window OR and count of a road, came out with six or seven LUTs once a stage with two carry chains existed anywhere in the unit, while the roads built alone routed at 168 MHz. `keep` on intermediate signals did not bound the depth, because the mapper reuses kept signals as inputs elsewhere, and only added LUTs, so it was taken out again (zm_r11, zm_r12). A run with `abc9 -W 800` in place of `-W 300`, outside the committed flow, routed at 131.8 MHz against 129.6 MHz for the same RTL, so the wire figure of the flow is not the cause.

## Results

| Run | Change | TRELLIS_COMB | TRELLIS_FF | Fmax, MHz | LATENCY |
|---|---|---|---|---|---|
| zm_r1 | tree of two-list merges, two levels per cycle | 10,847 | 4,455 | 95.5 | 12 |
| zm_r2 | staggered merge of four lists | 11,290 | 4,408 | 122.0 | 12 |
| zm_r3 | three flags per road, comparisons restructured | 10,683 | 4,978 | 102.6 | 12 |
| zm_r4 | block positions subtracted in the strobe cycle | 11,152 | 5,219 | 113.7 | 12 |
| zm_r8 | offset first in the stub selection, comparisons as differences | 11,884 | 5,234 | 129.6 | 12 |
| zm_r9 | head and map registers duplicated | 12,058 | 5,540 | 139.3 | 12 |
| zm_r10 | third place in a register of its own | 12,030 | 5,540 | 140.1 | 12 |
| zm_r11 | `keep` taken out of the roads | 11,638 | 5,540 | 140.6 | 12 |
| zm_r12 | `keep` taken out of every signal | 11,320 | 5,525 | 139.2 | 12 |
| zm_final2 | block tags reset to idle | 11,284 | 5,525 | 142.8 | 12 |
| zm_p11 | zm_r8 with `NUM_PATTERNS=11` | 12,502 | 5,368 | 140.8 | 12 |
| zm_p11_final | zm_r12 with `NUM_PATTERNS=11` | 11,966 | 5,661 | 132.1 | 12 |
| zm_p11_final2 | zm_final2 with `NUM_PATTERNS=11` | 11,982 | 5,661 | 128.3 | 12 |
| zm_final3 | block select of the hit map in one copy per stub | 11,309 | 5,539 | 138.3 | 12 |
| zm_p11_final3 | zm_final3 with `NUM_PATTERNS=11` | 11,986 | 5,675 | 139.1 | 12 |

Runs r5 to r7 (108.8, 97.3 and 117.2 MHz) were steps of the stub selection rework with `keep` on the window pieces of the roads and on the selection signals. Run zm_final repeats zm_r12 after edits of comments only. In zm_final2 the block tags that travel with the data are reset to idle, a functional fix: the unit testbench `tb/unit/zone_matcher_tb` showed that a crossing strobed in the first cycle after a reset of one cycle could merge with the best three of the crossing that the reset cut. With 11 patterns zm_final2 lost 14 MHz on the register that selects between the two block sources of the hit map, which drives 120 multiplexers (6.5 of 7.8 ns in routing), so that register now has one copy per stub (zm_final3). The committed RTL is that of zm_final3. Seeds 2, 3 and 4 of the zm_r12 netlist (nextpnr alone, same options) routed at 141.0, 137.2 and 135.4 MHz, and those of zm_final3 at 139.5, 140.2 and 137.3 MHz. The matcher uses about 11,300 LUT4s against the estimate of 5,500.

## Open after zm_final3

The target of 160 MHz is not met. The committed RTL routes at 138.3 MHz with 10 patterns and 139.1 MHz with 11, seed 1 (zm_final3). The best figure of all runs is 142.8 MHz (zm_final2). Most of each critical path is routing:

```
Info:   clk-to-q  0.40  0.40 Source roads.score_TRELLIS_FF_Q_139.Q
...
Info:      setup  0.00  7.23 Source select.pair_TRELLIS_FF_Q_128.DI
Info: 2.09 ns logic, 5.14 ns routing
ERROR: Max frequency for clock 'clk': 138.31 MHz (FAIL at 160.00 MHz)
```

The latency of 12 cycles leaves no stage to spare: the roads take three cycles for the last block, the suppression and the two merges three more, and the stub selection four, one candidate per cycle. The stub selection has two carry chains in one cycle, the offset of a stub from the key and its comparison with the window, and the mapper stretches the other cones to its depth.

The size is the second open point. Four matchers take about 45,000 LUT4s against 22,000, which with the estimates of the other units (28,700) comes to about 74,000 of the 83,640 LUT4s of the device, 88% against the 61% of the plan. No logic was cut to reach the estimate. The roads with their hit maps take about 6,000 LUT4s of each matcher, the suppression and best three about 3,200 and the stub selection about 1,400 (each part synthesized alone with `synth_ecp5 -nowidelut`).

## Comparator levels of the merges (zm_m1, zm_m2)

The runs from here on were made with the commands of `flow/ooc.sh` on sources in `build/zm/`, and each register input was also checked against 6.25 ns by a longest-path pass over the delays that nextpnr writes with `--sdf` (a script in `build/zm/`, outside the committed flow). zm_final3 had 232 register inputs over 6.25 ns. The worst 121 were the sorted pairs of `match_select`, fed from the score registers through the neighbour comparison, the survivor flags and a nest of multiplexers, five LUT levels after the carry chain:

```
Info:   clk-to-q  0.40  0.40 Source roads.score_TRELLIS_FF_Q_139.Q
Info:      setup  0.00  7.23 Source select.pair_TRELLIS_FF_Q_128.DI
Info: 2.09 ns logic, 5.14 ns routing
ERROR: Max frequency for clock 'clk': 138.31 MHz (FAIL at 160.00 MHz)
```

The next groups were the head registers of the stub selection (57 inputs, through the second and third cycles of the running merge), the nearest-stub stage (41), the window stage (11) and the third place of the running merge (2). The merge of `match_merge` compared every second and third twice, once for a tie won and once for a tie lost, and selected between the two results by the list order, so each of its cycles had two comparator results and a multiplexer before the selection.

In zm_m1 the tie bit of the list order is appended below the score, so that one carry chain decides a comparison with either tie rule. The second cycle compares each second once with the runner head and once with the third head, and the seconds with each other. The decisions for the third place are held as two bits, so the third cycle has one chain, for the winner's third against the runner head, and a selection. The octet merges take pairs, whose third entry is always empty, and a parameter removes that chain for them. The halves of a group of four keys are formed as AND-OR of their survivor flags, the pair is ordered by an expression of the flags and three score comparisons (keys 1 and 2 are neighbours and never both survive), and the left neighbour of the first key of a block is cleared in its register instead of by a multiplexer in front of the first chain. The valid bit of the candidate moved into the window test of the stub selection, which removes the gating from the nearest-stub stage. The comparison functions got names of their own in each module, which removes the Verilator warning (VARHIDDEN, `less` of `match_merge` hiding the one of `match_select`).

zm_m1 routed at 143.7 MHz with 11,001 LUT4s. In zm_m2 the tie bit sits on one side of the subtraction only (`{b, 0} - {a, tie}`), which removes an inverter that synthesis had put in front of the chains where the tie bit is a register. The committed RTL is that of zm_m2:

```
Info:   clk-to-q  0.40  0.40 Source select.octet_first_TRELLIS_FF_Q_21.Q
Info:      setup  0.00  6.90 Source select.head_early_TRELLIS_FF_Q_43.M
Info: 1.91 ns logic, 4.99 ns routing
ERROR: Max frequency for clock 'clk': 145.01 MHz (FAIL at 160.00 MHz)
```

121 register inputs of zm_m2 are over 6.25 ns: the pairs (72, worst 6.83 ns), the head of the stub selection through the first cycle of the running merge (34, 6.90 ns), the window stage (5, 6.81 ns), the nearest-stub stage (9, 6.52 ns) and one held decision of the running merge (6.27 ns). Every road stage is below 6.1 ns.

## Depth of the mapper (zm_m3 to zm_m5)

The mapper of `synth_ecp5` logs its delay target (`Del`), and every cone is mapped up to that target (see Depth added in synthesis). The target was 3,629 for zm_final3 and 3,466 for zm_m2. Synthesized alone with the same flow, the parts of zm_m2 reach 2,815 (roads), 3,129 (suppression and best three) and 3,375 (stub selection), so the second attempt cut the cones that set the target. In zm_m3 the map of block 0 is decoded from the input and those of blocks 1 and 2 from the held positions as separate terms, with no multiplexer between the input and the decoder; the mapper had stretched that path to seven LUT levels, and it now maps to six. The head register of the stub selection takes each place gated by the tag of its own merge cycle, so the window stage reads one register and loses its multiplexer. The target fell to 3,214, but the head now carried the merge, the OR of the three gated places and a route of 1.57 ns to the copy of its station:

```
Info:   clk-to-q  0.40  0.40 Source select.octet_first_TRELLIS_FF_Q_25.Q
Info:      setup  0.00  7.10 Source select.head_TRELLIS_FF_Q_50.M
Info: 1.91 ns logic, 5.19 ns routing
ERROR: Max frequency for clock 'clk': 140.83 MHz (FAIL at 160.00 MHz)
```

zm_m4 gated the places inside the merge, left the list of earlier blocks out of the first block of a crossing instead of clearing it, and chose the pair by the four cases of rises 1 and 3 of the group. It routed at 143.4 MHz with 12,755 LUT4s. zm_m5 kept the merge of zm_m4 with the pair of zm_m1 and the map of zm_final3 and routed at 139.1 MHz. A mapping of the selection alone without area recovery (`&if -W 300 -F 0 -A 0`, outside the flow) still gives 3,214, with the gated head and the held third-place decisions five LUT levels after a carry chain, so that is where this structure sits for the mapper, not a result of area recovery. None of the three was kept: the window stage gained up to 0.8 ns (6.81 to 6.01 ns against zm_m2), the head register lost 0.2 to 0.3 ns, and zm_m3 and zm_m4 cost 700 and 1,800 LUT4s more than zm_m2.

## Kept decision wires (zm_m6, zm_m7)

The third attempt bounded the mapper inside zm_m5 instead: `keep` on the winner, runner and third-head selections, on the flag that the winner list gives the second place, on the third-place decision and on the survivor flags of the pairs (zm_m6), and the three raw comparisons held for the third cycle instead of the two decisions (zm_m7). zm_m6 routed at 143.4 MHz on seed 1 and 147.1 MHz on seed 2, and zm_m7 at 144.1 MHz on seed 1, against 145.0 and 139.2 MHz for zm_m2. The kept wires moved the worst path between the head, the pairs and the nearest-stub stage without shortening any of them, and the selection alone still maps to 3,214, so zm_m7 was not kept either.

## Checks outside the flow

These runs used nextpnr options or synthesis commands that the committed flow does not use, to find where the time goes. The netlist of zm_m3 placed with `--placer heap` routed at 134.0 MHz, below the static placer. zm_m5 kept inside a rectangle of 50 by 45 tiles (x 30 to 80, y 15 to 60, a `--pre-place` script) routed at 140.4 MHz against 139.1 MHz unconstrained, with 66 register inputs over 6.25 ns instead of 100. zm_m5 read with `read_slang --keep-hierarchy` and `keep_hierarchy` on its three parts, so that each part is mapped to its own target (2,815, 3,129 and 3,054), routed at 128.1 MHz: the head path through the running merge grew to 7.81 ns, and every other register input was below 6.47 ns. zm_m8, zm_m4 with the window stage cut to one chain and no window test (not functional), routed at 143.1 MHz, so the window stage does not set the frequency.

## Seeds and pattern counts

Seed 1 of each row is the run of `flow/ooc.sh`, with `-G NUM_PATTERNS=11` in front of the file list for 11 patterns:

```
flow/ooc.sh zone_matcher 160 build/zm/zm_m2 rtl/pkg/tf_pkg.sv rtl/pkg/patterns_pkg.sv \
  rtl/core/match_roads.sv rtl/core/match_merge.sv rtl/core/match_select.sv \
  rtl/core/match_stubs.sv rtl/core/zone_matcher.sv
```

Seeds 2 to 4 placed and routed the same netlist with the options of the flow (`build/zm/zm_p11_m2` for 11 patterns):

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 160 \
  --seed N --json build/zm/zm_m2/zone_matcher.json --report build/zm/zm_m2/report_sN.json \
  -l build/zm/zm_m2/pnr_sN.log
```

The zm_final3 rows were made again from its sources (`build/zm/base_p10`, `build/zm/base_p11`).

| Run | NUM_PATTERNS | TRELLIS_COMB | TRELLIS_FF | Seed 1, MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| zm_final3 | 10 | 11,309 | 5,539 | 138.31 | 139.51 | 140.21 | 137.31 |
| zm_p11_final3 | 11 | 11,986 | 5,675 | 139.14 | 134.03 | 140.35 | 139.98 |
| zm_m2 | 10 | 10,980 | 5,524 | 145.01 | 139.24 | 141.86 | 148.61 |
| zm_p11_m2 | 11 | 11,678 | 5,660 | 144.36 | 143.33 | 144.76 | 144.43 |

| Run | Change | TRELLIS_COMB | TRELLIS_FF | Fmax, MHz (seed 1) | LATENCY |
|---|---|---|---|---|---|
| zm_m1 | merges with one chain per comparison, pair as AND-OR | 11,001 | 5,524 | 143.68 | 12 |
| zm_m2 | tie bit on one side of the chain | 10,980 | 5,524 | 145.01 | 12 |
| zm_m3 | map without multiplexer, head gated by stage | 11,669 | 5,456 | 140.83 | 12 |
| zm_m4 | places gated in the merge, pair by cases | 12,755 | 5,456 | 143.35 | 12 |
| zm_m5 | zm_m4 with the pair of zm_m1 and the map of zm_final3 | 11,012 | 5,470 | 139.10 | 12 |
| zm_m6 | zm_m5 with kept decision wires | 11,030 | 5,470 | 143.37 | 12 |
| zm_m7 | zm_m6 with the raw comparisons held | 11,012 | 5,474 | 144.11 | 12 |
| zm_m8 | zm_m4 without the window test, not functional | 12,021 | 5,456 | 143.06 | 12 |

## Open

The target of 160 MHz is not met after three attempts, and the work stops here. The committed RTL (zm_m2) routes at 145.0 MHz on seed 1 with 10 patterns and 144.4 MHz with 11, and the best seed reaches 148.6 MHz. About 70% of each critical path is routing (4.99 of 6.90 ns), with 0.5 to 1.2 ns per connection, and each of the three late stages keeps a carry chain and four or five LUT levels after mapping. Those are the ordering of the pairs, the first cycle of the running merge into the head of the stub selection, and the nearest-stub stage of station 1, which has to AND five comparisons for each of six stubs and then select among them. Every road stage is within 6.25 ns on seed 1.

Reaching 160 MHz would need about one LUT level and one connection less in each of these stages. The latency of 12 cycles leaves none to add, because the third candidate closes in cycle 9 and needs two cycles of stub selection. The checks above point at the mapper and the spread of the placement as the two causes, and neither is under the control of the RTL in this flow.

The matcher now uses 10,980 LUT4s with 10 patterns, 3% fewer than zm_final3. Four matchers take about 43,900 against the estimate of 22,000 (each part synthesized alone with `synth_ecp5 -nowidelut`: the roads about 6,000 LUT4s, the suppression and best three about 2,900 and the stub selection about 1,400).

## Area at full image scale (zm_a1 to zm_a5)

The full image of commit a88f037 packs into 63,666 of the 83,640 logic cells (76%), and the four matchers of zm_m2 take about 43,900 of them. These runs cut the matcher towards a full image at or below 75% with 10 patterns, with every road, station, comparison and output kept. They use the commands of `flow/ooc.sh` on copies of the sources in the build folder, and seeds 2 to 6 place and route the same netlist with the options of the flow.

The cells of zm_m2 were attributed by the name of the net that each cell drives, counting a CCU2C as two cells and adding four cells per carry chain (see below):

| Part | LUT4 | CCU2C | Carry chains | Logic cells |
|---|---|---|---|---|
| roads: hit maps, windows, counts, best pattern | 5,355 | 105 | 30 | 5,685 |
| suppression and best three | 1,676 | 604 | 151 | 3,488 |
| stub selection and output | 539 | 435 | 99 | 1,805 |
| total | 7,570 | 1,144 | 280 | 10,978 |

Within the roads, synthesized alone with the outputs taken after each stage, the hit maps with the held block positions took 1,519 LUT4s, the window ORs with the three count flags of every road 2,293 and the best pattern per key 2,003. Of the 1,760 window ORs of a block, 790 are distinct ORs of two or more bits, and the synthesis already merges the rest, so there was little left to share. The count flags (1,320 flip-flops, three per road) are results of the block in flight, not constants of the model, so they cannot be shared between units either.

Every carry chain costs four logic cells more than its CCU2C cells. nextpnr puts a feed-in cell in front of a chain whose carry input is a constant, and a feed-out cell behind the last cell of a chain whenever its carry output has a net, used or not. A test design with two 6-bit comparisons packs into 26 cells, of which 16 are the CCU2C, 8 the feed cells and 2 the constants. The carry outputs of the last cells are never used in the matcher, and with them removed from the netlist (a script on the JSON, then `nextpnr-ecp5 --pack-only`, outside the flow) zm_m2 packs into 10,420 cells instead of 10,980. A full-image netlist synthesized before a88f037 has 1,495 chains whose last carry output is unused, 1,142 of them in the matchers, and packed alone with the constraints of the checkout it takes 64,418 logic cells as written and 61,428 with those outputs removed.

The changes were:

- zm_a1: each road keeps a two-bit level instead of three flags (upper bit for three or four stations, lower bit for an even count of at least two). In the octet merges, whose second cycle had slack, the winner's and the runner's seconds are selected before they are compared, so four carry chains replace fourteen there. The running merge is unchanged.
- zm_a2: zm_a1 with each unit flagging the patterns at its highest level, and one priority encoder in place of three.
- zm_a3: zm_a2 with the flags of three and four stations per unit registered with the levels.
- zm_a4: zm_a3 with the flag of two stations registered as well.
- zm_a5: the octet merges of zm_a1 alone, with the roads of zm_m2.

| Run | TRELLIS_COMB | TRELLIS_FF | Seed 1, MHz | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|---|
| zm_m2 | 10,980 | 5,524 | 145.01 | 139.24 | 141.86 | 148.61 | 137.78 | 141.34 |
| zm_a1 | 10,676 | 5,081 | 141.36 | 141.12 | 144.55 | | | |
| zm_a2 | 10,416 | 5,081 | 138.81 | 145.94 | 138.83 | | | |
| zm_a3 | 10,340 | 5,169 | 140.27 | 141.70 | 142.80 | 140.37 | | |
| zm_a4 | 10,188 | 5,213 | 142.88 | 142.80 | 130.45 | 144.68 | 139.33 | 137.67 |
| zm_a5 | 10,656 | 5,521 | 146.99 | 148.43 | 144.01 | 145.45 | 141.64 | 147.32 |
| zm_p11_m2 | 11,678 | 5,660 | 144.36 | 143.33 | 144.76 | 144.43 | | |
| zm_p11_a3 | 10,919 | 5,261 | 123.08 | 141.82 | 140.77 | 139.06 | | |
| zm_p11_a5 | 11,337 | 5,657 | 145.96 | 142.11 | 145.52 | 145.71 | | |

The zm_p11_m2 row is that of the section on seeds and pattern counts, not run again. The smaller roads cost clock rate. In zm_a4 the flag of two stations, an OR over every road of the unit behind the window ORs, was the worst path on seeds 2, 5 and 6 (the hit map into `any2`, 7.0 to 7.3 ns), and the flags of zm_a3 were the worst path of seed 4 with 11 patterns (the hit map into `any4`, 7.19 ns). Computing the highest level in the next cycle instead (zm_a2) puts the OR trees, the flagging and the encoder in one cycle. The two-bit level alone (zm_a1, whose roads map to about as many LUT4s as those of zm_m2 in the full matcher) saved only flip-flops. Seed 1 of zm_p11_a3 lost 2.3 ns on one route inside the window stage of the stub selection, a stage that no change touched.

Two checks were not kept. Writing the pair of a group as one-hot selections of its best and second survivor, on zm_a3, still mapped to five LUT levels behind the suppression chain and cost 165 cells (144.11 and 138.99 MHz on seeds 1 and 2). Reducing each unit to the roads of its highest count in the window cycle, one flag per road, took 7,798 LUT4s in synthesis against 7,230 for zm_a3 and was not placed.

zm_a5 keeps the roads of zm_m2 and takes the octet merges of zm_a1. It saves 324 logic cells per matcher (3.0%), all in the suppression and best three (3,168 cells against 3,488), and routes faster than zm_m2 on five of the six seeds, 145.6 against 142.3 MHz on their mean. Its worst paths are those of zm_m2, the pairs, a count flag of the roads and the head of the stub selection:

```
Info:   clk-to-q  0.40  0.40 Source roads.score_TRELLIS_FF_Q_246.Q
Info:      setup  0.00  6.80 Source select.pair_TRELLIS_FF_Q_76.DI
Info: 2.09 ns logic, 4.71 ns routing
ERROR: Max frequency for clock 'clk': 146.99 MHz (FAIL at 160.00 MHz)
```

The RTL of the unit is now that of zm_a5. With it the four matchers take about 42,600 cells, and the full image of a88f037 would come to about 62,370 cells (74.6%). That figure is the a88f037 count less four times the saving of one matcher alone, not a run of the full image, and it holds only the units built at a88f037. The spy, playback, Ethernet and memory test units still to come are not in it, so the aim of 75% with every unit is not met.

With 11 patterns zm_a5 takes 11,337 cells against 11,678 and routes at 144.8 MHz on the mean of seeds 1 to 4, against 144.2 MHz for zm_p11_m2.

## Inside a zone region

A zone region of 42 by 46 tiles (x 2 to 43, y 2 to 47) holds 14,112 LUT4 sites without the block RAM rows. The netlists of zm_m2 and zm_a5 were placed and routed inside it, every cell constrained by a `--pre-place` script and otherwise with the options of the flow, outside the committed flow:

| Run | Region fill | Seed 1, MHz | Seed 2 |
|---|---|---|---|
| zm_m2 | 78% | 138.16 | 139.18 |
| zm_a5 | 76% | 138.24 | 144.47 |

Inside the region the worst paths are the same stages as without it (the head of the stub selection on either side of its register, the second cycle of the running merge and the pairs), at 7.18 to 7.24 ns in three of the four runs. The region cost zm_m2 6.9 MHz on seed 1 and nothing on seed 2. Two seeds per netlist do not separate the two versions there.

## Open after zm_a5

The 160 MHz target of the matcher alone is still not met. The best seed of zm_a5 reaches 148.4 MHz, and the limiting stages are those named under the open points above, with the count thresholds of the roads added: their cone from the hit map comes out with seven LUT levels where the window OR and the threshold need three, because the mapper only bounds the depth of the deepest cone (see Depth added in synthesis). The full image was not placed and routed with the new matcher, so its core clock and fill are not measured. The unit does not elaborate in Icarus 13, before or after these changes (loop indices into two-dimensional packed arrays in `match_merge`, a structure assignment pattern in `match_stubs`, unpacked array parameters in `patterns_pkg`), so no four-state run of it was made.

Two points lie outside the RTL of the unit. The feed-out cells of unused carry outputs cost 510 cells per matcher of zm_a5 (255 chains) and about 3,000 in the full image, and a step after synthesis that disconnects those outputs would save them without any change of function. The last cell of a chain then drives no carry net, and the next chain in the column still starts behind its own feed-in cell. The worst full-image path runs from the head registers of the best three into the stub selection of a distant station, and the matcher has no cycle to spare for it, since its 12 cycles are booked and the latency table of the specification has no reserve left. One more cycle between the merge and the stub selection would take that route out of the critical cycle, but it makes the matcher latency 13 and moves the strobes of every later unit by one core cycle, so the core to sram phases of the Pt lookup and the latency derivation would have to be redone. That needs a change of the plan first.
