# Router1 convergence: LSR inputs beside the SRAM controller

Grade 7 seed 2 of 865b900 (the RTL of 0f7eb46) was placed and routed again
with router1, with and without the SRAM response region, and once more
with nextpnr's `--debug-router` output reduced by a script to the time and
search size of every arc and the nets it ripped up, in five-minute windows.
The placement is the same in every run with the same floorplan. None of
these runs wrote a bitstream or ran the routed checks, because the hooks of
`make pnr` were replaced by dump hooks.

## Cause

Router1 does not stall everywhere. In every window after the first 20
minutes of the debug run, almost all of the time went to a few arcs that
searched 1.2 to 2.6 million wires each, and every such arc ended on an LSR
input (a flip-flop's reset or a LUT RAM's write enable) in the tiles at
x 116 to 119, y 48:

```
rip_004  18.8 s g_eng[3].u_eng.command_high sink (119,48) visits 2,323,315
rip_004  14.8 s g_eng[3].u_eng.command_low  sink (117,48) visits 2,054,541
rip_005  net visits: u_sram.reset_pipe[1] 52,113,651
                     g_eng[3].u_eng.command_low 6,839,348, command_high 4,810,264
rip_005  sink time by 4 x 4 block: (116,48) 304.3 s of 315 s
```

`command_high` and `command_low` are engine 3's cache row write enables
(468 WRE pins each), and `reset_pipe[1]` is the SRAM controller's reset
(417 LSR pins). Engine 3's cache LUT RAM and the controller's pipeline
flip-flops (`stage_2`, `stage_3`, `fill_tag`, `fill_data`) share those
tiles, beside engine 3's EBR row 46 and the controller's pins. Each tile has
two LSR inputs, and the three nets fight for the wires that feed them. An
arc that cannot reach its LSR input without a rip-up searches the whole
device first.

The response region is not the cause alone. Without it the same nets led
the slowest arcs (2.1 to 2.8 s each), the tiles near the controller held
the same mix of cells (3,133 cells against 3,173 at x 106 to 124, y 40 to
56), and the run reached the 80-minute limit with 27,473 arcs left. With
the region moved to x 110 to 124, y 52 to 68, `command_high` and
`reset_pipe[1]` again led the search sizes (15.8 and 11.2 million visits in
20 minutes). Router2 on the same placement settled near 10,500 overused
wires with the region and 11,800 without, spread over the engines'
high-fanout control nets, and gave no finer answer.

## Fix

The SRAM controller's access pipeline (`pending`, `issue_late`, `stage_1`
to `stage_4`, the fill response and the parity check registers) now resets
only its valid, write and fill bits (3d8f0e3). The other fields are read
only beside a set valid bit, so about 400 flip-flops no longer use an LSR
input. flow/synth.tcl keeps the SRAM address pin register apart from
stage_1's address bits, which now load the same value without reset.
Lint, the `sram_ctrl` unit, the 45 short sessions and the Icarus run pass
at 3d8f0e3. No cycle, crossing or port behaviour changed.

## Results

The three seeds that had stopped were routed at 3d8f0e3 with the SRAM
response region kept.

| Run | Before | Router1 at 3d8f0e3 | Clocks at 3d8f0e3 |
|---|---|---|---|
| G7 s2 | 865b900: stopped by hand after 3,129 s with 160,543 arcs left; 2,524 s and 160,073 overused at 0f7eb46 (runs/027) | 1,508 s | all met: book 86.71, worst rx 127.65, sram 146.50, tx 155.35, usb 72.58 MHz |
| G7 s4 | 5a7ef93: 80-minute limit, 47,154 overused (runs/026) | 1,451 s | all met: book 89.17, worst rx 128.82, sram 142.35, tx 152.67, usb 65.70 MHz |
| G8 s3 | 5a7ef93: 80-minute limit, 10,121 overused (runs/026) | 1,595 s | all met: book 98.40, worst rx 158.15, sram 150.81, tx 173.49, usb 87.19 MHz |

The G7 s4 and G8 s3 baselines are of 5a7ef93, whose receive stamp differs,
and were not repeated at 865b900. Grade 7 seeds 2 and 4 keep only 2.1 %
and 3.1 % on the receive clocks. The placement of grade 7 seed 2 is
runs/031-g7-placement-seed2.png.

## Not done

The routed checks, `make crossings`, hold figures and bitstreams were not
made on these runs, and seeds 1 and 3 of grade 7 and 1, 2 and 4 of grade 8
were not routed at 3d8f0e3. Other LSR-heavy nets (the receive resets, the
book reset copies and `u_sram.sram_hold` span 130 to 205 tiles each) were
not examined.
