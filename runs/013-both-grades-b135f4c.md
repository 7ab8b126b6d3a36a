# Both grades at b135f4c with the engine floorplan: book_clk short on both, router1 slow

The netlist of commit b135f4c adds, to the netlist of
runs/008-g8-registered-refill-permission.md, the SRAM turnaround and the
unreset SRAM pin registers, the bridge's I/O-cell registers, the
two-cycle register reads of the receive and publish targets, the receive
and publish path changes for grade 7, the fill parity rule, the
line-rate refill and the decoder's command fields. It was synthesized for
both grades (`make synth GRADE=8` and `GRADE=7`; 60,077 comb cells,
33,969 flip-flops, 163 EBRs, 8 multipliers) and placed and routed with
`make pnr GRADE=g SEED=n`, now with the engines' and decoders' RAMs and
multipliers on fixed sites (runs/010-g8-engine-floorplan.md). Eight runs
went side by side with the testbench, coverage and CI runs on the same
machine. No run met every clock, so no bitstream was written.

## Clocks

The routed figures are listed below, from `flow/report.py` on each log
that finished. Router1 did not converge on four runs within the time
left, and they were stopped.

| Clock | Target (MHz) | G8 seed 3 | G8 seed 4 | G7 seed 2 | G7 seed 3 |
|---|---|---|---|---|---|
| book_clk | 93.75 / 78.125 | 86.39 | 86.54 | 69.19 | 69.65 |
| feed_rxc[0] | 125 | 171.64 | 171.70 | 161.66 | 159.18 |
| feed_rxc[1] | 125 | 173.73 | 177.21 | 137.04 | 150.53 |
| feed_rxc[2] | 125 | 167.73 | 186.19 | 146.89 | 155.79 |
| feed_rxc[3] | 125 | 165.65 | 180.54 | 154.66 | 145.33 |
| sram_core_clk (sram_clk) | 125 | 125.96 | 137.32 | 103.78 | 107.67 |
| target_clk[8] (tx_clk) | 125 | 125.19 | 155.55 | 123.18 | 125.77 |
| usb_clkout | 60 | 96.14 | 100.21 | 78.59 | 80.99 |
| Router1 time (s) | | 3,683 | 4,377 | 3,304 | 5,711 |
| Hold violations | | 0 | 0 | 0 | 0 |

The stopped runs are grade 8 seeds 1 and 2 (3,228 and 138,231 arcs still
overused after about 4,600 and 2,600 s of routing) and grade 7 seeds 1 and
4 (230,331 and 16,546 arcs after about 2,500 and 4,600 s). Grade 7 seed 3
finished after 5,711 s of routing, with tx_clk met at 125.77 MHz. Four runs of grade 8 and
two of grade 7 without the engine floorplan (`FLOORPLAN=0`) were stopped
while routing, when commit df9f838 replaced this netlist.

## Worst paths

Both grades' book_clk fail on one path: the fill-response RAM of the SRAM
controller (4.10 ns clock to output on grade 8, 4.85 ns on grade 7)
through the loader's lookup of whether a clear voided the fill's entry into
its parity event, 11.57 ns on grade 8 seed 3 and 14.46 ns on grade 7 seed
2. The lookup came with design review row C3. Commit df9f838 registers the
response before the lookup. On grade 7 seed 3 the same RAM output limits
book_clk through the write of the entry's void flag on a parity error
(14.36 ns), which df9f838 leaves in place.

On grade 7 the receive clocks now meet 125 MHz with 9 to 29 % to spare,
where the first grade-7 run (runs/007-g7-first-routed.md) missed on all
four lines. Two 125 MHz paths still miss:

| Clock | Path | Delay |
|---|---|---|
| sram_clk | the message queues' read-ahead head through the read-priority round robin into the queues' take | 9.64 ns, 11 LUTs |
| tx_clk | the publish registers' held address through their read multiplexer into `reg_rdata` | 8.12 ns, 7 LUTs |

## Crossings

`make crossings` on the four finished logs bounds every clock pair
within one period of the faster clock. The least slack is 2.94 ns, from
book_clk to feed_rxc[1].

## What follows

The fill response is registered in df9f838, whose grade-8 runs follow in
the next record. On grade 7 the SRAM arbiter's read priority needs a
registered eligibility, and the publish registers a one-hot read select as
the receive registers have. The engine floorplan doubles router1's time
on this netlist and left four of eight runs unrouted within the time
available. The placement picture of grade 8 seed 3 is
runs/013-g8-placement-seed3.png, with its legend.
