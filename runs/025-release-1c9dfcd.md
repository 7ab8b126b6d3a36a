# Release run at 1c9dfcd: grade 7 met on seed 4 only, three runs stopped

`make release` (`python3 flow/release.py --jobs 4 --slots 26`, each place
and route limited to 3 hours) was run from a clean clone of 1c9dfcd with an
empty build folder, while `.ci/run` ran beside it. 1c9dfcd adds to the
source of runs/024 the SRAM message response region, the publish FIFO's
fixed sites and the packetizer's four kept load copies. Three runs (grade 7
seed 2, grade 8 seeds 2 and 4) were still in router1 after 3,271 to 3,539 s,
with 26,708 to 121,025 wires overused and no steady fall, and were stopped
by hand after 79 minutes, so that the release could finish and report. The
netlist smoke test on grade 7 was run afterwards in the same clone with
`make netlist-sim GRADE=7 SLOTS=26`. Figures are from `flow/report.py pnr`
on each log and from the release's logs.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 98.24 | stopped | 102.54 | stopped | 94.04 | stopped | 91.66 | 85.43 |
| feed_rxc[0..3], worst | 125 | 157.80 | | 162.97 | | **123.49** | | **122.46** | 140.43 |
| sram_core_clk | 125 | 146.86 | | 146.61 | | 125.66 | | 141.12 | 134.35 |
| target_clk[8] (tx_clk) | 125 | 173.64 | | 161.11 | | 153.70 | | 150.83 | 140.90 |
| usb_clkout | 60 | 88.60 | | 87.75 | | 70.35 | | 77.83 | 68.32 |
| Router1 time (s) | | 1,568 | > 3,539 | 1,725 | > 3,383 | 2,196 | > 3,271 | 1,474 | 1,542 |
| Hold violations | | 0 | | 0 | | 0 | | 0 | 0 |
| Outcome | | met | stopped | met | stopped | not met | stopped | not met | met |

The SRAM capture path and the packetizer no longer set a clock on any
finished run. Grade 7 is not closed: seeds 1 and 3 miss a receive clock.
Packing gives 63,093 and 63,088 comb cells of 83,640, 36,270 and 36,326
flip-flops, 1,744 distributed-RAM write cells, 179 of 208 EBRs and
8 multipliers on grades 8 and 7 (seed 1 logs).

## Cause

```
G7 s1 feed_rxc[1] time_sync -> 7 LUTs (gray to binary) -> parser header entry select -> fifo_wr_entry[56]  8.10 ns
G7 s3 feed_rxc[2] time_sync -> 7 LUTs (gray to binary) -> parser header entry select -> fifo_wr_entry[54]  8.17 ns
G7 s1 sram_clk    u_fill_response write data (121,59) -> fill response EBR (31,22)                      7.96 ns, 5.63 ns routing
```

The receive paths are the conversion of the 17-bit book time from gray
code, which synthesis builds as a chain. The same path was the worst
receive path of almost every run of this release and of b9c285b (7.86 ns on
grade 7 seed 3 there). A register after the synchronizer now converts the
stamp (a later commit), and the fill response FIFO's EBRs are fixed beside
the controller.

The three stopped runs did not converge. The runs of runs/024 without the
response region routed in 1,189 to 1,451 s, and those with it in 1,267 and
1,894 s, so the region can add routing demand: 184 read-data nets of the
four response RAMs now cross the device in book_clk. This was not analysed
further.

## Crossings, routed checks and simulations

- `make crossings` on the five finished runs: every pair within its bound,
  least slack 3.78 ns (grade 7 seed 1, usb_clk to rx_clk[0]); both SRAM
  crossings together 3.12 to 3.37 ns on grade 7 against 12.00 ns, and 4.27
  and 4.50 ns on grade 8 against 10.67 ns.
- Routed checks on the five finished runs: pass (pad registers in their I/O
  cells, clock networks, hold within each clock with 0.30 ns assumed skew).
  The stopped runs have no routed report and count as failed.
- `make equiv`: pass. Long sessions: 28 of 28 pass. Line coverage: 98.3 %
  (3,282 of 3,338 lines).
- Netlist smoke test: `mixed_short` passes on the grade-8 netlist (in the
  release) and on the grade-7 netlist (afterwards), 32 published datagrams
  and 52 register responses equal to the RTL run. flow/release.py now runs
  both grades.

The placement of grade 7 seed 1 is runs/025-g7-placement-seed1.png.
