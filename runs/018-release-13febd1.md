# Release run at 13febd1: grade 7 at 83.33 MHz, both grades closed on all four seeds

`make release JOBS=3` was run from a clean clone of 13febd1 with an empty
build folder. 13febd1 raises grade 7's book clock from 78.125 MHz to
750 MHz / 9 = 83.33 MHz, the highest PLL step below the 85.35 to 88.79 MHz
that the routed grade-7 design reached in the release of f679b13
(runs/017); the RTL is otherwise that of f679b13. The release synthesized
both grades, placed and routed seeds 1 to 4 of each with the engine
floorplan, judged each seed's crossings on its own, and ran the long
sessions, line coverage and the netlist smoke test beside them. It took
about 40 minutes, and its summary ended with every item passing. The
figures are from `flow/report.py pnr` on each run's log and report.json
and from the release's summary and logs.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 105.79 | 102.60 | 100.53 | 102.39 | 88.63 | 86.39 | 85.35 | 88.79 |
| feed_rxc[0] | 125 | 176.62 | 150.20 | 175.13 | 158.03 | 155.55 | 161.89 | 140.75 | 157.70 |
| feed_rxc[1] | 125 | 177.24 | 174.55 | 181.82 | 178.79 | 148.17 | 148.19 | 150.90 | 148.43 |
| feed_rxc[2] | 125 | 182.98 | 183.55 | 180.02 | 183.65 | 143.74 | 155.86 | 150.97 | 150.42 |
| feed_rxc[3] | 125 | 169.58 | 177.12 | 180.90 | 167.39 | 152.51 | 142.15 | 142.29 | 154.54 |
| sram_core_clk | 125 | 143.39 | 144.47 | 145.10 | 143.37 | 125.87 | 135.39 | 134.08 | 128.34 |
| target_clk[8] (tx_clk) | 125 | 171.20 | 163.64 | 157.18 | 156.27 | 153.94 | 126.65 | 146.26 | 135.06 |
| usb_clkout | 60 | 93.18 | 94.05 | 93.98 | 100.68 | 81.97 | 74.11 | 85.38 | 86.80 |
| Router1 time (s) | | 1,206 | 1,275 | 1,336 | 1,239 | 1,230 | 1,227 | 1,373 | 1,349 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Outcome | | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream |

Every clock meets its target on all four seeds of both grades, and
ecppack wrote each bitstream. The LPF digest is identical on all eight
runs. Every routed delay equals that of the same seed in runs/017: the
new PLL changes only the book clock's target, and router1 made the same
choices, so grade 7's book_clk keeps 2.4 % (seed 3, 85.35 MHz) to 6.5 %
above 83.33 MHz. The worst paths are those of runs/017. Packing gives
60,096 and 60,113 comb cells of 83,640, 34,042 and 34,098 flip-flops,
163 of 208 EBRs, 8 multipliers and 121 I/O on grades 8 and 7.

## Crossings, hold and simulations

- `make cdc`: 2,332 crossing arcs, 0 unlisted, on both grades.
- `make crossings`, seed by seed: every clock pair within one period of
  the faster clock on all four seeds of both grades; least slack 4.02 ns
  on grade 8 and 3.55 ns on grade 7, both from usb_clk to rx_clk[0].
- Hold: no hold violation on any run.
- Long sessions: 17 pass, 4 listed misses. Main maxima 338.6 ns on
  grade 8 (`flood_sram_path_long`) and 380.0 ns on grade 7
  (`flood_sram_path_long_g7`, 404.3 ns at 78.125 MHz in runs/017).
  `sparse_top_removal_g7` 260.0 ns (276.8 ns before). The misses:
  `arbiter_no_hold` on both grades (the checker's reused-number timing),
  `sparse_two_ladders_g7` (22 cycles of hold and service, no main
  message above 600 ns, maximum 445.3 ns) and `sparse_three_ladders_g7`
  (51 cycles, 438 main messages above 600 ns, maximum 1,389.8 ns).
- Line coverage 98.1 % (3,177 of 3,237 lines) against a gate of 90 %.
- Netlist smoke test: `mixed_short` on the grade-8 netlist passes, 29
  published datagrams and 52 register responses equal to the RTL run.

The placement of grade 7 seed 1 is runs/018-g7-placement-seed1.png, with
the legend of flow/placement_png.py.
