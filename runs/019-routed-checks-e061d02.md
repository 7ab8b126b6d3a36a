# Routed checks at e061d02: I/O cells, clock networks and hold within one clock

`make pnr GRADE=8 SEED=1` and `make pnr GRADE=7 SEED=1` were run three times
on the synthesized netlists of e061d02, with the nextpnr hooks of 6275dd4
(runs 1 and 2) and aeee9e9 (run 3), each followed by `make routed-check`.
nextpnr made the same choices each time, and every clock figure equals
seed 1 of runs/018 (grade 8 book_clk 105.79 MHz, grade 7 sram_core_clk
125.87 MHz), with no hold violation reported. Each run took about
35 minutes beside the other grade.

Before these runs nothing checked the I/O cell settings after packing, and
nextpnr's hold check was the only hold figure. nextpnr gives every sink of
a primary clock the same arrival, so that check cannot see the skew of the
network. The new check compares every pad register with its cell, traces
every clock to its source and bounds every path within one clock by the
hold time of its end plus an assumed 0.30 ns of skew.

| Item | nextpnr alone | Grade 8 | Grade 7 |
|---|---|---|---|
| Pad registers against their I/O cells | not checked | 178 of 178 match | 178 of 178 match |
| Clock sources | not reported | 11 nets, each a pin or a PLL and one DCCA | the same |
| Clock arrival spread over the sinks | not reported | 0 ps on every clock | 0 ps on every clock |
| Least hold margin, assumed skew | none, 0 violations | 26 ps, book_clk | 136 ps, book_clk |
| Clocked inputs below the bound | | 0 | 0 |

Run 3 printed these lines on grade 8, and `make routed-check` passed on
both grades. Runs 2 and 3 gave the same figures.

```
pad registers checked against their I/O cells    178 of 178
clock nets traced to their source                 11
NOTE clk_25m$TRELLIS_IO_IN reaches its clock buffer from the pin over 7 general routing wires, X1/Y12/V02S0501 to X1/Y40/V02S0601
$glbnet$book_clk                          33019  99987    412    86      26    326      0  g_eng[1].u_eng.u_window.rd_place_1_TRELLIS_FF_Q_10 -> g_eng[1].u_eng.u_window.g_group[3].g_lane[1].memory.0.0.ADB13 (0 logic cells)
$glbnet$target_clk[8]                      1059   2293    641   232     109    409      0  u_bridge.g_target[8].u_cdc.request_meta_TRELLIS_FF_Q -> u_bridge.g_target[8].u_cdc.request_meta_TRELLIS_FF_DI.M (0 logic cells)
```

Run 1 took the largest hold time of each cell instead of that of the end
pin, 0.323 ns for every EBR input, and failed book_clk by 211 ps on grade 8
and 193 ps on grade 7. The timing database gives 0.086 ns for the EBR
address pin of that path, so run 2 takes the hold time of each pin. Run 1
also listed the general wires of the clk_25m net without telling which
sink they served, and they were first read as a general route to PLL A's
reference. Walking each route back from its sink in run 2 showed them on
the way from pin C2 into the DCCA, with both PLL references on dedicated
wires. Run 3 keeps that entry apart in the hook output, and the check
prints it on every run and fails general routing only after a clock buffer
or a PLL.

Seed 2 of both grades was then run once with the hooks of aeee9e9. Its
clock figures equal seed 2 of runs/018 (book_clk 102.60 and 86.39 MHz),
and `make routed-check` passed on both: 178 of 178 pad registers, the same
clk_25m entry, and least hold margins of 26 ps on grade 8 and 71 ps on
grade 7, both from a flip-flop into a window RAM address.

Not checked: the 0.30 ns skew is assumed, and the margin of 26 ps on
grade 8 holds only while the real skew stays below 0.326 ns. The jitter
that the general route of clk_25m adds at both PLL references was not
compared with the PLL's input requirement. Seeds 3 and 4 were not run
with the hooks.
