# Grade 7 at 24 instruments: book_clk after the line status copies, sram_clk and tx_clk missed

## Cause

With the 17-bit latency stamp, grade 7 at 24 instruments missed book_clk on
seeds 1 to 3 (76.85, 74.83 and 80.19 MHz against 83.33 MHz). All three worst
paths started at one clock monitor flip-flop that drives both the arbiters'
line status and the bridge's `DOMAIN_UP` bits. The placer put it beside the
bridge, 3.2 ns of routing from arbiter 1, and the paths then ran through the
arbiter's decision into line FIFO 2's take and read enables.

```
routing  3.22  3.68 Net u_bridge.domain_up_LUT4_Z_6_C[2] (6,9) -> (56,18)
routing  2.54 13.01 Net g_fifo[2].u_fifo.move (32,17) -> (60,28)
setup    0.00 13.01 Source g_arb[1].u_arb.item_LUT4_Z_75_C_TRELLIS_FF_Q_1.CE
```

## Fix

Each arbiter now takes its line status through a flip-flop of its own
(`line_up_copy`, 8732c24), which flow/synth.tcl keeps apart and counts
(eca5710). The line FIFO's consumed count, last stamp and age counters follow
a registered take, so the take drives only the read enables and the level
select (3a4511a). The decoder registers its counter-clear decode, so the
register address from the bus crossing no longer reaches a counter reset in
the strobe's cycle (3e2b395).

## Result

`make synth GRADE=7 SLOTS=24` and `make pnr GRADE=7 SLOTS=24 SEED=1` were
run at eca5710 (netlist of 3e2b395, equal apart from the selection that
carries the keep attribute). The figures are from `flow/report.py pnr`. The
table below compares seed 1 with the run before the fix and with the release
of 13febd1.

| Clock (MHz) | Target | 13febd1 seed 1 | Before, seed 1 | After, seed 1 |
|---|---|---|---|---|
| book_clk | 83.33 | 88.63 | 76.85 | 88.24 |
| feed_rxc worst | 125 | 143.74 | 142.31 | 140.96 |
| sram_core_clk | 125 | 125.87 | 138.58 | 123.43 |
| target_clk[8] (tx_clk) | 125 | 153.94 | 158.18 | 119.83 |
| usb_clkout | 60 | 81.97 | 67.01 | 72.29 |
| Hold violations | | 0 | 0 | 0 |

book_clk keeps 5.9 % above 83.33 MHz. Its worst path is no longer in the
arbiters. It is the publish FIFO's synchronized read pointer into the
reader's `dirty` flags, the path named in the release's margin of seed 3.

```
clk-to-q 0.46  0.46 Source u_pub.u_fifo.read_gray_sync_TRELLIS_FF_Q_2.Q
routing  3.13  8.53 Net u_pub.u_fifo.book_want_LUT4_A_Z[2] (26,38) -> (77,42)
setup    0.00 11.33 Source u_pub.u_reader.dirty_TRELLIS_FF_Q_6.DI
```

The run failed, because sram_clk and tx_clk moved below 125 MHz. Both worst
paths are long routes that the changed placement made, one from an SRAM
capture register to engine 0's response RAM and one from the publish FIFO's
EBR to the packetizer's record word.

```
routing  5.25  8.03 Net u_sram.message_response[37] (124,41) -> (55,65)
routing  3.30  8.35 Net u_pub.record_data[60] (80,82) -> (73,40)
```

Router1 took 1,164 s. Packing gave 61,632 comb cells, 34,775 flip-flops and
163 EBRs.

## Not run

Seeds 2 to 4, grade 8 and a bitstream were not produced. A build with 26
instruments stops at the floorplan script, whose engine EBR sites cover 24
ladders, so none was routed. The arbiter alone reaches 123.79 and
111.72 MHz out of context on seeds 1 and 2 (`make ooc UNIT=ab_arbiter
FREQ=111 GRADE=7`), so its decision into its own line state keeps little
room above a third over the clock.
