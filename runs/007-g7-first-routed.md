# Grade 7 first routed: book_clk met on two seeds, the 125 MHz domains short

The RTL of commit 54d45d6 (the same RTL as the grade-8 run of
runs/006-g8-shorter-engine-decoder-paths.md) was synthesized with
`make synth GRADE=7`, which selects the grade-7 PLL (book_clk 78.125 MHz
from a 625 MHz VCO, sram_clk 625 / 5). It was placed and routed with
`make pnr GRADE=7 SEED=n` on seeds 1 to 4 (nextpnr-ecp5 0.11.1,
`--speed 7`, `--placer static`, router1, the receive-line floorplan, the
LPF of grade 8 unchanged). No seed meets every clock, so nextpnr ended
with an error and no bitstream was written. Packing gives the figures of
runs/006 (58,878 comb cells, 33,494 flip-flops, 163 EBRs).

## Clocks

The routed figures are listed below, from `flow/report.py` on each run's
log and report.json.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| book_clk | 78.125 | 82.54 | 73.76 | 81.84 | 72.50 |
| feed_rxc[0] | 125 | 126.34 | 126.29 | 130.72 | 125.34 |
| feed_rxc[1] | 125 | 134.97 | 124.35 | 125.99 | 131.91 |
| feed_rxc[2] | 125 | 134.54 | 123.05 | 129.50 | 121.85 |
| feed_rxc[3] | 125 | 120.92 | 115.00 | 123.41 | 116.25 |
| sram_core_clk (sram_clk) | 125 | 122.55 | 111.05 | 118.26 | 126.31 |
| target_clk[8] (tx_clk) | 125 | 123.92 | 124.98 | 118.60 | 127.84 |
| usb_clkout | 60 | 137.34 | 137.25 | 144.82 | 131.63 |
| Router1 time (s) | | 2,136 | 1,801 | 1,919 | 1,929 |

## Worst paths

On seeds 2 and 4 book_clk fails on the path of runs/006, an engine's
stage register through the refill's free and install logic into the
synchronous reset of `lad_need` and `lad_urgent`. Seeds 1 and 3 meet
78.125 MHz with 5 % and 4.8 % to spare.

The 125 MHz domains fail on paths that had room on grade 8:

| Clock | Path | Delay |
|---|---|---|
| feed_rxc[0..3] | the register bus's held address into the receive registers' read multiplexer and `reg_rdata` | 8.0 to 8.7 ns, 2.1 to 2.3 ns logic |
| feed_rxc[1] (seed 2) | rx_mac's write-enable state through `ring_overflow` and `commit_next` into `issue` | 8.04 ns, 1.92 ns logic |
| sram_clk (seeds 2, 3, 4) | the controller's reset register to the synchronous reset of the DQ I/O cells, across the die | 7.4 to 8.4 ns of routing |
| sram_clk (seed 1) | the fill queues' `rd_take` between engines 3 and 0 | 8.16 ns, 6.04 ns routing |
| tx_clk | the packetizer's `word_byte` into the publish FIFO's read pop and count, 35 rows apart; the publish registers' read multiplexer | 8.0 to 8.4 ns |

## Grade-7 book clock

The PLL can give book_clk from a VCO that also gives 125 MHz for
sram_clk. Below 800 MHz the candidates are 625 / 8 = 78.125 MHz,
750 / 9 = 83.33 MHz and 625 / 7 = 89.29 MHz. The best routed seeds reach
82.5 MHz before the engine's flag path was fixed, so 83.33 MHz is out of
reach and 78.125 MHz stays the grade-7 book clock. It leaves the engine
20 cycles for each 256 ns message, 18 of service and 2 of arrival jitter
(specification Section 4).

## What follows

The refill's registered install permission (commit ef92bef) removes the
engine path of seeds 2 and 4. The receive and publish register reads need
a register stage, the SRAM pins a local copy of their reset, and the
publish FIFO's read side a registered pop. The placement picture of
seed 1 is runs/007-g7-placement-seed1.png, coloured as in
runs/003-g8-first-routed.md.

## Crossings

`make crossings` on the four logs bounds every clock pair within one
period of the faster clock. The least slack is 3.71 ns, from book_clk to
feed_rxc[0], a path into a reset synchronizer.

## Not checked

Hold was not checked.
