# Grade 8 with the refill's registered install permission: three of four seeds meet every clock

The netlist of commit 7fc95e8 adds, to the RTL of
runs/006-g8-shorter-engine-decoder-paths.md, the refill's install
permission decided a cycle ahead from a register (ef92bef), the
recovery-class and line-rate checks of the testbench (no RTL effect), the
arbiter's line timeout kept through a book reset and the pin and bank
plan. It was synthesized with `make synth` (58,974 comb cells, 33,646
flip-flops, 163 EBRs, 8 multipliers) and placed and routed with
`make pnr SEED=n` on seeds 1 to 4 as in runs/006. Seeds 1, 2 and 4 meet
every clock and ecppack wrote their bitstreams. Seed 3 misses book_clk by
1.8 %.

## Clocks

The routed figures are listed below, from `flow/report.py` on each run's
log and report.json.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| book_clk | 93.75 | 104.45 | 102.09 | 92.03 | 94.31 |
| book_clk in runs/006 | 93.75 | 82.82 | 83.49 | 90.77 | 89.52 |
| feed_rxc[0] | 125 | 146.05 | 159.26 | 150.06 | 158.98 |
| feed_rxc[1] | 125 | 155.69 | 151.22 | 156.86 | 149.72 |
| feed_rxc[2] | 125 | 153.70 | 158.00 | 155.91 | 169.89 |
| feed_rxc[3] | 125 | 129.89 | 135.54 | 157.85 | 131.53 |
| sram_core_clk (sram_clk) | 125 | 132.31 | 137.34 | 128.80 | 141.42 |
| target_clk[8] (tx_clk) | 125 | 148.54 | 143.99 | 136.44 | 148.24 |
| usb_clkout | 60 | 155.09 | 162.55 | 152.11 | 150.26 |
| Router1 time (s) | | 1,989 | 1,357 | 1,185 | 1,447 |

## Worst book_clk paths

The flag path of runs/006 is gone from every seed. The worst paths are
now spread over the units:

| Seed | Path | Delay |
|---|---|---|
| 1 | segment 1's arbiter into the clock enable of its `held` register | 9.58 ns, 1.84 ns logic |
| 2 | the register bus's held address into the decoder's `band_ready` | 9.80 ns, 2.02 ns logic |
| 3 | the decoder's `s5_diff` through the 29-bit on-tick compare into the synchronous reset of the stage-6 command, routed to column 72 and back | 10.86 ns, 2.30 ns logic |
| 4 | an engine's `shift_valid` into the loader's `open` | 10.61 ns, 1.84 ns logic |

## Crossings

`make crossings` on the four logs bounds every clock pair within one
period of the faster clock. The least slack is 4.33 ns, from book_clk to
feed_rxc[1].

## Not checked

Hold was not checked. The placement picture of seed 1 is
runs/008-g8-placement-seed1.png, coloured as in
runs/003-g8-first-routed.md. Later commits change the SRAM controller,
the bridge's I/O cells, the receive and publish register reads and the
transmit PLL, so these figures hold for 7fc95e8 only.
