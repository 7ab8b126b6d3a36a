# First routed place and route of the full design on grade 8

The whole design was synthesized at commit 67c3368 (its RTL is that of
705e723) with `synth_ecp5 -nowidelut` and placed and routed with
nextpnr-ecp5 0.11.1 for LFE5U-85F-8BG554 with the committed LPF,
`--placer static`, router1, seeds 1 and 2 side by side, with no allow-fail
or allow-unconstrained option and no floorplan. Both seeds routed. Timing
is not met on book_clk and the four receive clocks, so nextpnr ended with
an error and no bitstream was written.

## Utilization

The packer's figures are listed below against the plan.

| Resource | Used | Device | Plan or estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and distributed-RAM halves) | 59,585 | 83,640 (71 %) | 48,900 LUTs |
| TRELLIS_FF | 31,176 | 83,640 (37 %) | |
| TRELLIS_RAMW | 1,804 | 10,455 | |
| DP16KD | 163 | 208 (78 %) | 168 |
| MULT18X18D | 8 | 156 | 8 |
| TRELLIS_IO | 121 | 365 | |
| EHXPLLL | 2 | 4 | 2 |

Against runs/001-g8-first-place-and-route.md the comb cells fell from
80,519 to 59,585, from the publisher's table read port, the smaller
arbiter, decoder and engine command path, and the engine's shared window
and smaller loader.

## Clocks

The routed figures of both seeds are listed below, from `flow/report.py`
on each run's log and report.json.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| book_clk | 93.75 | 65.94 | 67.61 |
| feed_rxc[0] | 125 | 116.47 | 115.45 |
| feed_rxc[1] | 125 | 86.84 | 75.51 |
| feed_rxc[2] | 125 | 91.42 | 91.52 |
| feed_rxc[3] | 125 | 102.73 | 113.35 |
| sram_core_clk (sram_clk) | 125 | 129.38 | 147.62 |
| target_clk[8] (tx_clk) | 125 | 141.02 | 109.93 |
| usb_clkout | 60 | 146.18 | 144.15 |
| clk_25m | 25 | 320.62 | 359.97 |

Placement took about 20 minutes and routing 1,804 s (seed 1) and 2,360 s
(seed 2). After routing, seed 1's worst book_clk slack is -4.5 ns and
about 1,300 to 2,000 endpoints fail. Every clock crossing's worst routed
path is below 5.4 ns. This nextpnr prints no hold analysis, so hold was
not checked.

## Causes

The placement picture (seed 1, runs/003-g8-placement-seed1.png) is
coloured by unit: engines 0 to 3 red, green, blue and magenta, receive
lines orange, line FIFOs yellow, arbiters purple, decoders light blue,
publisher teal, bridge brown and SRAM controller grey. Without a floorplan
the segment-1 engines sit at the bottom while their decoder and receive
lines sit at the top, and each unit spreads over a wide area.

The worst paths are unit boundaries that leave through logic rather than
a register, stretched across the die.

```
book_clk seed 1: g_dec[1] s5_diff -> s5_known -> command decode -> g_eng[2] cmd decode -> g_eng[3] group_onehot
Info: 2.73 ns logic, 12.43 ns routing
book_clk seed 2: g_eng[1] cmd_ready -> g_dec[0] advance -> accept -> g_arb[0] out_free -> head select -> g_fifo[0] read
Info: 2.84 ns logic, 11.95 ns routing
feed_rxc[1] seed 1: rgmii rx_data (4,60) -> rx_mac (54,21) -> (12,21) -> (12,63) ring_overflow enable
Info: 1.48 ns logic, 10.04 ns routing
```

The decoder's command was decoded from stage 5 without a register. Both
engines of a segment receive the same command net, so synthesis merges
their identical command decode, which ties the two engines together and
puts part of one engine's logic in the other. The stall ran
combinationally from an engine's ready through the decoder and the
arbiter's decision into the line FIFO's read side. The SRAM message
responses left the controller straight from distributed RAM. On the
receive side the line FIFO's full compare fed its write enable, a
register-bus write decode fed a MAC compare chain, and the MAC of line 1
was placed far from its pins.

## Floorplan attempts

A pre-place hook that keeps each engine in one half of two EBR rows
(flow/floorplan.py, `make pnr FLOORPLAN=1`) was tried on the same
netlist. With `--placer static` strict legalisation had not finished
after 40 minutes on either seed and the runs were stopped. With HeAP the
placer stopped with "Unable to find legal placement for cell
'g_eng[3].u_eng.u_loader.…' after 6337180 attempts". Neither produced a
placement, so the floorplan is off by default.

## What followed

The decoder's command now leaves from a register, a register slice with
a registered ready sits between each arbiter and its decoder, and the
SRAM message responses are registered (one book cycle each; latency
budget 421.3 ns on grade 8). The engine reached 125 MHz out of context on
three seeds. The receive-side paths are restructured next, and the
design is placed and routed again.

## Not checked

Hold, grade 7, the 26-instrument build and seeds 3 and 4 were not run.
No bitstream exists for this netlist.
