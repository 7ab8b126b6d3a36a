# Grade 8 on four seeds: every clock met except book_clk

The netlist of commit 142d5f6 (the registered receive-side boundaries,
the line FIFO's level formed ahead, the MAC's registered release enable,
on top of runs/004-g8-receive-floorplan.md) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed with `make pnr SEED=n`
(nextpnr-ecp5 0.11.1, `--placer static`, router1, the receive-line
floorplan of flow/floorplan.py, no allow-fail or allow-unconstrained
option). Every clock but book_clk meets its target on every routed seed,
and book_clk misses by 4.5 to 8 %. nextpnr therefore ended with an error
and no bitstream was written.

## Utilization

The packer's figures are listed below against the plan.

| Resource | Used | Device | Plan or estimate |
|---|---|---|---|
| TRELLIS_COMB | 58,948 | 83,640 (70 %) | 48,900 LUTs |
| TRELLIS_FF | 33,314 | 83,640 (40 %) | |
| TRELLIS_RAMW | 1,676 | 10,455 | |
| DP16KD | 163 | 208 (78 %) | 168 |
| MULT18X18D | 8 | 156 | 8 |
| TRELLIS_IO | 121 | 365 | |
| EHXPLLL | 2 | 4 | 2 |

## Clocks

The routed figures are listed below, from `flow/report.py` on each run's
log and report.json.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| book_clk | 93.75 | 89.53 | 88.33 | 86.18 | 85.14 |
| feed_rxc[0] | 125 | 142.29 | 150.38 | 146.26 | 145.31 |
| feed_rxc[1] | 125 | 146.95 | 133.51 | 160.77 | 144.80 |
| feed_rxc[2] | 125 | 149.01 | 155.42 | 145.29 | 150.04 |
| feed_rxc[3] | 125 | 166.11 | 155.40 | 158.30 | 172.18 |
| sram_core_clk (sram_clk) | 125 | 140.37 | 143.62 | 136.39 | 137.91 |
| target_clk[8] (tx_clk) | 125 | 148.32 | 137.38 | 143.64 | 142.31 |
| usb_clkout | 60 | 139.39 | 155.06 | 151.06 | 141.30 |
| Router1 time (s) | | 1,190 | 1,259 | 1,134 | 2,903 |

The worst book_clk slack is -0.50, -0.66, -0.94 and -1.08 ns on seeds
1 to 4, and fewer than 700 endpoints fail on each. Seed 4's router spent
about 300 s a thousand iterations near 95,000 arcs before it converged. Between
clocks the worst routed path is 3.65 ns (book_clk to feed_rxc[1]).
This nextpnr prints no hold analysis, so hold was not checked.

## Worst book_clk paths

Each seed fails on a different path, and each is a chain of five to
eight LUTs inside one unit whose cells the EBR rows pull apart, with 80 %
of the delay in routing.

```
seed 1: g_eng[3] loader word -> fill_hold -> allocate -> in_range, range_end -> position enable
        (99,86) -> (100,43) -> (99,45) -> (100,92) -> (101,45)                        11.17 ns
seed 2: g_dec[0] register address -> decode -> queue_pop -> table_grant -> store_raddr
        -> table RAM address                                                          11.32 ns
seed 3: g_eng[1] refill generation -> rsp_valid -> next_hit -> next_done -> end_last
        -> refill state enable                                                        11.60 ns
seed 4: g_eng[1] level_op -> per-ladder flag update -> synchronous reset of lad_urgent  11.75 ns
```

The placement picture of seed 1 is runs/005-g8-placement-seed1.png,
coloured as in runs/003-g8-first-routed.md.

## Before and after

The table below follows book_clk and the slowest receive clock through
the three recorded stages.

| Run | Netlist | book_clk (MHz) | Slowest receive clock (MHz) |
|---|---|---|---|
| runs/003, free, seeds 1 and 2 | 67c3368 | 65.94, 67.61 | 86.84, 75.51 |
| runs/004, floorplan, seeds 1 and 2 | d3ed153 | 82.64, 87.45 | 115.58, 116.80 |
| this run, floorplan, seeds 1 to 4 | 142d5f6 | 89.53, 88.33, 86.18, 85.14 | 142.29, 133.51, 145.29, 144.80 |

## What follows

The paths of seeds 1 to 3 are restructured for fewer logic levels
(the loader's scan enables, a registered refill response match and the
decoder's table-store port choice), and runs with nextpnr's timing-driven
ripup (`--tmg-ripup`) on this netlist show how much of the remaining gap
the router can close.

## Not checked

Hold, grade 7 and the 26-instrument build were not run.
