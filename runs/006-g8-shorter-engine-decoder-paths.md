# Grade 8 after shortening the engine and decoder paths

The netlist of commit 84937b7 adds, to the netlist of
runs/005-g8-four-seeds.md, the loader's registered in-range bit and
shorter scan enables, the refill's registered response match with
one-hot state registers, and the decoder's table-store port chosen from
flip-flops. It was synthesized with `synth_ecp5 -nowidelut` (58,878 comb
cells, 33,494 flip-flops, 163 EBRs, 8 multipliers) and placed and routed
with `make pnr SEED=n` as in runs/005. Every clock but book_clk meets its
target on all four seeds, so nextpnr ended with an error and no bitstream
was written.

## Clocks

The routed figures are listed below, from `flow/report.py` on each run's
log and report.json, beside book_clk of runs/005.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| book_clk | 93.75 | 82.82 | 83.49 | 90.77 | 89.52 |
| book_clk in runs/005 | 93.75 | 89.53 | 88.33 | 86.18 | 85.14 |
| feed_rxc[0] | 125 | 140.47 | 147.60 | 139.94 | 151.52 |
| feed_rxc[1] | 125 | 149.86 | 155.38 | 155.76 | 143.37 |
| feed_rxc[2] | 125 | 151.49 | 151.19 | 149.45 | 144.86 |
| feed_rxc[3] | 125 | 136.61 | 152.79 | 132.77 | 126.74 |
| sram_core_clk (sram_clk) | 125 | 140.08 | 132.14 | 133.94 | 145.69 |
| target_clk[8] (tx_clk) | 125 | 136.63 | 146.37 | 139.66 | 143.99 |
| usb_clkout | 60 | 152.42 | 155.50 | 149.30 | 176.80 |
| Router1 time (s) | | 1,153 | 1,144 | 1,065 | 1,019 |

The best seed rose from 89.53 to 90.77 MHz (worst slack -0.35 ns), but
two seeds fell, so the change did not close the gap.

## Worst book_clk path

All four seeds now fail on one path, in a different engine each time:
the command's stage register through the refill's `free` and install
decision into the synchronous reset of the per-ladder `lad_urgent` and
`lad_need` flags. Eight LUTs lie on it, and the flags of the 24 ladders
are spread over the engine.

```
seed 3: g_eng[0] level_op (37,88) -> u_refill free, free_last (78,90) -> (40,91)
        -> lad_need / lad_urgent reset term (30,91) -> lad_urgent[19] LSR (51,68)
Info: 2.12 ns logic, 8.90 ns routing        (11.02 ns against 10.67 ns)
seed 1: g_eng[0] level_op -> ... -> lad_urgent[12] LSR      12.07 ns
seed 2: g_eng[3] level_op -> ... -> lad_urgent[14] LSR      11.98 ns
seed 4: g_eng[2] stage    -> ... -> lad_urgent[6]  LSR      11.17 ns
```

The same path limits the engine alone on seed 2 of
`make ooc UNIT=ladder_engine FREQ=125` (123.2 MHz). The refill's
install decision follows the engine's stage in the same cycle, and
Yosys folds every zeroing condition of the flags into their synchronous
reset.

## Timing-driven ripup

The netlist of runs/005-g8-four-seeds.md was also routed with nextpnr's
`--tmg-ripup` on seeds 1 and 2. Seed 2 finished after 5,103 s of
routing (1,259 s without the option) with book_clk at 88.33 MHz and the
same worst path as without it, so the option gained nothing there. Seed 1
was still routing after 5,300 s and was stopped. The option is not used.

## What follows

The refill's permission to install has to come from a register (decided
a cycle ahead from the stage), so that the flag updates start at
flip-flops. The placement picture of seed 3 is
runs/006-g8-placement-seed3.png, coloured as in
runs/003-g8-first-routed.md.

## Not checked

Hold, grade 7 and the 26-instrument build were not run.
