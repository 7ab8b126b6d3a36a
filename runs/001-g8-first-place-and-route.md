# First place and route of the full design on grade 8

The whole design (four receive lines, two arbiters, two decoders, four
ladder engines of 24 ladders, the SRAM controller, the publisher and the
bridge) was synthesized with `synth_ecp5 -nowidelut` and placed and routed
with nextpnr-ecp5 0.11.1 for LFE5U-85F-8BG554 with the committed LPF
(`--placer static`, seed 1, router1), with no allow-fail or
allow-unconstrained option. The netlist came from the working tree shortly
after commit 8d78081, while the ladder engine and the SRAM controller still
carried edits that were committed later in b7065cf, so the figures describe
that state rather than one commit. The run was stopped after 60 minutes of
routing without a routed result.

## Utilization

The packer's figures are listed below against the plan.

| Resource | Used | Device | Plan or estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 80,519 | 83,640 (96 %) | 48,900 LUTs |
| TRELLIS_FF | 39,565 | 83,640 (47 %) | |
| TRELLIS_RAMW (distributed RAM) | 1,766 | 10,455 | |
| DP16KD | 161 | 208 (77 %) | 168 |
| MULT18X18D | 10 | 156 | 8 |
| TRELLIS_IO | 121 | 365 | |
| EHXPLLL | 2 | 4 | 2 |

Synthesis of each unit alone gives the split below (LUT4, plus two for each
carry cell and each distributed-RAM cell). The ladder engines take 54 % of
the device, against 31 % in the estimate.

| Unit | Count | LUT equivalents each | Estimate each |
|---|---|---|---|
| Ladder engine | 4 | 10,893 | 6,500 |
| Publisher | 1 | 8,281 | 4,000 |
| Decoder | 2 | 2,027 | 1,500 |
| A/B arbiter | 2 | 2,015 | 1,200 |
| Receive line | 4 | 1,391 | 2,000 |
| Line FIFO | 4 | 182 | counted with the arbiter |
| SRAM controller | 1 | 1,924 | 2,500 |
| Bridge and register bus | 1 | 1,468 | 1,800 |
| Latency monitor | 1 | 623 | 1,200 |

The block RAMs are 120 in the engines, 16 in the line FIFOs, 18 in the
publisher, 4 in the receive MACs, 2 in the decoders and 1 in the monitor.
The SRAM controller's FIFOs are in distributed RAM, and the monitor needed
one EBR of its two.

## Clocks

Placement finished after 1,291 s of annealing. The estimates after
placement are listed below. Routing was not reached, so no routed figure
exists.

```
Info: Max frequency for clock                  'book_clk': 53.54 MHz (FAIL at 93.76 MHz)
Info: Max frequency for clock 'feed_rxc[0]': 63.06 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock 'feed_rxc[1]': 55.66 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock             'sram_core_clk': 123.12 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock             'target_clk[8]': 121.18 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock  'usb_clkout': 109.81 MHz (PASS at 60.00 MHz)
```

`target_clk[8]` is tx_clk under the bridge's name for it. Every crossing
between domains showed a routed-estimate delay under 5.4 ns.

## Routing

Router1 made little progress at this density: 309,913 arcs were left after
98,000 iterations and 272,400 after 257,000, about 60 minutes in. A second
run with router2 (seed 2, same netlist) stalled as well. Its overused wires
by iteration are listed below.

| Router2 iteration | 1 | 2 | 5 | 7 | 8 |
|---|---|---|---|---|---|
| Overused wires | 122,592 | 90,883 | 63,017 | 64,085 | 66,811 |

## Cause and next step

The design does not fit the device with room to route. The comb cells are
at 96 %, so the placer spreads every unit and the book clock's paths run
across the die, which the 53.5 MHz estimate shows. The receive clocks'
low estimates come from the same spreading, because their units alone
reach 182 MHz. The engines are the cause: 10.9k LUT equivalents each
against 6.5k, of which the registered cache and bitmap paths and the
refill and loader logic are the largest parts. The next step is to cut the
engine and the publisher to their estimates by sharing per-ladder logic
across ladders (one cache datapath per engine rather than per ladder
state, the publisher's table read port), then route again.

## Not checked

No routed timing, hold check, bitstream or placement picture came from
this run. The placement hook ran only after routing, and a third run with
the hook moved before routing (seed 3) stopped in the hook itself, which
asked nextpnr for a grid size it does not offer. The hook now takes the
size from the cells' locations and runs before routing, so the next run
leaves a picture even when routing fails. Grade 7 was not run.
