# Both grades at 52a60fc: book_clk met on both grades with the engine floorplan

The netlist of this record takes the engine's SRAM request address and
the refill's port permission from registers, registers the fill response
in the loader, gives the SRAM arbiter its queue flags from flip-flops and
reads the publish registers through a one-hot select (commits 98653ff to
52a60fc). It was synthesized from the RTL of 52a60fc with the publish
register select written as a constant array of addresses, which Icarus
could not read, so 52a60fc writes the nine compares out. Both grades were
synthesized (`make synth GRADE=8` and `GRADE=7`; 79,830 cells, 39,528
LUT4, 34,167 flip-flops, 163 EBRs) and placed and routed with `make pnr
GRADE=g SEED=n` on seeds 1 to 4 with the engine floorplan, with
`FLOORPLAN=0` on grade 8 seeds 1 and 2, and with `ROUTER=router2` on seed
1 of each grade, twelve runs side by side.

## Clocks

The routed figures of the runs that finished are listed below, from
`flow/report.py` on each log and report.json. G8 and G7 are grades 8 and
7, F marks the engine floorplan and 0 a free placement.

| Clock | Target (MHz) | G8 F s2 | G8 F s4 | G8 0 s1 | G8 0 s2 | G7 F s1 | G7 F s2 | G7 F s4 |
|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 78.125 | 95.24 | 94.17 | 90.31 | 83.97 | 79.18 | 82.77 | 84.21 |
| feed_rxc[0] | 125 | 160.85 | 182.12 | 153.80 | 149.75 | 158.28 | 147.17 | 156.20 |
| feed_rxc[1] | 125 | 184.57 | 166.20 | 159.44 | 138.39 | 160.00 | 147.38 | 149.61 |
| feed_rxc[2] | 125 | 185.98 | 163.35 | 146.65 | 142.53 | 160.88 | 143.04 | 158.35 |
| feed_rxc[3] | 125 | 177.12 | 165.23 | 150.20 | 139.35 | 133.00 | 147.58 | 148.88 |
| sram_core_clk (sram_clk) | 125 | 142.90 | 139.14 | 136.20 | 145.26 | 125.20 | 128.95 | 123.96 |
| target_clk[8] (tx_clk) | 125 | 124.42 | 164.72 | 101.81 | 101.83 | 107.35 | 104.77 | 129.00 |
| usb_clkout | 60 | 95.37 | 91.64 | 109.79 | 111.82 | 81.80 | 81.59 | 83.46 |
| Router1 time (s) | | 5,604 | 4,808 | 5,695 | 2,881 | 6,596 | 4,405 | 3,836 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Grade 8 seed 4 with the floorplan met every clock and its bitstream was
written. Out of context the engine alone reached 138.2, 133.2 and
137.8 MHz at 125 MHz on seeds 1 to 3 (`make ooc UNIT=ladder_engine
FREQ=125 SEEDS="1 2 3"` on the same source).

## Worst paths

With the floorplan, book_clk is limited on both grades by a command
read's `m_valid`, which comes late from the window tag compare, through
the controller's `message_accept` into the fill queue's `writes_before`
and the message queue RAM (10.62 ns on grade 8 seed 4, 8.96 ns of it
routing). Commit 29ee79f keeps `m_valid` to the write pointer alone.

```
routing  3.18  7.46 Net g_eng[2].u_eng.cmd_loaded_TRELLIS_FF_Q_DI_LUT4_D_Z[1] (73,23) -> (107,52)
logic    0.18  7.64 Source u_sram.g_engine[2].message_accept_LUT4_Z.F
routing  1.28  8.92 Net u_sram.g_engine[2].message_accept (107,52) -> (120,56)
setup    0.00 10.62 Source u_sram.g_engine[2].u_fill.g_distributed.memory.0.1$DPRAM_COMB1.WD
1.65 ns logic, 8.96 ns routing
```
 On
grade 7 seed 4 sram_clk missed on `rst_sram`, routed from the clock block
at (20,13) to the controller's pipeline resets at (123,65) in 7.25 ns, and
29ee79f retimes it through two flip-flops in the controller. The three
tx_clk misses with the floorplan are the packetizer's `word_byte` decode
into the 64-bit word shift (grade 7 seeds 1 and 2, 9.54 ns on seed 2) and
into `mac_byte` (grade 8 seed 2, 8.04 ns), which e8a4589 takes from a
registered flag. Grade 7 seed 1 met book_clk and sram_clk with 1.3 % and
0.2 % to spare.

Without the floorplan, grade 8 seed 2 missed tx_clk on the falling-edge
reset copy of the transmit DDR cells, placed 50 columns from the pins with
half a period to reach them (4.91 ns), and 359cf95 keeps those cells in a
region beside the pins. Seed 1 missed book_clk on the A/B arbiter's
backstop into a line FIFO's move, routed from (72,12) to (7,47), because
`FLOORPLAN=0` drops the receive-line regions too.

`make crossings` bounds every clock pair of the seven finished runs within
one period of the faster clock, with 3.00 ns of least slack (book_clk to
rx_clk[1] on grade 8 seed 1 without the floorplan).

## Not finished

Router2 diverged on both seed-1 runs: its overused wires fell to 1,689
at iteration 25 on grade 8 and 3,584 at iteration 19 on grade 7, then
rose to 6,652 and 10,655, and both were stopped. Grade 8 seed 1 with the
floorplan spent over 1,200 s in one router1 step at 42,193 arcs and was
stopped, as was grade 8 seed 3 with 111,686 arcs left after 4,872 s.
Grade 7 seed 3 was stopped by mistake with 16,365 arcs left. The placement picture of grade 8
seed 4 is runs/015-g8-placement-seed4.png, with the legend of
flow/placement_png.py.
