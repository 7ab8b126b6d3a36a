# Grade 7 at 26 instruments: 010e74c and the SRAM response region

`make synth` and `make pnr GRADE=7 SEED=1..4` (and `GRADE=8 SEED=1`) were run
on 010e74c, the first source with the timing fixes made after the release run
of b9c285b (record stores registered beside their EBRs, the packetizer's
registered decode and load select, the SRAM counter events registered beside
their source). Two more grade-7 runs, seeds 1 and 2, placed the same netlist
with the message response RAMs of the SRAM controller kept in a region
(flow/floorplan.py as committed with this record, without the publish FIFO's
fixed sites, which were added after these runs had passed placement). The
seven runs shared the machine. Figures are from `flow/report.py pnr` on each
log. The routed checks and `make crossings` were not run on them.

## Clocks (MHz)

| Clock | Target | G7 s1 | G7 s2 | G7 s3 | G7 s4 | G8 s1 | G7 s1, region | G7 s2, region |
|---|---|---|---|---|---|---|---|---|
| book_clk | 83.33 / 93.75 | 87.57 | 90.88 | 88.70 | 86.52 | 99.46 | 86.18 | 90.33 |
| feed_rxc[0..3], worst | 125 | 138.24 | 135.30 | 143.84 | 136.26 | 154.04 | 139.70 | 137.70 |
| sram_core_clk | 125 | 132.86 | **119.52** | **121.07** | **123.47** | 145.20 | 133.00 | 135.70 |
| target_clk[8] (tx_clk) | 125 | 139.35 | 153.75 | **119.96** | 160.41 | 174.61 | 162.26 | 163.29 |
| usb_clkout | 60 | 67.68 | 72.03 | 67.66 | 63.68 | 83.49 | 70.86 | 69.83 |
| Router1 time (s) | | 1,189 | 1,451 | 1,261 | 1,311 | 1,374 | 1,894 | 1,267 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

The fixes after the release run removed their paths: no seed misses
book_clk (the least is 86.52 MHz, 3.8 %), and tx_clk misses on one seed for a
new reason. Three of four seeds miss sram_clk on the path that seed 1 of the
release run missed.

## Cause

```
G7 s2 sram_clk g_dq[24] (126,14) -> read_word (124,49) 2.56 ns -> engine 0 response RAM (53,71) 5.03 ns, 8.37 ns
G7 s3 sram_clk g_dq[23] (126,14) -> read_word (123,47) 2.54 ns -> engine 0 response RAM (56,71) 4.94 ns, 8.26 ns
G7 s4 sram_clk g_dq[13] (126,17) -> read_word (123,48) 2.38 ns -> engine 0 response RAM (53,64) 4.94 ns, 8.10 ns
G7 s3 tx_clk   u_pub.u_fifo.read_ptr (43,11) -> publish FIFO EBR ram.0.1 ADB12 (118,82) 7.69 ns routing, 8.34 ns
```

The placer spreads engine 0's message response RAM towards the engine, as
far as column 48, and every seed's capture reaches it across the device.
With the RAMs in the region (columns 98 to 124, rows 34 to 64) seed 2 met
sram_clk at 135.70 MHz, where the same netlist without the region gave
119.52 MHz, and seed 1 at 133.00 MHz. The worst sram_clk path of seed 2
then is the message queue's grant into its read pointer and credit
(7.37 ns, 5.45 ns of routing), and the response RAMs' book_clk read side
does not appear: book_clk is set by an engine's level select into its shape
RAM (11.07 ns).

On seed 3 the placer split the publish FIFO's two EBRs between row 22,
column 35, and row 82, column 118, and the read pointer's route to the far
one set tx_clk. The floorplan now fixes both at row 22, columns 33 and 35,
beside the packetizer.

The placement of grade 7 seed 2 with the region is
runs/024-g7-placement-sram-region-seed2.png, with the legend of
flow/placement_png.py.
