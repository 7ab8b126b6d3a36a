# Receive clock margin on grade 7 at c342775

## 1 Cause

At 0f7eb46 grade 7 seed 1 kept 3.7 % on `feed_rxc[2]` (129.62 MHz against
125 MHz, runs/027). nextpnr names both worst receive paths after
`ring_overflow`, but they are two separate cones. On seed 1 the path runs
through the MAC's `stored != payload_length` compare into `write_enable`,
which enables the write pointer, the stored count and the overflow flag
(6 LUTs, 6.01 ns of routing). On seed 3 it runs from `line_data` through the
UDP filter's field checks into the enable of `filter_fail` (7 LUTs). Out of
context a third cone shows: Yosys puts a read-first bypass LUT behind the
ring EBR's 5.05 ns clock to output.

```
routing  1.25  5.24 Net g_rx[2].u_rx.u_mac.read_step_LUT4_Z_9_D_..._Q[2] (6,42) -> (4,29)
logic    0.21  5.45 Source g_rx[2].u_rx.u_mac.write_enable_LUT4_Z.F
routing  1.13  6.58 Net g_rx[2].u_rx.u_mac.write_enable (4,29) -> (6,36)
setup    0.00  7.72 Source g_rx[2].u_rx.u_mac.ring_overflow_..._TRELLIS_FF_Q_1.CE
```

## 2 Fix

Three commits change the receive MAC without changing its ports or
latency. Each is proven equal to its parent in `make equiv`.

| Commit | Change |
|---|---|
| 31d213b | `payload_open` holds `stored != payload_length`, registered from the next stored count and count field, so `write_enable` is formed from flip-flops |
| 9567015 | the ring is marked `no_rw_check`, which removes the bypass LUT behind the EBR, with a simulation check that a read and a write never meet at one address |
| c342775 | the filter decodes its fourteen field positions a cycle ahead (`at_field`) and keeps a miss flag for each checked byte |

## 3 Results

Place and route used `make synth GRADE=7`, `make pnr GRADE=7 SEED=1`,
`make pnr GRADE=7 SEED=3` and `make synth GRADE=8`, `make pnr GRADE=8
SEED=1` at c342775. The RTL is the same at f72ca08. The figures come from
`flow/report.py pnr`. The table below compares them with the runs of
0f7eb46 in runs/027.

| Clock (MHz) | Target | G7 s1 before | G7 s1 after | G7 s3 before | G7 s3 after | G8 s1 before | G8 s1 after |
|---|---|---|---|---|---|---|---|
| book_clk | 83.33 / 93.75 | 92.34 | 85.92 | 89.36 | 88.42 | 99.52 | 103.93 |
| feed_rxc[0] | 125 | 148.54 | 172.74 | 144.63 | 155.30 | 178.41 | 182.35 |
| feed_rxc[1] | 125 | 152.32 | 164.50 | 131.49 | 164.93 | 174.03 | 198.65 |
| feed_rxc[2] | 125 | 129.62 | 169.81 | 138.37 | 164.50 | 154.01 | 197.55 |
| feed_rxc[3] | 125 | 151.29 | 167.84 | 151.58 | 168.29 | 185.77 | 196.08 |
| sram_core_clk | 125 | 132.57 | 137.36 | 136.95 | 142.59 | 151.95 | 143.86 |
| target_clk[8] (tx_clk) | 125 | 154.89 | 150.08 | 149.70 | 151.47 | 176.71 | 175.32 |
| usb_clkout | 60 | 74.10 | 78.10 | 69.69 | 72.09 | 83.72 | 86.84 |
| Router1 time (s) | | 2,434 | 4,110 | 1,970 | 4,146 | 1,839 | 1,738 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 |

The worst receive clock of grade 7 seed 1 rises from 129.62 to 164.50 MHz,
which is 31.6 % above 125 MHz. Three of its receive clocks are now set by
the ring EBR's output into `out_data`, with no LUT between them.

```
feed_rxc[0]  5.79 ns  g_rx[0].u_rx.u_mac.ring.0.0 DOB1 -> out_data_TRELLIS_FF_Q.M, 0.74 ns routing
feed_rxc[1]  6.08 ns  g_rx[1].u_rx.u_rgmii.rx_er_... -> u_mac.read_step_..._TRELLIS_FF_Q.DI, 7 logic, 4.16 ns routing
feed_rxc[2]  5.89 ns  g_rx[2].u_rx.u_mac.ring.0.0 DOB3 -> out_data_TRELLIS_FF_Q.M, 0.84 ns routing
feed_rxc[3]  5.96 ns  g_rx[3].u_rx.u_mac.ring.0.0 DOB0 -> out_data_TRELLIS_FF_Q_2.M, 0.91 ns routing
```

The other clocks of grade 7 seed 1 are set by the paths below.

| Clock | Path | Delay |
|---|---|---|
| book_clk | `u_sram.g_engine[0].u_message.write_gray` into the fill queue's distributed RAM write data | 11.64 ns, 9.72 ns routing |
| sram_core_clk | `u_sram.g_engine[2].u_message.rd_take` into `message_credit` | 7.28 ns, 7 logic |
| tx_clk | `u_pub.u_tx.position` into `g_shift[1].word_load_copy` | 6.66 ns, 5.37 ns routing |
| usb_clkout | `usb_rxf_n` input register into the `usb_d[4]` output register | 12.80 ns, 10.54 ns routing |

Out of context on grade 7 at 166 MHz, rx_mac (`make ooc UNIT=rx_mac FREQ=166
SEEDS="1 2 3" GRADE=7`) goes from 160.15, 160.15 and 161.84 MHz at 865b900
to 169.46, 167.06 and 169.38 MHz. `make ooc UNIT=rx_line` stops in packing
on IDDRX1F, so rx_line was synthesized and placed by hand from a copy of
the sources with the behavioural RGMII capture (`synth_ecp5 -nowidelut`,
`nextpnr-ecp5 --out-of-context --speed 7 --freq 166 --placer static`). It
goes from 158.45, 161.34 and 161.84 MHz to 170.47, 171.50 and 170.47 MHz,
every seed set by the ring EBR's output (5.83 to 5.87 ns). rx_line takes
1,068 LUT4 and 1,079 flip-flops against 1,045 and 1,084 before.

The placement of grade 7 seed 1 is runs/030-g7-placement-seed1.png.

## 4 Checks and what was not run

`make equiv` proves the three commits (16,791, 16,793 and 16,793 points).
The same proof with the payload end planted at 17 leaves 2 points unproven.
The rx_line, line_fifo and line_fifo_stamp unit testbenches, `make lint`,
`make cdc` and all 45 short sessions (`python3 tb/run_session.py -j 2`)
pass. A read pointer planted to follow the write pointer stops the rx_line
testbench on the ring check at 27.9 µs.

book_clk on grade 7 seed 1 falls from 92.34 to 85.92 MHz, which keeps
3.1 % against the 5 % target. Its path is in the SRAM controller, which
these commits do not touch, so the fall comes from the changed placement.
Router1 took about 4,100 s on both grade-7 runs against 1,970 to 2,434 s
before, on a machine loaded well beyond its 15 cores. Seeds 2 and 4, the
routed checks, `make crossings`, the long sessions and the netlist test
were not run. That the ring's read and write never meet is reasoned and
checked in simulation. It is not proved, and the equivalence proof does
not model the EBR's collision behaviour.
