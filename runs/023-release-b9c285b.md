# Release run at b9c285b: 26 instruments, grade 8 closed, grade 7 not closed

`python3 flow/release.py --jobs 4 --pnr-limit 5400` (the command behind
`make release`, with each place and route limited to 90 minutes instead of
3 hours) was run from a clean clone of b9c285b with an empty build folder,
while `.ci/run` ran beside it. b9c285b is the first 26-instrument product
build with refills across ladders, the SRAM arbiter's fixed grant order,
the 17-bit latency stamp, the publisher's timing rewrite, the arbiters'
line-status copies and the engine's compare copy of the command tick. The
run took 53 minutes, and no place and route reached its limit. Its summary
ended with grade 8 closed, grade 7 not closed and line coverage failed. The
figures are from `flow/report.py pnr` on each run's log and from the
release's logs.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 101.65 | 105.11 | 104.70 | 100.56 | 91.40 | 85.67 | **82.12** | 91.97 |
| feed_rxc[0..3], worst | 125 | 159.62 | 160.46 | 155.81 | 154.82 | 138.31 | 137.48 | 127.23 | 140.73 |
| sram_core_clk | 125 | 137.49 | 143.25 | 138.14 | 136.48 | **119.27** | 128.57 | 130.12 | 126.34 |
| target_clk[8] (tx_clk) | 125 | 171.94 | 163.48 | 173.91 | 165.04 | **117.83** | **121.67** | 149.01 | 149.16 |
| usb_clkout | 60 | 85.25 | 80.89 | 91.27 | 90.29 | 75.98 | 72.78 | 79.68 | 67.14 |
| Router1 time (s) | | 1,753 | 1,661 | 2,107 | 1,539 | 1,833 | 1,865 | 1,420 | 1,777 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Outcome | | met, bitstream | met, bitstream | met, bitstream | met, bitstream | not met | not met | not met | met, bitstream |

Grade 8 meets every clock on all four seeds, with at least 7.3 % on
book_clk (seed 4). Grade 7 meets every clock on seed 4 only, so it is not
closed: the committed seed and one other must meet. Packing gives 63,061
and 63,162 comb cells of 83,640, 35,643 and 35,699 flip-flops, 179 of 208
EBRs, 8 multipliers and 121 I/O on grades 8 and 7. The LPF digest is
identical on all eight runs.

## Cause

Each grade-7 miss is a long route, and three of the four paths changed
place from seed to seed.

```
G7 s1 tx_clk   u_pub.u_tx.word_load (42,21) -> word_shift LSR (115,84)         6.67 ns routing, 8.49 ns
G7 s1 sram_clk g_dq[29] capture -> read_word -> engine 0's response RAM (54,71)  7.68 ns routing, 8.38 ns
G7 s2 tx_clk   bridge reg_addr -> u_tx.read_select decode -> dst_mac CE          6.72 ns routing, 8.22 ns
G7 s3 book_clk u_pub.g_store[3] EBR DOB17 (120,22) -> reader merged (48,69)      6.80 ns routing, 12.18 ns
```

The record store's EBR output into the reader also sets book_clk on
grade 7 seed 2 and grade 8 seed 4: the 26-instrument floorplan leaves the
right-edge EBR sites free, and the placer puts record stores there, across
the device from the reader. The engine's command register into the cache
lookup, which set grade 7's book_clk on every seed of the publisher run
(runs/022), no longer appears; grade 7's book_clk keeps 9.7 % on seed 1 and
10.4 % on seed 4. The next fixes are a register beside each record store's
EBR, registered copies of the packetizer's load beside its shift register,
a registered register-bus decode in the packetizer, and a register between
the SRAM capture and the response RAMs if the SRAM round trip has room for
its cycle.

## Crossings, routed checks and simulations

- `make cdc`: complete on both grades.
- `make crossings`, seed by seed: every pair within one period of the faster
  clock on all eight runs, least slack 4.40 ns on grade 8 and 3.83 ns on
  grade 7; both SRAM crossings together 3.55 to 4.53 ns against 10.67 ns on
  grade 8 and 4.60 to 5.54 ns against 12.00 ns on grade 7.
- Routed checks: pad registers match their I/O cells, every clock is on
  its network, and hold within each clock passes on all eight runs. The
  least hold margin with the assumed 0.30 ns skew is 26 ps on grade 8 and
  71 ps on grade 7.
- `make equiv`: rx_mac, pub_fifo and pub_tx proven against their source
  before ce651cb.
- Long sessions: 28 of 28 pass, with no listed miss. Every sparse-ladder
  session, the 4 ms ones on both segments included, keeps 6 cycles of hold
  and service with main maxima of 232.0 ns on grade 8 and 260.0 ns on
  grade 7 at 3.699 million messages a second on each segment.
  `flood_sram_path_long` reaches 15 cycles and 328.0 ns, and its `_g7`
  entry 368.0 ns. `arbiter_no_hold` and its `_g7` entry pass.
- Line coverage: 98.3 % (3,271 of 3,327 lines), but the run failed,
  because the two listed-miss unit testbenches stop before Verilator writes
  their coverage files. flow/coverage.py now leaves listed misses out by
  name (a later commit).
- Netlist smoke test: `mixed_short` on the grade-8 netlist at 26 slots
  passes, 32 published datagrams and 52 register responses equal to the
  RTL run.

The placement of grade 7 seed 1 is runs/023-g7-s26-placement-seed1.png,
with the legend of flow/placement_png.py.
