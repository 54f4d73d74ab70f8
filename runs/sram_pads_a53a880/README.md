# SRAM launch registers beside the pads, commits c388a52 to a53a880

These runs tried to bring the paths into the falling-edge SRAM address, CE# and WE# registers of the I/O cells inside half a period of the sram clock (3.125 ns), and to register the delay limit flags before their OR. None of them gave a full-image layout, so commit cf9c193 returns `sram_io` and `sram_port` to the RTL of 4da22b7 and keeps only the check of the falling-edge registers (`runs/full_4da22b7/README.md`).

```
make bringup BUILD=B                       (bring-up image, four seeds)
make synth seeds BUILD=B                   (full image)
BUILD=B flow/pnr.sh SEED                   (single seeds of the variants)
```

## Changes tried

| Commit or variant | Change against 4da22b7 |
|---|---|
| c388a52 | each delay limit flag registered alone before the OR that forms `trim_limit` |
| 7e6f2c1 | c388a52, and the command of each address, CE# and WE# pad registered in the logic tile beside it (`BEL` sites), the I/O registers loading from them |
| 5411c52 | 7e6f2c1 with the CE# and WE# tile registers fed by the command as it comes, with no inverter in front |
| a53a880 | 5411c52 with the write flag loading with the command's valid, as the address does |
| X | a53a880 without sites for the CE# and WE# registers |
| W | X without the registered limit flags |
| X2 | X with a write flag of each port's own |
| a53a880, flags apart | a53a880 with the maintenance's write flag kept as one register per port |

## Results

| Run | Image, seeds | Outcome |
|---|---|---|
| c388a52 | bring-up, 1 7 19 42 | every clock and check of that time met on all four seeds; sram capture to sram 1.400 ns (`runs/bringup_c388a52/README.md`) |
| c388a52 | full, 1 7 19 42 | strict legalisation did not end on any seed within an hour; stopped |
| 7e6f2c1 | bring-up, 1 7 42 | address 1.315 ns, CE# 1.60 to 2.11 ns, WE# 2.80 to 3.02 ns into the falling-edge registers; sram 156.69 and 158.28 MHz on seeds 7 and 42 through the AND and inverter in front of the WE# register (6.32 to 6.38 ns); seed 19 did not leave strict legalisation |
| 5411c52 | bring-up, 1 | WE# of SRAM B 5.350 ns: its register left its site |
| a53a880 | bring-up, 1 7 19 42 | address 1.315 to 1.349 ns, CE# 1.81 to 1.83 ns, WE# of SRAM B 4.65 to 5.50 ns; sram 159.18 MHz on seed 7 |
| a53a880 | full, 1 7 19 42 | nextpnr aborted on every seed at the first iteration of the annealing refinement |
| X | bring-up, 1 7 19 42 | only WE# of SRAM B over its bound (5.09 to 5.48 ns), and the sram clock at 158.50 MHz on seed 42 |
| X | full, 1 7 | nextpnr aborted on both seeds as for a53a880 |
| W | full, 1 7 | seed 7 aborted as for a53a880; seed 1 was stopped with the others while in strict legalisation |
| X2 | bring-up and full | stopped before a result, once X had aborted |
| a53a880, flags apart | bring-up, 1 | WE# of SRAM B 4.536 ns, and the sram clock at 159.46 MHz |

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 3936, wirelen = 595992
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
```

## Causes found

A register with a `BEL` site whose data comes from a LUT is packed with that LUT, and the placer then places the pair by the LUT, whose name decides its floorplan region. Both ports' write registers take one LUT output, because the maintenance gives both ports the same write flag, and nextpnr paired that LUT, named in port A's hierarchy, with SRAM B's register, which then landed in the `sram_a` region (X14/Y16, X15/Y13) far from its pad. The CE# and WE# registers of 7e6f2c1, each fed by an inverter of its own, lost their sites the same way. The address registers kept their sites on every seed of the bring-up image. The assertion of the full image comes with the address sites (X aborts without the CE# and WE# sites), at a fill of 90.9% of the logic cells, and was not traced further. Whether the registered limit flags cause the legalisation that did not end on c388a52 was not established, since W did not finish either.

## Not checked

No variant of the full image was routed, so none of these changes has a full-image timing figure. The bring-up runs of 7e6f2c1 and X were not packed with ecppack.
