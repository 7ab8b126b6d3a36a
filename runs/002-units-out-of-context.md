# Units timed alone out of context, grade 8

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static` at about a third above its clock, during
its development. The figures come from those runs on the unit's source as
it was then, before the commit named in the last column, which is the
commit that first carries that source. I/O primitives were given pin
constraints in a harness outside the repository where nextpnr refused them
out of context.

| Unit | Target | Fmax, seeds | LUT equivalents | EBRs | Source as of |
|---|---|---|---|---|---|
| rx_line | 166 MHz | 182.6 / 184.9 / 185.6 / 185.6 | 1,491 comb | 1 | e5e7f94 |
| line_fifo (two-EBR version) | 125 / 166 MHz | book 191.0, rx 231.9 | 300 comb | 2 | e5e7f94 |
| ab_arbiter | 125 MHz | 137.3 / 139.7 / 131.9 | 2,105 | 0 | 2688d93 |
| decoder | 125 MHz | 139.0 | 2,374 | 1 | 21e75da |
| usb_bridge with nine crossings | 80 MHz | usb_clk 170.3 | 1,517 | 0 | 21e75da |
| latency_monitor | 125 MHz | 152.1 | 749 | 1 | 21e75da |
| publisher | 166 / 125 MHz | tx 182.0 / 173.4 / 191.3, book 140.7 / 137.1 / 141.9 | 8,517 comb | 18 | 4049318 |
| sram_ctrl | 166 / 125 MHz | sram 170.7 to 179.6, book 150.9 to 155.8 | 2,496 | 2 | b7065cf |
| ladder_engine | 125 MHz | 125.8 / 134.3 / 131.8 | 12,803 comb | 30 | 236febe |

The line FIFO was rebuilt after these runs for one 144-bit entry a cycle
in four EBRs and was not timed alone again. The arbiter, decoder and
publisher exceed their LUT estimates, and four engines at 12,803 comb cells
each take 61 % of the device, which the full-design run in
runs/001-g8-first-place-and-route.md shows as congestion.
