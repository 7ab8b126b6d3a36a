# Grade 8 at df9f838: the refill's port request path on a free placement

The netlist of commit df9f838 registers the fill response before the
loader's parity lookup, the worst path of runs/013-both-grades-b135f4c.md,
and otherwise carries the RTL of b135f4c. It was synthesized with
`make synth` and placed and routed on grade 8 with `make pnr SEED=n
FLOORPLAN=0` on seeds 1 to 4 (receive lines floorplanned, engines placed
freely) and with the engine floorplan on seeds 2 and 3, six runs side by
side. Seeds 2 and 3 without the engine floorplan finished routing before
the session's runs had to stop; the other four were stopped while
routing. No bitstream was written.

## Clocks

The routed figures of seeds 2 and 3 (`FLOORPLAN=0`) are listed below,
from `flow/report.py` on each log and report.json.

| Clock | Target (MHz) | Seed 2 | Seed 3 |
|---|---|---|---|
| book_clk | 93.75 | 81.07 | 79.13 |
| feed_rxc[0] | 125 | 126.71 | 158.81 |
| feed_rxc[1] | 125 | 134.35 | 131.22 |
| feed_rxc[2] | 125 | 163.64 | 166.61 |
| feed_rxc[3] | 125 | 167.36 | 152.25 |
| sram_core_clk (sram_clk) | 125 | 142.86 | 133.51 |
| target_clk[8] (tx_clk) | 125 | 157.23 | 141.08 |
| usb_clkout | 60 | 115.05 | 95.25 |
| Router1 time (s) | | 1,509 | 1,432 |
| Hold violations | | 0 | 0 |

## Worst path

The fill-response path is gone. book_clk now fails on engine 2's message
port: from the posted write's load condition through the refill's new
permission to use the port in CALC and APPLY (`load_refill`, from the
line-rate refill of 601ca4f) into the port's holding register, 12.64 ns of
which 10.80 ns is routing. The engine is placed freely in this run, and
its logic spans columns 45 to 117. On seed 2 the worst path runs from
engine 0's command register into the SRAM controller's request queue RAM,
12.33 ns with 10.68 ns of routing, for the same reason. The engine
floorplan keeps an engine's RAMs together but made router1 slow on this
netlist. `make crossings` bounds every clock pair of both runs within one
period of the faster clock, with 3.50 ns of least slack.

## Not checked

Seeds 1 and 4 without the engine floorplan, and seeds 2 and 3 with it,
were stopped while routing with 28,000 to 49,000 arcs still overused. The
port permission would have to be decided a cycle ahead from registers, as
the refill's install permission is. Grade 7 was not run on this netlist.
The placement picture of seed 3 is runs/014-g8-placement-seed3.png.
