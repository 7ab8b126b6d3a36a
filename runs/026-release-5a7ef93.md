# Release run at 5a7ef93: release 1.1, both grades closed at 26 instruments

`python3 flow/release.py --jobs 4 --slots 26 --pnr-limit 4800` (the command
behind `make release`, with each place and route limited to 80 minutes
instead of 3 hours, so that the run ended within the working session) was
run from a clean clone of 5a7ef93 with an empty build folder, while
`.ci/run` ran beside it for its first 18 minutes. 5a7ef93 adds to 1c9dfcd
(runs/025) the registered stamp conversion of the receive lines and the
fill response FIFO's fixed sites. The run took 88 minutes. Two runs reached
the limit in router1 and count as not met. Figures are from `flow/report.py
pnr` on each log and from the release's logs.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 106.22 | 100.08 | stopped | 104.40 | 89.59 | 86.92 | 90.12 | stopped |
| feed_rxc[0..3], worst | 125 | 150.63 | 140.75 | | 159.97 | 129.25 | 135.28 | **113.95** | |
| sram_core_clk | 125 | 152.81 | 155.13 | | 155.84 | 132.75 | 137.61 | 135.17 | |
| target_clk[8] (tx_clk) | 125 | 156.79 | 160.33 | | 165.29 | 135.30 | 129.43 | 150.44 | |
| usb_clkout | 60 | 81.35 | 83.54 | | 80.66 | 72.73 | 75.65 | 75.87 | |
| Router1 time (s) | | 2,578 | 1,901 | > 4,054 | 3,081 | 3,452 | 2,276 | 2,271 | > 4,096 |
| Hold violations | | 0 | 0 | | 0 | 0 | 0 | 0 | |
| Outcome | | met, bitstream | met, bitstream | stopped | met, bitstream | met, bitstream | met, bitstream | not met | stopped |

Both grades are closed: the committed seed 1 and at least one other meet
every clock, with a bitstream, on each grade. Grade 7 seed 1 keeps 7.5 % on
book_clk, 6.2 % on sram_clk and 8.2 % on tx_clk, and 3.4 % on the worst
receive clock. The stopped runs had 10,121 (grade 8 seed 3) and 47,154
(grade 7 seed 4) wires overused when the limit ended them. Packing gives
63,192 and 63,263 comb cells of 83,640, 36,338 and 36,394 flip-flops,
1,744 distributed-RAM write cells, 179 of 208 EBRs, 8 multipliers and 121
I/O on grades 8 and 7. The LPF digest is identical on all eight runs.

## Cause of the miss

```
G7 s3 feed_rxc[2] g_rx[2].u_rx.time_sync (16,30) -> 8 LUTs -> stamp register (18,30)   8.78 ns, 6.65 ns routing
```

Synthesis built the registered gray-to-binary conversion as a chain of
eight LUTs, so the register removed only the parser's entry select from the
path. The same chain gives the worst receive path of grade 7 seed 1
(7.74 ns). A later commit builds the conversion from parity LUT instances,
three deep; it was placed and routed separately and is not part of this
release.

## Crossings, routed checks and simulations

- `make cdc`: complete on both grades.
- `make crossings`, seed by seed on the six finished runs: every pair within
  its bound, least slack 4.21 ns on grade 8 (seed 2, sram_clk to book_clk)
  and 4.31 ns on grade 7 (seed 3); both SRAM crossings together 4.60 to
  5.28 ns against 10.67 ns on grade 8 and 4.57 to 5.21 ns against 12.00 ns
  on grade 7.
- Routed checks on the six finished runs: pad registers in their I/O cells,
  every clock on its network and hold within each clock pass. The least
  hold margin with the assumed 0.30 ns skew is 26 ps on grade 8 and 71 ps on
  grade 7. The stopped runs have no routed report and fail these checks.
- `make equiv`: rx_mac, pub_fifo and pub_tx proven against their source
  before ce651cb.
- Long sessions: 28 of 28 pass.
- Line coverage: 98.3 % (3,284 of 3,340 lines), gate 90 %.
- Netlist smoke test: `mixed_short` passes on the grade-8 and the grade-7
  netlist, 32 published datagrams and 52 register responses equal to the
  RTL run on each.

The placement of grade 7 seed 1 is runs/026-g7-placement-seed1.png, with
the legend of flow/placement_png.py.
