# Release run at f679b13: both grades closed on all four seeds

`make release JOBS=3` was run from a clean clone of f679b13 with an empty
build folder. It synthesized both grades, placed and routed seeds 1 to 4
of each grade with the engine floorplan side by side, and ran the long
sessions, line coverage and the netlist smoke test beside them. Each place
and route had a limit of 10,800 s. The whole release took about 50
minutes. The figures below are from `flow/report.py pnr` on each run's
log and report.json and from the release's own summary, which ended with
every item passing.

The change against the release of 6f1ef6e (runs/016) is commit f679b13:
each book unit takes its own registered copy of `rst_book` (twenty
copies, kept apart in synthesis), the SRAM FIFOs select the next head
between two settled distributed-RAM reads, and grade 7's SRAM controller
registers each access once between the grant and the pin registers.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 78.125 | 105.79 | 102.60 | 100.53 | 102.39 | 88.63 | 86.39 | 85.35 | 88.79 |
| feed_rxc[0] | 125 | 176.62 | 150.20 | 175.13 | 158.03 | 155.55 | 161.89 | 140.75 | 157.70 |
| feed_rxc[1] | 125 | 177.24 | 174.55 | 181.82 | 178.79 | 148.17 | 148.19 | 150.90 | 148.43 |
| feed_rxc[2] | 125 | 182.98 | 183.55 | 180.02 | 183.65 | 143.74 | 155.86 | 150.97 | 150.42 |
| feed_rxc[3] | 125 | 169.58 | 177.12 | 180.90 | 167.39 | 152.51 | 142.15 | 142.29 | 154.54 |
| sram_core_clk | 125 | 143.39 | 144.47 | 145.10 | 143.37 | 125.87 | 135.39 | 134.08 | 128.34 |
| target_clk[8] (tx_clk) | 125 | 171.20 | 163.64 | 157.18 | 156.27 | 153.94 | 126.65 | 146.26 | 135.06 |
| usb_clkout | 60 | 93.18 | 94.05 | 93.98 | 100.68 | 81.97 | 74.11 | 85.38 | 86.80 |
| Router1 time (s) | | 1,086 | 1,178 | 1,214 | 1,220 | 1,105 | 1,103 | 1,359 | 1,262 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Outcome | | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream | met, bitstream |

Both grades are closed: every clock meets its target on the committed
seed 1 and on seeds 2, 3 and 4, and ecppack wrote each bitstream. The LPF
digest is identical on all eight runs. Packing gives 60,096 comb cells
(grade 8) and 60,113 (grade 7) of 83,640, 34,042 and 34,098 flip-flops,
163 of 208 EBRs, 8 multipliers and 121 I/O. Router1 took 1,086 to 1,359 s,
against 2,471 to 8,599 s with the single reset net of 6f1ef6e.

## Worst paths

| Run | Clock | Delay | Path |
|---|---|---|---|
| G8 s3 | book_clk | 9.95 ns, 7.46 ns routing, 10 LUTs | the publish FIFO's synchronized read pointer into the reader's `dirty` flags |
| G8 s1 | book_clk | 9.45 ns, 7.80 ns routing, 7 LUTs | engine 0's `applied` into its `cmd_ready` |
| G7 s3 | book_clk | 11.72 ns, 8.84 ns routing, 10 LUTs | the publish FIFO's synchronized read pointer into the reader's `dirty` flags |
| G7 s1 | sram_core_clk | 7.95 ns, 6.03 ns routing, 7 LUTs | a message queue's head write bit through the read priority into another queue's grant |
| G7 s4 | sram_core_clk | 7.79 ns, 5.88 ns routing, 7 LUTs | a fill queue's grant into another fill queue's grant |
| G7 s2 | tx_clk | 7.90 ns, 7.02 ns routing, 2 LUTs | the packetizer's state into `mac_byte` |

No worst path within one clock starts at `rst_book` or one of its copies
on any run; they appear only among the cross-domain paths, which are
bounded below. The grade-7 SRAM arbiter's grant loop keeps 0.05 ns on
seed 1.

## Crossings, hold and simulations

- `make cdc`: 2,332 crossing arcs, 0 unlisted, on both grades.
- `make crossings`: every clock pair within one period of the faster
  clock on all four seeds of both grades; least slack 4.02 ns on grade 8
  and 3.55 ns on grade 7, both from usb_clk to rx_clk[0].
- Hold: no hold violation on any run (the check fires only between
  clocks, as `make hold-check` shows).
- Long sessions: 17 pass, 4 listed misses (`arbiter_no_hold` on both
  grades, `sparse_two_ladders_g7`, `sparse_three_ladders_g7`). Main
  maxima 338.6 ns on grade 8 (`flood_sram_path_long`) and 404.3 ns on
  grade 7 (`flood_sram_path_long_g7`, 391.9 ns before the grade-7 issue
  register).
- Line coverage 98.1 % (3,177 of 3,237 lines) against a gate of 90 %.
- Netlist smoke test: `mixed_short` on the grade-8 netlist passes, 29
  published datagrams and 52 register responses equal to the RTL run.

The placement of grade 8 seed 1 is runs/017-g8-placement-seed1.png, with
the legend of flow/placement_png.py.
