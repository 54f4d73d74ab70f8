# Out-of-context runs of the SRAM maintenance logic

The bring-up image (`make bringup`) missed the 160 MHz sram clock on all four seeds after `sram_maintenance` was added, at 143.00 to 156.79 MHz. The worst path of seed 1 (6.38 ns, nine LUT levels) ran from the flag of a started test through the start decode, the calibration state and the `trim_done` and check nibble logic of `pt_lookup` into the calibration pass flags. The units were therefore timed alone with `flow/ooc.sh` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1, static placer) at 213 MHz, a third above the sram clock, on seed 1 and on seed 2. The seed 2 runs are the `nextpnr-ecp5` line of `flow/ooc.sh` with `--seed 2` on the netlist of the seed 1 run.

```
flow/ooc.sh sram_registers 213 OUT rtl/control/sync_bits.sv rtl/sram/sram_maintenance.sv rtl/sram/sram_registers.sv
flow/ooc.sh sram_maintenance 213 OUT rtl/control/sync_bits.sv rtl/sram/sram_maintenance.sv
flow/ooc.sh pt_lookup 213 OUT rtl/pkg/tf_pkg.sv rtl/sram/pt_lookup.sv rtl/sram/sram_port.sv STANDIN
```

As in the earlier runs of `pt_lookup` (run record `runs/ooc/path.md`), the stand-in for `sram_io` is kept outside the repository. It has plain fabric registers in place of the I/O cells and does not drive the data pins, because nextpnr cannot place a tristate buffer out of context, so the write data registers are not timed.

## Before

The RTL before the change gave 156.40 MHz on seed 1, below the 166.8 MHz in the unit document, which was taken on an earlier state of the same files (1,693 cells against 1,706 now).

```
Info:   clk-to-q  0.40  0.40 Source maintenance.calibration_started_q_LUT4_C_1_Z_LUT4_D_Z_TRELLIS_FF_CE.Q
...
Info:      setup  0.00  6.39 Source maintenance.record_pass_q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_B_LUT4_A_Z_LUT4_C_Z_LUT4_Z_31_C_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.74 ns routing
ERROR: Max frequency for clock 'clk': 156.40 MHz (FAIL at 213.00 MHz)
```

Every register of the test and calibration sequences sat behind a chain of priorities (reset flag, start, abort, trim load) in which start and abort were decoded from the mode write, the value and `busy` in the same cycle. The test and check counters were compared with the last address over all 22 bits, the error counts were compared with zero and with the saturation value, a pass flag was selected from 36 by the bit number, and the register answer decoded the address and chose from the status of both SRAMs in the cycle before the answer.

## Changes

Start and abort are decoded into registers in the cycle after the mode write, so `test_running` and `calibration_running` rise one cycle later than before and an abort acts one cycle later. The start waits count from 1 instead of 0, so the first command of a test or calibration still leaves in the same cycle as before. `mode` itself still changes in the cycle after the write. Flags that follow the counters replace the wide comparisons: `test_last` and `check_last` for the last address, a flag for the zero state of each LFSR, `error_seen` and `error_full` for the error counts, `cal_bit_last`, `cal_tap_first`, and two flags for the APPLY wait. The reset flag that marks a test or calibration cut by a reset and `trim_load` no longer sit in the priority chains. `trim_load` can stay out because `sram_registers` refuses it during a test or calibration.

In the calibration the expected word is counted from the read valid of the ports and compared a cycle later. The misses are folded into the pass flags one cycle after that, and the flags are shifted out one bit per cycle while the runs are recorded. Each tap therefore takes two cycles more, 256 cycles in all, against about 81,000 for the whole search. The run records are updated in a stage of their own, and the trim placement takes two stages, the cases and candidates first and the choice second, so the toggle now flips in the fourth cycle of APPLY and the held trims still go back 64 cycles after it. `cal_settle` is now cleared at every start. Before, a calibration aborted during the APPLY wait left it set, and the next calibration could end as passed without flipping the toggle.

`maint_enable` comes from a register. It rises one cycle after the mode leaves 0, and its count starts at 6, so it still falls seven cycles after the mode returns to 0. `sram_port` gives `trim_done` from a register set in the same cycle as its state, and copies `trim_search` and `search_tap`, which are read only after the eight load cycles. In `pt_lookup` the check nibble and the tag are registered before the compare, so `check_error` and `check_error_count` follow a mismatch one cycle later, and the count saturates on the carry out of one 33-bit sum.

`sram_registers` registers one flag per register and the read selections in the cycle of `target_valid`, since the address and data are held from then on. Every register answer still comes two cycles after `target_valid`. The read data is sampled one cycle earlier than before, and the error bit of `test_status` follows the count one cycle late.

## Results

LUT cells are TRELLIS_COMB, which includes the carry cells and the 18 distributed RAM cells of the run records. "Seed 1" and "seed 2" are the final Fmax lines of the two runs.

| Unit | RTL | TRELLIS_COMB | TRELLIS_FF | Seed 1, MHz | Seed 2, MHz |
|---|---|---|---|---|---|
| `sram_registers` with `sram_maintenance` | before | 1,706 | 1,085 | 156.40 | 176.68 |
| `sram_registers` with `sram_maintenance` | after | 1,672 | 1,278 | 244.50 | 235.29 |
| `sram_maintenance` | before | 1,420 | 1,038 | 195.92 | 194.36 |
| `sram_maintenance` | after | 1,369 | 1,160 | 232.07 | 249.19 |
| `pt_lookup`, sram clock | before | 958 | 1,011 | 239.92 | 228.68 |
| `pt_lookup`, sram clock | after | 912 | 1,039 | 233.86 | 229.52 |
| `pt_lookup`, core clock | before | | | 193.87 | 178.13 |
| `pt_lookup`, core clock | after | | | 198.61 | 192.53 |

The core clock of `pt_lookup` is held to the 213 MHz of the sram side by the script, so those runs exit with status 2, as before. The sram clock of `pt_lookup` is 6 MHz below the run before the change on seed 1 and 1 MHz above it on seed 2. Its worst path is now the check count, from `check_failed_q` through the 33-bit carry chain (4.28 ns, half of it logic). The 262.3 MHz in the unit document predates the check nibble and the search tap input and was not reached by either run.

The worst path of `sram_registers` after the change has four LUT levels, three quarters of it routing:

```
Info:   clk-to-q  0.40  0.40 Source maintenance.check_valid_LUT4_C_Z_TRELLIS_FF_CE_1_Q_LUT4_D_1_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
...
Info:      setup  0.00  4.09 Source maintenance.cal_bit_TRELLIS_FF_Q_3.CE
Info: 1.12 ns logic, 2.97 ns routing
Info: Max frequency for clock 'clk': 244.50 MHz (PASS at 213.00 MHz)
```

## Bring-up image

The bring-up image of the working tree with the final RTL was synthesized and placed and routed on seed 1 only (`make synth IMAGE=bringup BUILD=B`, then `BUILD=B flow/pnr.sh 1`). It took 572 s and met the sram clock at 168.75 MHz against 159.62 MHz for a run of an intermediate state, which differed from the final RTL in the check nibble registers of `pt_lookup` only. In that run the worst sram path came from the SRAM B read data register beside its pad, with 5.24 ns of routing to the check nibble compare:

```
Info:   clk-to-q  0.40  0.40 Source lookup.port_b.io.dq_read_q_TRELLIS_FF_Q.Q
Info:    routing  5.24  5.63 Net maint_read_data[35] (2,83) -> (42,16)
...
Info:      setup  0.00  6.26 Source lookup.check_failed_TRELLIS_FF_DI.DI
```

With the registers in front of the compare, the worst sram path of seed 1 is the half-cycle path from the sram reset to the OE# register of `sram_io` (2.96 ns of 3.125 ns), and the clocks from the same PLL all pass. The same run misses the control clock at 105.78 MHz, on a path of the register bus (9.45 ns, from `address_q` to `bus_read_data`), which this change does not touch. Seeds 7, 19 and 42 and `flow/release.sh` were not run, so the four-seed figures of the bring-up image are not known after the change.

## Failures on the way

With the start decoded a cycle later and the waits still counting from 0, `sram.access.words` of the block benches failed with a write data hold violation in both SRAM models: the sram reset that the bench applies 300 cycles into a test then fell on the data edge of a write. The same reset a cycle away passes, so the write path of `sram_port` and `sram_io` can break the hold time of a write that a reset cuts. The waits now start at 1, and the bench passes again, but the hazard remains for a reset at that point of a write.

Taking the word read data from the registered copy in `sram_maintenance` made word reads answer one cycle later, and `tb_memory_test` waits at most 10 cycles for them, so seven tests of `sram` and `sram_late` failed. That change was taken out again.

## Not checked

Each unit was timed alone, so no out-of-context run bounds the paths between `sram_registers` and `pt_lookup`, such as the read data into the memory test check and the word reads. Only the seed 1 run of the bring-up image covers them.
