# 26 instruments per segment: first place and route on grade 7, and grade 8 seed 1

`make pnr GRADE=7 SEED=1 SLOTS=26` and `make pnr GRADE=7 SEED=2 SLOTS=26`
were run side by side on commit 1a39ece, one core each, with other place
and route runs on the machine. The netlist is that of the RTL of 9ae0168,
which 1a39ece does not change. These are the first routed runs of the
26-instrument build. The flow is that of the release of 13febd1:
nextpnr-ecp5 0.11.1 with `--placer static`, router1, the engine floorplan
and no allow-fail or allow-unconstrained option. Both runs met every clock
with no hold violation, and ecppack wrote both bitstreams.

## Cause

With 26 ladders each engine has a seventh window group of two 1K x 18
EBRs and a fourth bitmap bank of two EBRs, so the design takes 179 of 208
EBRs instead of 163. The floorplan had sites for 24 ladders only and
stopped on this build. It now fixes the four added EBRs of each engine at
the left end of the engine's own rows (specification, Section 2.1), which
keeps the sites at the right edge for the SRAM controller, and it checks
the free EBR sites of each region and of the device. The first two
attempts, on 9c10188, stopped in that new check before placement with a
Python `TypeError`, because nextpnr's cell map iterator cannot feed a
generator expression. 1a39ece counts in a plain loop. The floorplan then
printed the following on the grade-7 netlist.

```
floorplan: EBR row 22 has 34 fixed and 18 free sites
floorplan: EBR row 46 has 35 fixed and 17 free sites
floorplan: EBR row 70 has 33 fixed and 19 free sites
floorplan: EBR row 82 has 36 fixed and 16 free sites
floorplan: region segment_0 holds 10 EBRs in 17 free EBR sites
floorplan: region segment_1 holds 10 EBRs in 30 free EBR sites
floorplan: 41 EBRs left for 70 free sites
```

Packing gives 60,661 comb cells, 34,637 flip-flops and 179 EBRs, against
60,113, 34,098 and 163 for grade 7 in the release of 13febd1.

## Clocks (MHz)

The table below sets the two runs beside the same seeds of grade 7 with
24 instruments in the release of 13febd1 (runs/018-release-13febd1.md).
The figures are from `flow/report.py pnr` on each log and report.json.

| Clock | Target | 24, seed 1 | 24, seed 2 | 26, seed 1 | 26, seed 2 |
|---|---|---|---|---|---|
| book_clk | 83.33 | 88.63 | 86.39 | 86.10 | 88.64 |
| feed_rxc[0] | 125 | 155.55 | 161.89 | 145.39 | 145.41 |
| feed_rxc[1] | 125 | 148.17 | 148.19 | 151.68 | 140.31 |
| feed_rxc[2] | 125 | 143.74 | 155.86 | 138.03 | 148.46 |
| feed_rxc[3] | 125 | 152.51 | 142.15 | 158.48 | 152.98 |
| sram_core_clk | 125 | 125.87 | 135.39 | 128.07 | 132.57 |
| target_clk[8] (tx_clk) | 125 | 153.94 | 126.65 | 128.42 | 136.43 |
| usb_clkout | 60 | 81.97 | 74.11 | 83.13 | 83.35 |
| Router1 time (s) | | 1,230 | 1,227 | 2,079 | 1,896 |
| Hold violations | | 0 | 0 | 0 | 0 |

`make crossings` on each log found every routed crossing within one
period of the faster clock. The least slack is 3.96 ns on seed 1 and
3.74 ns on seed 2, both from usb_clk to rx_clk[0].

## Worst paths

Three clocks of seed 1 are within 5 % of their target. book_clk keeps
3.3 %, on a path from the register bus into decoder 0's commit logic:

```
u_bridge.g_target[0].u_cdc.reg_addr[6] (34,47) -> g_dec[0] counter_clear,
  store_read, queue_push (34,62) -> (71,63) -> hold_commit -> last_tick LSR (76,62)
Info: 2.69 ns logic, 8.93 ns routing       (11.61 ns against 12.00 ns)
```

sram_core_clk keeps 2.5 %, from a DQ capture register to engine 0's
message response RAM, which the placer put beside engine 0:

```
g_dq[13] INFF (126,17) -> read_word (124,48) -> u_message_response of engine 0 (73,71)
Info: 0.71 ns logic, 7.10 ns routing       (7.81 ns against 8.00 ns)
```

tx_clk keeps 2.7 %, on the packetizer's state into `mac_byte`, the path
of known issue 1 in the release:

```
u_pub.u_tx.state (22,29) -> (22,71) -> mac_byte (22,6)
Info: 0.88 ns logic, 6.91 ns routing       (7.79 ns against 8.00 ns)
```

On seed 2 no clock is within 5 % of its target. Its book_clk path is
engine 0's command register into the carry chain of the best-level cache
compare at the far left of the die and back to `lookup_miss` (11.28 ns,
9.16 ns routing), the path of runs/010. Router1 took 55 to 69 % longer
than on the same seeds with 24 instruments.

The placement of seed 1 is runs/021-g7-s26-placement-seed1.png, with the
legend of flow/placement_png.py.

## Grade 8, seed 1

`make pnr GRADE=8 SEED=1 SLOTS=26` was run afterwards on 6b41a20, whose RTL
is that of 9ae0168, on a machine with more runs beside it. It met every
clock with no hold violation and wrote its bitstream, but router1 took
4,454 s (1,206 s for this seed in the release of 13febd1) and two clocks
are within 5 % of their target. tx_clk reached 125.85 MHz, 0.7 % above
125 MHz, on the packetizer's word flag into `mac_byte`, and book_clk
97.68 MHz, 4.2 % above 93.75 MHz, in engine 2's ready logic.

```
u_pub.u_tx.word_first (29,9) -> (29,66) -> mac_byte (7,9)
Info: 0.75 ns logic, 7.19 ns routing       (7.95 ns against 8.00 ns)
g_eng[2] applied (71,31) -> (40,12) -> qty_changed -> need_next -> urgent_next -> cmd_ready (68,15)
Info: 1.84 ns logic, 8.40 ns routing       (10.24 ns against 10.67 ns)
```

The other clocks of that run are feed_rxc[0..3] at 162.50, 162.92,
167.84 and 175.41 MHz, sram_core_clk 139.68 MHz and usb_clkout 94.60 MHz
(release of 13febd1, seed 1: book_clk 105.79, sram_core_clk 143.39 and
tx_clk 171.20 MHz). Its routed crossings are within their bounds.

## Not checked

Seeds 3 and 4 of grade 7 and seeds 2 to 4 of grade 8 were not placed with
26 instruments, and no release was run. The floorplan's device-wide count
was not seen to fail, because no netlist with too many EBRs was built. The
left end of each engine's rows was the only choice of sites tried for the
added EBRs.
