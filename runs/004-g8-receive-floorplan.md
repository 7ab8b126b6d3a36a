# Grade 8 with the receive lines floorplanned, against free placement

The netlist of commit d3ed153 (decoder command register, SRAM response
register, register slice between arbiter and decoder, the 125 MHz engine)
was synthesized with `synth_ecp5 -nowidelut` (58,659 comb cells) and
placed and routed with nextpnr-ecp5 0.11.1, `--placer static`, router1,
with no allow-fail or allow-unconstrained option, on seeds 1 and 2, once
with flow/floorplan.py at 90cff7b (the four receive lines and line FIFOs
kept in a region beside their banks, `FLOORPLAN=1`) and once without
(`FLOORPLAN=0`). All four runs routed. None met timing, so no bitstream
was written.

## Clocks

The routed figures are listed below, from `flow/report.py` on each run's
log and report.json.

| Clock | Target (MHz) | Floorplan seed 1 | Floorplan seed 2 | Free seed 1 | Free seed 2 |
|---|---|---|---|---|---|
| book_clk | 93.75 | 82.64 | 87.45 | 79.74 | 79.49 |
| feed_rxc[0] | 125 | 139.28 | 141.44 | 112.79 | 126.63 |
| feed_rxc[1] | 125 | 132.31 | 129.67 | 83.47 | 78.22 |
| feed_rxc[2] | 125 | 115.58 | 127.53 | 85.95 | 97.74 |
| feed_rxc[3] | 125 | 135.57 | 116.80 | 114.55 | 117.27 |
| sram_core_clk | 125 | 127.86 | 141.94 | 135.17 | 136.99 |
| target_clk[8] (tx_clk) | 125 | 140.33 | 140.88 | 128.24 | 133.83 |
| usb_clkout | 60 | 164.02 | 147.60 | 137.29 | 151.03 |
| Router1 time (s) | | 2,305 | 1,056 | 3,271 | 2,766 |

Against runs/003-g8-first-routed.md book_clk rose from 66 to 68 MHz to
80 to 87 MHz. The floorplan lifts every receive clock above 115 MHz and
book_clk by 3 to 8 MHz, and it routes faster, so it is on by default in
`make pnr`. The worst book_clk slack of floorplan seed 2 is -0.77 ns.

A HeAP run of the first netlist without a floorplan (seed 1) was still
routing with about 50,000 arcs left after 60 minutes and was stopped.

## Worst paths

Both floorplanned seeds fail book_clk on the same kind of path, from the
arbiter's decision through the line FIFO's take into two carry chains of
the level and full compares.

```
book_clk, floorplan seed 2: u_clocks released line 0 -> g_arb[0] backstop and head select
  -> g_fifo[0] take -> level - take -> > 272
Info: 3.37 ns logic, 8.07 ns routing   (11.44 ns against 10.67 ns)
feed_rxc[3], floorplan seed 2: bridge crossing reg_addr -> register-write decode
  -> compare chain in the receive line
```

The placement picture of floorplan seed 2 is
runs/004-g8-placement-floorplan-seed2.png, coloured as in
runs/003-g8-first-routed.md. Segment 1's engines now sit in the upper
half beside their receive lines, and segment 0's in the lower half.

## What followed

The line FIFO's level and full compares are formed ahead from registers,
with the take only selecting one (627ca19). The receive side registers
its unit boundaries (FIFO admission, parser outputs, MAC inputs and
register writes, bbc6281) and the MAC's release enable (142d5f6). The
next run places that netlist on four seeds with the floorplan.

## Not checked

Hold (this nextpnr prints no hold analysis), grade 7 and seeds 3 and 4.
