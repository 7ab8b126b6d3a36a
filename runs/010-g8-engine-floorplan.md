# Grade 8 with the engines and decoders on fixed RAM sites

The netlist of runs/006-g8-shorter-engine-decoder-paths.md (commit
84937b7, `synth_ecp5 -nowidelut`, 58,878 comb cells, 163 EBRs) was placed
and routed again with nextpnr-ecp5 0.11.1 and the options of `make pnr`
(`--placer static`, router1, `--pre-place flow/floorplan.py`,
`--pre-route flow/dump_placement.py`, no allow-fail or allow-unconstrained
option), on the tree of 54d45d6 with the changes of this work. The netlist
was not synthesized again. Two floorplans that fix the EBRs of every engine
and the EBR and multipliers of every decoder were tried, each beside the
unchanged receive-line regions. The first (A, now in flow/floorplan.py)
meets every clock on seeds 1, 2 and 3 and misses book_clk by 3.3 % on
seed 4. Its sites are given in the specification, Section 2.1.

## Cause

In runs/006 every seed failed book_clk on a chain of eight LUTs inside one
engine, with 80 % of the delay in routing, and the segment-1 engines sat
away from their decoder. Regions around the engine logic had stalled the
static placer's legaliser (runs/003-g8-first-routed.md), so this time only
the RAMs and multipliers are fixed, and the placer takes them as fixed
cells. Every run placed, and the time outside routing (loading, packing,
placement and timing analysis) was 17 to 23 minutes. The logic of each
engine gathers between its two EBR rows.

## Attempts

Both floorplans keep each engine's 30 EBRs in two EBR rows, 16 in the
upper and 14 in the lower, and put each decoder's multipliers in the DSP
row beside its engines. They differ in how the four engines share the EBR
rows, as listed below.

| Floorplan | Segment 1 (engines 2 and 3) | Segment 0 (engines 0 and 1) | Decoders |
|---|---|---|---|
| A | rows 22 and 46, side by side from columns 42 and 84 | rows 70 and 82, side by side from columns 42 and 84 | between the two engines, multipliers at columns 78 to 83 of rows 34 and 58 |
| B | columns 42 to 78, one engine above the other (rows 22 and 46, rows 70 and 82) | columns 84 to 118, stacked the same way | both in DSP row 58, between the upper and lower engine |

The results are listed below beside runs/006, which used the receive-line
regions alone on the same netlist. Each run took one core, four side by
side. The worst path is the failing or limiting book_clk path of the
routed report.

| Floorplan | Seed | book_clk (MHz) | Every clock met | Placement estimate (MHz) | Router1 (s) | Run (min) | Worst book_clk path |
|---|---|---|---|---|---|---|---|
| receive regions only (runs/006) | 1 | 82.82 | no | 64.99 in the repeat run | 1,153 | not recorded | g_eng[0] `level_op` to the `lad_urgent[12]` reset, 12.07 ns |
| receive regions only (runs/006) | 2 | 83.49 | no | not recorded | 1,144 | not recorded | g_eng[3] `level_op` to the `lad_urgent[14]` reset, 11.98 ns |
| receive regions only (runs/006) | 3 | 90.77 | no | not recorded | 1,065 | not recorded | g_eng[0] `level_op` to the `lad_urgent[19]` reset, 11.02 ns |
| receive regions only (runs/006) | 4 | 89.52 | no | not recorded | 1,019 | not recorded | g_eng[2] stage to the `lad_urgent[6]` reset, 11.17 ns |
| A | 1 | 94.91 | yes | 69.83 | 2,540 | 60 | g_eng[0] `cmd_addr` to the cache compare and `lookup_miss`, 10.54 ns |
| A | 2 | 97.10 | yes | 69.53 | 2,887 | 65 | g_eng[0] `cmd_addr` to the cache compare and `lookup_miss`, 10.30 ns |
| A | 3 | 94.72 | yes | 69.23 | 2,554 | 65 | SRAM fill-response EBR to the g_eng[3] loader, 10.56 ns |
| A | 4 | 90.65 | no, book_clk | 67.80 | 1,819 | 53 | g_eng[0] `cmd_addr` to the cache compare and `lookup_miss`, 11.03 ns |
| B | 1 | 81.24 | no, book_clk and tx_clk (109.75) | 52.54 | 6,047 | 119 | g_arb[0] book reset to the g_dec[0] accept and the register slice, 12.31 ns |
| B | 2 | 77.39 | no, book_clk, sram_clk (124.77) and tx_clk (103.41) | 53.41 | 2,922 | 69 | g_arb[0] book reset to the head select and the g_fifo[1] take, 12.92 ns |

The other clocks of floorplan A are listed below, from `flow/report.py`
on each run's log and report.json.

| Clock | Target (MHz) | A seed 1 | A seed 2 | A seed 3 | A seed 4 |
|---|---|---|---|---|---|
| feed_rxc[0] | 125 | 155.76 | 151.63 | 154.25 | 143.53 |
| feed_rxc[1] | 125 | 167.28 | 158.78 | 161.45 | 162.68 |
| feed_rxc[2] | 125 | 134.57 | 149.63 | 141.92 | 139.33 |
| feed_rxc[3] | 125 | 139.35 | 151.54 | 146.26 | 142.15 |
| sram_core_clk (sram_clk) | 125 | 147.93 | 142.94 | 150.65 | 148.24 |
| target_clk[8] (tx_clk) | 125 | 139.68 | 146.11 | 139.59 | 138.79 |
| usb_clkout | 60 | 147.49 | 145.86 | 147.54 | 149.79 |
| clk_25m | 25 | 353.23 | 337.04 | 329.71 | 335.91 |

## Worst paths

With floorplan A the flag update of runs/006 no longer limits any seed.
On seeds 1, 2 and 4 the worst path runs from engine 0's command register
beside the decoder into the carry chain of the best-level cache compare,
which the placer put at the far left of the die, and back to the
`lookup_miss` register. On seed 3 it runs from the read port of the SRAM
controller's fill-response EBR to an engine loader.

```
A seed 4: g_eng[0] cmd_addr[1] (79,78) -> (12,79) -> better_vec carry chain
          -> compare_hit[5] (11,83) -> (13,87) -> lookup_miss (56,85)
Info: 1.84 ns logic, 9.20 ns routing       (11.03 ns against 10.67 ns)
A seed 2: g_eng[0] cmd_addr[5] (76,86) -> (7,86) -> ... -> lookup_miss (53,88)
Info: 1.84 ns logic, 8.46 ns routing       (10.30 ns)
A seed 3: u_sram fill-response EBR DOA12 (120,22) -> f_rsp_valid[0] (84,57)
          -> g_eng[3] loader entry_ready (75,86)
Info: 4.46 ns logic, 6.10 ns routing       (10.56 ns)
```

Engine 0's cache compare lands below the segment-0 receive region, in the
free columns 2 to 16 of rows 79 to 91, 60 to 70 columns from the command
register. That spread is what floorplan A leaves on seed 4, and a region
or a site for that corner is the next thing to try.

Floorplan B puts both decoders in DSP row 58, away from the arbiters at
the left, and its estimate after placement was 52 to 53 MHz against 68 to
70 MHz for A. Both of its seeds fail on paths from the arbiter's book reset
across the die into the decoder, the register slice and the line FIFO, with
11.2 ns of routing, and it misses tx_clk as well. Floorplan B is not kept.

The placement picture of A seed 2 is
runs/010-g8-placement-engine-floorplan-seed2.png, drawn by
flow/placement_png.py with a legend naming the colour of every unit.

## Routing time

Router1 took 1,819 to 2,887 s on floorplan A against 1,019 to 1,153 s in
runs/006, so a full-design run now takes 53 to 65 minutes with four runs
side by side. The floorplan of runs/006 was placed and routed again on
seed 1 beside these runs. It reproduced runs/006 exactly (book_clk
82.82 MHz on the same `lad_urgent[12]` path, the same figures for every
other clock), with a placement estimate of 64.99 MHz and 1,416 s of
routing, the last part of it with fewer runs beside it. The longer routing
therefore comes with the floorplan and not with the machine.

## Hold

`make hold-check` routes two flops of tests/cases/hold whose launch clock
passes eight fabric LUTs, and nextpnr reports the hold violation:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (58,49) -> (58,48)
Info:   clk-skew -2.01 -3.45 Net  (58,49) -> (58,48)
Info:   clk-to-q  0.33 -3.12 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.55 -2.57 Net launch (58,49) -> (58,48)
Info:       hold -0.23 -2.81 Source capture_TRELLIS_FF_Q.M
```

With the delay on the capture clock instead (`DELAY_CAPTURE=1`), which is
the case that can break hold, nextpnr reports no violation and adds the
same delay to the setup path:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge capture_clk':
Info: clk-to-clk  1.44  1.44 Net  (59,49) -> (58,49)
Info:   clk-skew  2.35  3.79 Net  (59,49) -> (58,49)
```

So the check runs and prints, but the delay between two clocks that share
a fabric driver enters with the sign of a launch delay, and its skew term
takes only the last clock net. No clock of the design has a fabric driver,
and no routed log of this work contains a `clk-to-clk` or a `clk-skew`
segment, so nextpnr took the skew of the global clocks as zero on every
path it printed. Every routed report above has no hold violation
(`flow/report.py`: `hold violations 0 in the routed timing analysis`). A
hold violation within one clock was not built, so that the check fires
there is not shown.

The check was seen to fail on bad input twice. A copy of the test case
with the launch clock taken straight from the pin was routed with no
hold violation reported, and `flow/report.py hold --expect violation`
failed on its log. On an empty log `flow/report.py hold` stops with `no
routed timing analysis`.
`make hold-check` adds about 7 s to `make test`.

## Not checked

Grade 7, the 26-instrument build and the netlist smoke test were not run.
A bitstream was packed from A seed 1 with `ecppack --compress` to show that
it packs and was not kept. `make pnr` itself was not run, because its
synthesis step would have rebuilt the netlist. The floorplan's check that
every engine EBR has a site was added after these runs; it adds no
constraint, and it stopped a copy that left window group 5 without sites.
