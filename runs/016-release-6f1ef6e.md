# Release run at 6f1ef6e: grade 8 met on seed 2 only, grade 7 not closed

`make release JOBS=3` was run from a clean clone of 6f1ef6e with an empty
build folder. It synthesized both grades (60,071 comb cells, 34,019
flip-flops, 163 EBRs, 8 multipliers, 121 I/O after packing), placed and
routed seeds 1 to 4 of each grade with the engine floorplan side by side,
and ran the long sessions, line coverage and the netlist smoke test beside
them. Each place and route had a limit of 10,800 s. The figures below are
from `flow/report.py pnr` on each run's log and report.json and from the
release's own summary.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 78.125 | 87.50 | 94.26 | 93.01 | 91.20 | 83.70 | 82.30 | (52.35) | 79.11 |
| feed_rxc[0] | 125 | 180.93 | 181.75 | 184.03 | 175.19 | 152.84 | 157.21 | (167.67) | 157.21 |
| feed_rxc[1] | 125 | 184.57 | 181.09 | 177.40 | 168.49 | 156.47 | 149.50 | (160.05) | 142.03 |
| feed_rxc[2] | 125 | 169.84 | 175.01 | 167.76 | 167.76 | 151.42 | 149.77 | (167.67) | 154.39 |
| feed_rxc[3] | 125 | 160.31 | 175.87 | 181.00 | 161.29 | 148.81 | 146.28 | (145.22) | 135.08 |
| sram_core_clk | 125 | 138.29 | 136.44 | 133.55 | 141.46 | 119.01 | 123.92 | (83.85) | 121.18 |
| target_clk[8] (tx_clk) | 125 | 142.35 | 165.89 | 153.52 | 130.12 | 149.54 | 116.40 | (104.07) | 149.10 |
| usb_clkout | 60 | 88.28 | 90.60 | 92.06 | 89.00 | 83.67 | 82.32 | (60.72) | 79.78 |
| Router1 time (s) | | 2,471 | 2,712 | 3,588 | 7,911 | 2,743 | 4,054 | stopped | 8,599 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | no report | 0 |
| Outcome | | not met | met, bitstream | not met | not met | not met | not met | stopped | not met |

Grade 7 seed 3 was stopped by the release's time limit with 13,359 arcs
left after 9,853 s of router1; its figures in brackets are the
placement estimate, not routed delays. Both grades are not closed:
grade 8 meets every clock on seed 2 but not on the committed seed 1, and
grade 7 meets book_clk on seeds 1, 2 and 4 and misses sram_clk on every
routed seed. The LPF digest is identical on all eight runs.

## Worst paths

Every grade-8 book_clk miss starts at the one flip-flop that drives
`rst_book` (named after the arbiter's `rst` port, at (17,17)) and spends
most of its delay in routing to the far units: into decoder 0's
`live_enable` clock enables on seed 1 (11.43 ns, 10.13 ns routing, the
first hop 4.84 ns to (73,72)), into the arbiter's item enables on seed 3
(10.75 ns) and the register slice's spare enables on seed 4 (10.97 ns).
The next fix is a registered copy of the book reset in each unit, kept
apart from synthesis' register merging, so that no net spans the device.

Grade-7 sram_clk misses on the SRAM arbiter's grant into the pin
registers: a fill queue's `rd_take` through `granted`, `turnaround` and
`issue` into `sram_we_n`'s output register (8.40 ns on seed 1, 6.59 ns of
it routing) and a message queue's `rd_take` back into itself (8.07 ns on
seed 2, 8.25 ns on seed 4). tx_clk on seed 2 misses on the packetizer's
state into `mac_byte` (8.59 ns).

## Crossings, hold and simulations

- `make cdc`: 2,332 crossing arcs, 0 unlisted, on both grades.
- `make crossings`: grade 8 every clock pair within one period of the
  faster clock on all four seeds, least slack 3.46 ns (usb_clk to
  rx_clk[1]). Grade 7 fails, because seed 3 has no routed timing report;
  its three routed seeds were not judged by the release.
- Hold: no hold violation on any routed run (the check fires only between
  clocks, as `make hold-check` shows).
- Long sessions: 17 pass, 4 listed misses (`arbiter_no_hold` and the
  sparse-ladder cases on grade 7), as in the README's known issues.
- Line coverage 98.1 % against a gate of 90 %.
- Netlist smoke test: `mixed_short` on the grade-8 netlist passes.

The release's summary ends in failure: neither grade is closed and the
grade-7 crossing bounds were not judged. The placement of grade 8 seed 2
is runs/016-g8-placement-seed2.png, with the legend of
flow/placement_png.py.
