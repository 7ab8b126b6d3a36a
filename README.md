# flagler-lob

Futures depth-of-book appliance on a Lattice LFE5U-85F in CABGA554. Four
gigabit feed lines (two market segments, lines A and B each) update the
ten-level books of 26 instruments per segment, backed by an external
512K x 36 synchronous SRAM. A conflated top-10 snapshot stream leaves on a
fifth gigabit port, and a USB FIFO bridge carries control and statistics.
The design is built at full size: four receive lines, two A/B arbiters,
two decoders, four ladder engines of 26 ladders each with their 34 EBRs,
the SRAM controller on its pins, the publisher and the bridge. The
24-instrument build of release 1.0 remains a parameter (`SLOTS=24`).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design, sizes, margins, clocks, resets, latency and rate arithmetic |
| doc/interface.rst | feed and publish formats, ports, registers, ordering rules |
| doc/units.rst | interfaces between the units |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/model_checking.rst | Murphi models of the engine and arbiter protocols |
| doc/sram_timing.rst | SRAM interface timing budget, assumed figures marked |
| doc/io_timing.rst | RGMII receive and transmit and USB bridge timing budgets, assumed figures marked |
| doc/clocks.rst | clock and reset plan: clocks, PLLs, resets and every clock crossing |
| doc/testbench.rst | session and trace files, checks and limits of the testbenches |
| doc/pins.rst | pin and bank plan: banks, supplies and clock pins |
| doc/pins.csv | pin table, generated with the LPF by flow/pinplan.py |

The floorplan is specification Section 2.1 and flow/floorplan.py.

## Test command

```
make test
```

`.ci/run` installs what is missing and runs this command. It lints the RTL
(Verilator), checks the pin plan against the Trellis database, checks that
every register fed from another clock is a listed crossing, runs the
reference model's unit tests (pytest), the unit testbenches, the top-level
testbench on every short session under Verilator and one session under
Icarus, synthesizes the whole design with Yosys, packs it for the device
with nextpnr, shows that nextpnr's hold check fires on small designs
(between clocks and within one clock), checks that a pad register whose
reset mode differs from its I/O cell is caught, checks that every output of
the LPF states its slew and drive and that a small routed design carries
them in its configuration (`make pads-check`), and checks that the planted
faults of tests/mutants.csv are caught. Everything runs at 26 instruments
per segment unless `SLOTS=24` is given. `tb/run_session.py` takes
`--slots` from 24 to 31 only: the RTL elaborates without lint findings from
18 to 31 slots and takes no table commit at 32, and below 24 the sessions
address slots that do not exist. Counts 25 and 27 to 30 have not been
simulated. Every session fails on a
main-histogram latency above 600 ns, a recovery message above its bound,
an engine hold and service above 18 book cycles for a command outside a
backlog, a hold above the bound of specification Section 7.5 (37 book
cycles with one ladder waiting, 55 with more) or a service above 18 cycles
for a command of the recovery histogram, a recenter hold above 5 µs or on
another ladder, and a line FIFO at its skew limit without a skew gap.

Runs outside CI:

| Command | Result |
|---|---|
| `make model` | Murphi model checks (rumur), about 3 minutes |
| `make variants` | model variants without the review's fixes, each of which must fail |
| `make pnr GRADE=8 SEED=1` | place and route of the whole design with the receive lines, engines and decoders floorplanned (flow/floorplan.py; `FLOORPLAN=0` places freely) and the I/O cell, clock network and hold hooks, reports in build/pnr |
| `make routed-check` | pad registers against their I/O cells, clock networks, hold within each clock, and the slew and drive of every output pad against the LPF, on one routed run |
| `make crossings` | routed cross-domain delays of build/pnr/*/pnr.log against one period of the faster clock, and both SRAM crossings together against one book period |
| `make ooc UNIT=name FREQ=MHz SEEDS="1 2 3"` | one unit synthesized at the build's slot count and placed out of context, one seed a process |
| `make sim-long` | full line-rate sessions of 4 ms on both segments, on both grades' clocks |
| `make coverage` | line coverage of the RTL over the short sessions and unit testbenches, gate at 90 % |
| `make netlist-sim` | the synthesized netlist on `mixed_short` with the ECP5 cell models, port lines against the RTL run |
| `make equiv` | equivalence proofs of the receive and publish timing rewrites against their source before the rewrite, and of the receive stamp's parity LUTs against plain gray to binary |
| `make sram-proof` | formal check of the SRAM command-read wait on both grades and clock orders, and of a planted swap of writes and command reads, which must fail; 30 minutes or more a task, fails while undecided (it fails today) |
| `make release` | both grades on four seeds, crossings and routed checks judged seed by seed, the equivalence proofs, the long sessions, coverage and the netlist test of each grade, from a clean checkout |
| `make help` | the targets above in one list |

Generated files and their generators: rtl/top/pll_*.v (flow/gen_plls.sh,
ecppll), constraints/lob_top.lpf and doc/pins.csv (flow/pinplan.py).

## Status

The figures below name the commit and run that made them. Run records are
in runs/.

### Release run of d2345c8 (26 instruments)

`make release` from a clean clone of d2345c8 with its default limits, all
eight place and route runs side by side (runs/035-release-d2345c8.md),
met every clock, hold included, on all four seeds of both grades, with a
bitstream on each run, every crossing within its bound, the LPF identical
on all eight runs, and the equivalence proofs, the long sessions, line
coverage (98.4 %) and the netlist smoke test of both grades passing. The
routed checks pass their I/O cell, hold and output slew and drive parts on
every run, but their clock network part fails on every run, because both
PLL references reach CLKI over general routing (known issue 33), and the
SRAM contention proof is undecided (known issue 6). The release script
therefore ends with a failure, and release 1.2 is not marked.

The committed seed keeps 14.8 % or more on every clock of grade 8. On
grade 7 it keeps 6.2 % on book_clk but only 4.0 % on sram_clk, so the 5 %
target is not met on grade 7 seed 1 (known issue 1). d2345c8 holds since
release 1.1 the changes listed under it, the reset pin repair of the
bridge, PHY resets of 2,048 reference cycles, the slew and drive of every
output, a copy of the tx reset for the RGMII cells, and three book_clk
paths taken off their registers' enables (the snapshot reader's commit
test, the decoder's last tick and the loader's open bits), which raised
grade 8 seed 1 from 98.43 MHz (4.99 %) in the release run of 9af053d
(runs/034) to 107.60 MHz. Later commits change documents, tests and run
records only.

| Clock (MHz) | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 107.60 | 107.50 | 105.66 | 103.01 | 88.49 | 89.65 | 93.70 | 88.64 |
| feed_rxc[0..3], worst | 125 | 183.32 | 179.34 | 187.41 | 185.80 | 151.65 | 153.42 | 165.21 | 161.89 |
| sram_core_clk | 125 | 143.49 | 155.88 | 154.20 | 151.03 | **130.01** | 138.45 | 143.00 | 133.74 |
| tx_clk | 125 | 170.59 | 159.36 | 161.06 | 167.06 | 145.82 | 149.01 | 146.18 | 154.25 |
| usb_clk | 60 | 88.89 | 80.48 | 83.79 | 82.20 | 68.05 | 70.96 | 72.59 | 74.39 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Router1 time (s) | | 3,664 | 3,735 | 3,088 | 3,125 | 3,813 | 3,672 | 4,097 | 3,043 |

### Release 1.1 (26 instruments)

Release 1.1 is commit 5a7ef93, the 26-instrument product build with grade
7's book clock at 83.33 MHz. The release run from a clean clone of it
(runs/026-release-5a7ef93.md, each place and route limited to 80 minutes)
closed both grades: the committed seed 1 and at least one other meet every
clock with a bitstream on each grade, with no hold violation, every
crossing within its bound, the LPF identical on all eight runs, and the
equivalence proofs, the long sessions, line coverage (98.3 %) and the
netlist smoke test of both grades passing. Grade 7 seed 3 misses a receive
clock, and grade 8 seed 3 and grade 7 seed 4 reached the limit in router1
(known issues 1 and 3). The release runs of b9c285b and 1c9dfcd before it
did not close grade 7 (runs/023 and runs/025).

| Clock (MHz) | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 106.22 | 100.08 | stopped | 104.40 | 89.59 | 86.92 | 90.12 | stopped |
| feed_rxc[0..3], worst | 125 | 150.63 | 140.75 | | 159.97 | 129.25 | 135.28 | 113.95 | |
| sram_core_clk | 125 | 152.81 | 155.13 | | 155.84 | 132.75 | 137.61 | 135.17 | |
| tx_clk | 125 | 156.79 | 160.33 | | 165.29 | 135.30 | 129.43 | 150.44 | |
| usb_clk | 60 | 81.35 | 83.54 | | 80.66 | 72.73 | 75.65 | 75.87 | |
| Hold violations | | 0 | 0 | | 0 | 0 | 0 | 0 | |
| Outcome | | met | met | stopped | met | met | met | not met | stopped |

Since release 1.1 the receive lines build their stamp conversion from
parity LUT instances (0f7eb46, runs/027), the SRAM controller's access
pipeline resets only its class bits (3d8f0e3), the receive MAC and UDP
filter decide their enables from registers (31d213b, 9567015, c342775),
and the bridge hands the bus back one cycle later (0f0847b). The three seeds that had not finished router1 (grade 7
seeds 2 and 4, grade 8 seed 3) finished in 1,451 to 1,595 s at 3d8f0e3 and
met every clock (runs/031-router1-lsr-inputs.md). The receive changes were
routed without the reset change on grade 7 seeds 1 and 3 and grade 8
seed 1, and met every clock (runs/030-g7-receive-margin.md). The two have
not been routed together outside that one measurement: `make pnr` at
f5acbde, which holds both, met every clock on grade 7 seed 1 (book_clk
85.83, worst receive clock 154.06, sram_clk 131.11, tx_clk 149.21, usb_clk
77.15 MHz, router1 1,522 s) and grade 8 seed 1 (104.25, 177.87, 159.49,
169.72 and 88.28 MHz, router1 1,477 s), with no hold violation. Grade 7
seed 1 keeps 3.0 % on book_clk and 4.9 % on sram_clk against the 5 % target
(known issue 1). These two runs have no run record, and their routed checks
and crossings were not run.

### Release 1.0 (24 instruments)

Release 1.0 is commit 13febd1, with grade 7's book clock at 83.33 MHz.
`make release` from a clean checkout of it (runs/018-release-13febd1.md)
closed both grades on all four seeds, with every clock met, no hold
violation and a bitstream on each run, the LPF identical on all eight,
every crossing within its bound on each seed, and the long sessions, line
coverage and the netlist smoke test passing. Its table is kept as history.

| Clock (MHz) | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 105.79 | 102.60 | 100.53 | 102.39 | 88.63 | 86.39 | 85.35 | 88.79 |
| feed_rxc[0..3], worst | 125 | 169.58 | 150.20 | 175.13 | 158.03 | 143.74 | 142.15 | 140.75 | 148.43 |
| sram_core_clk | 125 | 143.39 | 144.47 | 145.10 | 143.37 | 125.87 | 135.39 | 134.08 | 128.34 |
| tx_clk | 125 | 171.20 | 163.64 | 157.18 | 156.27 | 153.94 | 126.65 | 146.26 | 135.06 |
| usb_clk | 60 | 93.18 | 94.05 | 93.98 | 100.68 | 81.97 | 74.11 | 85.38 | 86.80 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

The known issues below are those of the current build, and the Met table
names the run of each figure.

### Met

| Item | Figure | Run |
|---|---|---|
| Top-level testbench, short sessions | 50 of 50 pass at 26 instruments against the bit-exact reference model with every limit on, no listed miss, the four `hole_*` sessions, `engine_land_race_1` and `pin_self_reset` included | `make sim` at d2345c8, `.ci/run` at 36200e8 |
| Reset pin during a bridge self reset | `pin_self_reset`: `reset_n` pulled low for 2 µs at six delays from 80 to 330 ns after the seventh byte of the `SOFT_RESET` write 0x0000000C, with the publish domain held; `SOFT_RESET` and `SCRATCH` read 0 and `DOMAIN_UP` 0xF7 after each, 588 checks. The RTL of 93b1b5e reads 0x00000004, 0x5EEDA067 and 0xF3 in every round (runs/032) | `make sim` at acffa6b |
| Bridge pin reset and power-up values, unit level | `pin_during_self_reset` and the random power-up runs `usb_bridge_random_2` and `_4` pass; the bridge of 93b1b5e fails the case 24 times and reads `SOFT_RESET` 0x47 and 0x56 after power-up | `make units` at acffa6b |
| PHY reset length | in every session the five PHY resets rise 2,050 to 2,051 `clk_25m` periods after each `reset_n` rise (2,048 counts and the synchronizer); 93b1b5e rises after 41,038 to 41,078 ns | `make sim` at acffa6b, `make icarus` at 0a4b773 |
| Output slew and drive | 92 outputs and bidirectionals state SLEWRATE and DRIVE in the LPF and no input does (the LPF of 93b1b5e fails 184 settings); on the small routed design of `make pads-check` 15 pads match the LPF, 7 pads at 2.5 V are listed as drive not settable, and a changed slew fails | `make pins-check`, `make pads-check` at 40725b6 |
| Removals of sparse ladders through a hole (design review row C7) | `hole_one_ladder`, `hole_two_ladders`, `hole_three_ladders`, `hole_all_ladders` and their `_g7`, `_long` and `_long_g7` entries, 16 of 16 pass. Longest hold behind a backlog 30 of 37 cycles with one ladder and 44 of 55 with more on grade 8 (12 and 42 on grade 7). Every recovery message within its bound, the longest 10,266.1 ns after the 10 µs skew. Backlogs drained 7.35 to 17.31 µs (grade 8) and 8.09 to 26.67 µs (grade 7) after the release, against the budget queue's 8.26 to 24.96 and 9.29 to 39.31 µs (runs/028-backlog-after-hole.md) | `python3 tb/run_session.py --only hole_... -j 5` at dd53b07, traces checked again at d6a8bfd |
| Engine hold behind a backlog (specification Section 7.5) | `ladder_engine_backlog`: holds of 33, 33, 45 and 45 cycles with 1, 2, 3 and 26 ladders against bounds of 37, 55, 55 and 55; fails with the bounds one cycle below | `python3 tb/unit/run_units.py --only ladder_engine_backlog` at d6a8bfd |
| Two-ladder model race (design review row C6) | `engine_land_race_1`, `land_race_emptied` and `land_race_cleared` reach the race point in 18, 10 and 10 of 18, 10 and 10 runs with the landing target's refill response held; with planted fault 18 they fail with 27, 19 and 19 errors | `python3 tb/unit/run_units.py --only ladder_engine ladder_engine_land_races` at d32225d |
| Line-rate removals across sparse ladders (design review rows C6 and C7) | `sparse_two_ladders`, `sparse_three_ladders` and `sparse_all_ladders` (every ladder of one engine): 6 cycles of hold and service, main maxima 232.0 ns on grade 8 and 260.0 ns on grade 7 (19/22, 49/51 and 57/65 cycles at e061d02); their 4 ms versions on both segments the same at 3.698 to 3.699 M/s a segment | `.ci/run` and the release run at 5a7ef93 |
| Line-rate sparse-book flood, one ladder | `sparse_top_removal` and its 4 ms version: 6 cycles, 232.0 ns (grade 8) and 260.0 ns (grade 7) | release run at 5a7ef93 |
| Grade 8 closed at 26 instruments | every clock met with a bitstream on all four seeds, book_clk 103.01 to 107.60 MHz against 93.75 MHz; the committed seed keeps 14.8 % or more on every clock (runs/035-release-d2345c8.md) | release run at d2345c8 |
| Grade 7 closed at 26 instruments | every clock met with a bitstream on all four seeds at 83.33 MHz: book_clk 88.49 to 93.70 MHz, worst receive clock 151.65 to 165.21 MHz, sram_clk 130.01 to 143.00 MHz, tx_clk 145.82 to 154.25 MHz; the committed seed keeps 6.2 % on book_clk and only 4.0 % on sram_clk (runs/035-release-d2345c8.md, known issue 1) | release run at d2345c8 |
| One-sided SRAM-path flood | longest service 14 book cycles (limit 18), 315.9 ns on grade 8 and 355.2 ns on grade 7; the 4 ms version 15 cycles, 328.0 and 368.0 ns | `.ci/run` at b9c285b and the release run at 5a7ef93 |
| SRAM contention (design review row C2) | round trip 8 book cycles alone and 9 at coinciding edges on both grades, room for 4 `sram_clk` cycles of contention in the 18-cycle service; the review's case takes 2 (was 18 to 19 cycles of service); largest found 4 in 20,000 mixes (SRAM timing document, Section 10) | `sram_ctrl` unit cases at 884b980 |
| Full line-rate runs, 4 ms on both segments, both grades | 40 of 40 long sessions pass with no listed miss; 3.696 to 3.699 M/s sustained on each segment; main maxima 328.0 ns (grade 8) and 368.0 ns (grade 7) | `make sim-long JOBS=5` at 0cc1aa4, 40 of 40 in the release run at d2345c8 |
| Recovery after a hole | `skew_60us_hole`: no main message above 600 ns, 762 recovery messages within their bounds | `.ci/run` at b9c285b |
| Checker timing after a jump back | each message timed from its forwarded copy by line and restart epoch; `short_jump_lost_start` and `arbiter_no_hold` pass on the design's merits, a planted late commit fails | `make reftest` and sessions at 88713eb, release run at b9c285b |
| Latency monitor range | 17-bit stamp, `LATENCY_MAX` holds at 32,767 book cycles; `latency_readback_wrap` reads back a maximum above 512 cycles against the trace | `.ci/run` at b9c285b |
| Snapshot reader sample cycle | `publisher` cases `commit_in_sample_cycle` and `clear_in_sample_cycle`: a commit of the held slot lands in the sample cycle in 64 of 64 trials and `clear_all` on a fresh side in 24 of 24, each read dropped and the side sampled again; with the late drop removed they fail with 65 and 24 errors, and with only its clear term removed the clear case fails with 24 (testbench document, Section 8.8) | `python3 tb/unit/run_units.py --only publisher` at 333f5c2 |
| Decoder band after a length write | `decoder` case `length_then_commit`: a `COMMIT` applied in the cycle after a queued length write is reached in 2 of 2 rounds (raising and lowering the length), and messages at both band edges follow the new length; with `band_ready` set regardless of `length_fresh` the case fails with 6 errors and the older cases pass | `python3 tb/unit/run_units.py --only decoder` at cbadf06 |
| Refused bridge writes | a write that finds the decoder's shadow queue full is not performed and completes with status 4; decoder and bridge unit cases, a planted status 0 fails | `make units` at 9fc9a5f |
| SRAM parity errors at the top level | `sram_parity_errors`: a message read, a refill read and a window fill each meet a parity error, `PARITY_ERRORS` reads 3, the sides go stale and each refresh repairs its side | `.ci/run` at b9c285b |
| Four-state run of the full design (Icarus) | `mixed_short` passes with no unknown control output after reset | `.ci/run` at b9c285b |
| Line coverage | 98.4 % of the RTL's lines (3,303 of 3,356) at 26 instruments, gate at 90 %, the listed-miss unit testbench left out by name | release run at d2345c8 |
| Netlist smoke test | the grade-8 and the grade-7 netlist at 26 instruments each pass `mixed_short`, 32 published datagrams and 52 register responses equal to the RTL run | release run at d2345c8 |
| Equivalence proofs | rx_mac, pub_fifo and pub_tx proven against their source before ce651cb (16,752, 32,901 and 1,622 points), the loader's open-bit clear of d2345c8 inside a wrapper that ties its void ports as the engine does (1,649 points; a clear with no stale term fails), and the receive stamp's parity LUT conversion against plain gray to binary at `STAMP_W` (17 bits) | `make equiv` at bee194b; the release run at d2345c8 ran the proofs without the loader row |
| Bridge bus turnaround | D driven two `usb_clk` edges after OE# rises and released two edges before OE# falls. With the FIFO chip releasing 7.15 ns after the next CLKOUT edge the shortest gaps are 20.40 ns (to the chip) and 8.92 ns (back) over about 1,280 turnarounds each way; the RTL of 865b900 fails at −7.75 ns. A bridge register command still takes 25 cycles (416.7 ns) | `python3 tb/unit/run_units.py --only usb_bridge` at 0f0847b |
| Engine protocol models | engine model 7,274,147 states; two-ladder refill model 1,111,643 states, 16 s; no error; ten variants without the review's fixes fail | `make model`, `make variants` at aa084d5 |
| A/B arbiter model | 7,741,377 states, no error; three variants fail | `make model`, `make variants` on the source of 601ca4f |
| Reference model unit tests | 179 pass, with hand-worked cases | `pytest` in ref/ at acffa6b |
| Unit testbenches | 20 pass and 1 is a listed miss (`latency_monitor_hold`); `ladder_engine_backlog` passes against the bound of specification Section 7.5 | `.ci/run` at 36200e8 |
| CI | `.ci/run` in a clean clone passed in 40 min 39 s at 36200e8 with nothing else running, 17 of 17 planted faults caught | `.ci/run` at 36200e8 |
| Planted faults | 17 of 17 live faults caught at 26 instruments, rows 9, 16 and 18 among them, 1 listed as equivalent | `make mutants JOBS=3` at d32225d |
| Clock crossings | every register fed from another clock is listed; every routed clock pair within one period of the faster clock on all eight runs (least slack 4.04 ns on grade 8 and 3.40 ns on grade 7), and both SRAM crossings together within one book period (at most 5.35 and 5.99 ns) | release run at d2345c8 |
| I/O cells, hold within one clock, output slew and drive | pad registers match their I/O cells, hold within each clock with 0.30 ns of assumed skew, and every output pad carries the LPF's slew (and drive at 3.3 V) on all eight runs; least hold margin 106 ps (grade 8) and 71 ps (grade 7). The clock network part fails on the PLL reference route (known issue 33) | release run at d2345c8 |
| Pin and bank plan | every port on the pin and I/O standard of release 1.0, one LPF for both grades, identical on all eight runs; since 3ce8df5 the LPF also states the slew and drive of every output | `make pins-check`, release run at d2345c8 |
| Engine alone at 26 ladders | 133.69, 132.93 and 139.90 MHz against 125 MHz (grade 8); 116.92, 107.54 and 117.08 MHz against 111 MHz (grade 7) | `make ooc UNIT=ladder_engine` at bbab2cc |
| Packing | 63,394 of 83,640 comb cells, 36,356 flip-flops, 179 of 208 EBRs (plan 184), 8 multipliers, 121 I/O on grade 8 (63,378 and 36,412 on grade 7), against an estimate of 48,900 LUTs | release run at d2345c8 |

### Open

| Item | State |
|---|---|
| Release 1.2 | the release run of d2345c8 meets every clock on all eight runs, but fails the PLL reference route and the undecided contention proof, so release 1.2 is not marked (runs/035, known issues 6 and 33) |
| 5 % margin on the committed seeds | not met on grade 7 seed 1, whose sram_clk keeps 4.0 % (130.01 MHz) on the path from `rd_take` of engine 1's message queue through its LUT RAM read into `message_credit`; grade 8 seed 1 keeps 14.8 % or more on every clock (release run at d2345c8, known issue 1) |
| Routing time | router1 took 3,043 to 4,097 s a run with eight runs side by side at d2345c8, against 1,451 to 1,595 s for three runs of 3d8f0e3 (runs/031, runs/035, known issue 3) |
| SRAM contention proof (design review row C2) | `make sram-proof` does not decide: its induction did not close after 33 min and the planted swap is not caught (known issue 6) |
| Reference clock on dedicated routes | both PLL references reach `clk_25m` over seven general routing wires, which the routed check now fails; a cascade of the second PLL from `sram_clk` left its reference unrouted (runs/029, known issue 33) |
| Latency after an `sram_clk` reset (design review row C11) | `latency_monitor_hold` reads 9,553 for 140,625 cycles (known issue 12) |

## Known issues

1. **Margins on the committed seeds.** Every clock must keep at least 5 %
   on the committed seed of each grade. In the release run of d2345c8
   (runs/035) grade 8 seed 1 keeps 14.8 % or more on every clock, but
   grade 7 seed 1 keeps only 4.0 % on sram_clk (130.01 MHz against
   125 MHz), so the target is not met on grade 7. That path runs from
   `rd_take` of engine 1's message queue in the SRAM controller through the
   queue's LUT RAM read into `message_credit` (7.69 ns, 7 LUTs, 5.78 ns of
   routing). The same path set sram_clk at c342775 (7.28 ns) and at f5acbde
   (131.11 MHz, 4.9 %), and it has not been changed. Grade 7 seed 1 keeps
   6.2 % on book_clk (an arbiter's `head_behind` into an `item` enable,
   11.30 ns) and 13.4 % or more on its other clocks. Grade 8 seed 1's
   book_clk is now set by an engine's `level_changed` into the loader's
   `win_req` (9.29 ns). In the release run of 9af053d (runs/034) grade 8
   seed 1 kept 4.99 % on book_clk (98.43 MHz) through the snapshot reader's
   commit test, which d2345c8 took off the `step` enable, together with the
   decoder's last tick and the loader's open bits. Every clock of the other
   six runs keeps more than 5 %, the least being book_clk of grade 7 seed 4
   (6.4 %, 0.5 % at 9af053d). Lowering grade 7's book clock to the next PLL
   step would not help the 125 MHz clocks. Out of context at 26 ladders the
   engine reaches 116.92, 107.54 and 117.08 MHz on grade 7 against 111 MHz
   (`make ooc` at bbab2cc), and rx_mac 169.46, 167.06 and 169.38 MHz at
   c342775. The receive ring's read and write never meeting at one address
   is reasoned and checked in simulation (9567015), not proved.
2. **Grade 7's SRAM controller takes one more sram_clk cycle.** Grade 7
   registers each access once between the grant and the pin registers,
   because the turnaround decision did not reach the I/O cells within one
   period (runs/016). Since the arbiter change of 884b980 the message
   response is taken a book cycle sooner on both grades, and the round
   trip is 8 book cycles alone and 9 at coinciding clock edges on both
   grades (SRAM timing document, Section 10). `flood_sram_path_g7` serves
   in 14 cycles (355.2 ns) at 884b980.
3. **Routing time.** Router1 stalled on some seeds after the SRAM response
   region was added (five of sixteen release runs of 1c9dfcd and 5a7ef93,
   one of six runs of 0f7eb46). The router's debug output of grade 7 seed 2
   showed every slow arc ending on an LSR input near x 117, y 48, where
   engine 3's cache write enables (`command_high`, `command_low`, 468 WRE
   pins each) and the SRAM controller's reset (417 LSR pins) share tiles;
   without the region the same nets led and the run still reached 80
   minutes, and a moved region did not help (runs/031). With the reset
   taken off the controller's pipeline fields (3d8f0e3) the three seeds
   that had stopped finished router1 in 1,508, 1,451 and 1,595 s and met
   every clock. Those runs used dump hooks instead of the flow's, so no
   routed check, crossing check or bitstream was made, and the other five
   seeds were not routed at 3d8f0e3. Other wide LSR nets (the receive
   resets, the book reset copies, `u_sram.sram_hold`) were not examined.
   Router1 took about 4,100 s on two grade-7 runs of c342775, which lacks
   3d8f0e3, on a machine loaded beyond its cores. In the release runs of
   c229f36, 9af053d and d2345c8, eight runs side by side on 15 cores,
   every run finished router1, in 4,528 to 5,287 s, 3,403 to 4,238 s and
   3,043 to 4,097 s (runs/033, runs/034, runs/035). Whether the longer times come from the
   shared machine alone was not measured. Router2 settles near
   10,500 overused wires on this design and was not used.
4. **The design is larger than its estimate.** Packing gives 63,061 (75 %) comb
   cells on grade 8 at b9c285b against an estimate of 48,900 LUTs. Out
   of context at 26 ladders an engine takes 6,126 LUT4 and 34 EBRs
   (87d9200); the refill across ladders added 244 LUT4 and 40 flip-flops
   (0825a21), the SRAM arbiter's third queue read port about 600 comb cells
   and 52 distributed-RAM cells (884b980), and the 17-bit stamp about 1,000
   comb cells and 480 flip-flops (02cea14). The cache RAM and the working
   copy's load logic remain the engine's largest parts (doc/units.rst,
   Section 2.5.1).
5. **The hold behind a backlog rests on a derived bound (design review
   row C7).** When a hole is filled, removals of cached levels reach an
   engine back to back, and the engine holds a command until a refill
   installs. Specification Section 7.5 bounds that hold at 37 book cycles
   with one ladder waiting and 55 with more, at the 12-cycle SRAM round
   trip of the 18-cycle service (d6a8bfd). The checker holds every command
   of the recovery histogram to that bound, and every other command to 18
   cycles of hold and service. The sessions through a hole reached 44 of 55
   cycles (runs/028), and `ladder_engine_backlog` reached 45. The step
   figures were read from the RTL and counted in one probe run, and the
   bound is not proved. The 4 cycles allowed for fill writes of the same
   ladder were never met in a run, and the 2,000-cycle window that counts
   the ladders waiting is reasoned. No drain rate is derived. The unit
   testbench drained at 14.1 to 16.4 cycles a removal, below the budget's
   18, and no 60 µs hole was run during a sparse removal flood. A table
   commit behind a backlog keeps the 18-cycle rule and was not run. Mixed
   removal patterns on two ladders can still make a command wait 1 cycle at
   grade 7's message interval, within the 18 cycles, and the worst pattern
   over all traffic was not derived. The two-ladder model's race, a command
   of the landing ladder that meets its landing target while the search
   holds the other ladder, is reached in every run of the engine unit cases
   `engine_land_race_1`, `land_race_emptied` and `land_race_cleared`, which
   hold the target's refill response (d32225d). Each fails with the model
   variant's fault planted (planted fault 18, added by hand with an operator
   outside the drawing script's list). The session `engine_land_race_1`
   still does not reach the race and passed with the fault planted. Of the
   older unit cases only `random_sparse_ladders` and
   `land_abort_land_emptied` catch that fault; the other `land_abort_*`
   cases and `ticks_0_and_4095` fail only on levels that those two leave
   behind, because every case checks every slot at its end. The emptied and
   cleared races follow from the RTL, because the model's install check
   hides them. The ask side, a target landed from its slot, and a command of
   the search's ladder that aborts the other ladder's target were not run.
6. **SRAM contention is bounded by search, not proved (design review row
   C2).** The arbiter grants command reads first, then posted writes,
   refill reads and fills, on a turn that advances every cycle (884b980).
   By the SRAM timing document, Section 10, the 18-cycle service holds up
   to 4 `sram_clk` cycles of contention on both grades, and on grade 8 only
   while both SRAM crossings together stay within one book period, which
   `make crossings` checks. The largest contention found is 4 cycles in
   20,000 random mixes (`sram_ctrl` unit case at 884b980). The formal
   check `make sram-proof` (9ab077f) drives the controller's RTL from four
   engine models bound by the specification's rules. It reaches 3 cycles
   at line rate on grade 8, but its k-induction of the 4-cycle bound did
   not close at depth 20 after 33 minutes, and a copy with writes granted
   ahead of command reads shows no violation within 31 steps, so the target
   fails and the swap is not caught (SRAM timing document, Section 10.4).
   In the release run of d2345c8 the `alone` tasks of both grades and
   `most_g8` pass, the four `wait` tasks end unknown after 2,476 to
   2,953 s, and the swapped order ends unknown and is not caught
   (runs/035). The harness gives
   the crossings no routed delay, has no reset after the start, allows two
   refill reads of an engine in flight and does not cover the backlog
   drain after a hole. Specification Section 13 still cites the search
   figure.
7. **The recovery class is set by a budget queue, not by the design.** A
   message is in the recovery histogram while a queue that serves one item
   every 18 book cycles is still draining the backlog after a hole
   (specification Section 12.2), and each recovery message must commit
   within 600 ns of its start in that queue. The design serves mixed
   traffic in about 6 cycles an item, so in `skew_60us_hole` its queue is
   empty 18.25 µs after the release (by the drain rule of 0cc1aa4) while the budget's empties after
   146.5 µs, and the messages in between are in the recovery histogram
   with their normal latency. A gap marker's entry time is the model's gap
   decision, not a traced event.
   The class also decides which commands may wait for a refill up to the
   hold bound of specification Section 7.5, so a line-rate command up to
   39 µs after a 10 µs hole is not held to 18 cycles (22 cycles in
   `hole_all_ladders`, 13 µs after the release).
8. **Recovery on grade 7.** By the budget a backlog drains 1,071 ns per
   waiting message over full datagrams on grade 7 at 83.33 MHz (661 ns on
   grade 8), so a 60 µs hole keeps the messages of the following 237 µs in
   the recovery histogram (146 µs on grade 8). This reading of "each
   message" needs the customer's confirmation.
9. **Skew just beyond the limit.** From 72.3 µs to about 84 µs of skew, B's
   copy of the lost datagram is released while A's FIFO fills, and the
   generator's 5 µs margin rejects every skew below about 89 µs.
   `skew_90us_gap` is the nearest session, and a gap declared part-way
   through B's copy is not run.
10. **Copies that a held line drops are not timed.** The checker times a
    message from the copy that the arbiter forwards, found by its line and
    its restart epoch (88713eb). A copy that a line held by a restart
    delivers earlier and the arbiter drops is never timed: in
    `short_jump_lost_start` line A's copy of a reused number arrives 1.5 µs
    before the forwarded copy of line B. Whether the requirement's latency
    counts from such a copy needs the customer's confirmation.
11. **The restart latch needs a jump back of more than about 222 numbers.**
    A shorter backward jump on a line that also lost the first datagrams of
    the new numbering is not recognized. This is a rule of the design, with
    its arithmetic in specification Section 9.2. `short_jump_lost_start`
    shows the one-line case. The case where neither line shows a backward
    step is reasoned only.
12. **The latency monitor holds at 32,767 book cycles.** The stamp is 17
    bits and `LATENCY_MAX` reads at most 32,767 (349.5 µs on grade 8,
    393.2 µs on grade 7). The longest latency that supported traffic gives
    is 16,132 cycles on grade 8 (specification Section 12.3). A
    `LINE_TIMEOUT` above 26,600, or a line lagging beyond the supported skew
    at a low message rate, gives a latency that reads as the limit. The line
    FIFO keeps a stamp from wrapping only while the message waits in it, so
    an `sram_clk` reset held for 131,072 book cycles or more can make
    `LATENCY_MAX` read low (design review row C11, unit case
    `latency_monitor_hold`, a listed miss). The rebuild of the stamp needs
    the entries of one datagram less than 512 book cycles apart, which
    holds at gigabit rate and was not checked at lower PHY rates. The
    monitor counts recovery messages as well, and the read-back rule takes
    the forwarded copy to be within 100 ns of the first copy, so the monitor
    is read only in sessions without receive-line resets. A message that
    waits more than 400 µs is outside the checker's window and fails the
    run.
13. **Register reads left unchecked.** Reads around mid-traffic resets and
    table commits are judged from the trace within a window of 5 µs, which
    covers the worst placement of 1.48 µs on grade 7 (testbench document,
    Section 5.1). Reads that the generator leaves as `-` because their
    timing variants disagree are not checked.
14. **Model limits.** The engine model runs at most 3 messages and 2
    recenters, with quantity steps of one, and does not model the two
    dependent group reads or the bound on refill restarts. The two-ladder
    refill model runs 4 messages on two ladders of three ticks without the
    window, the loader or message reads, takes a refill response in one
    step, has no hold of commands while a ladder is at its published
    entries and no fairness; the unit testbench found two races in what it
    leaves out. The arbiter model allows one restart per run. All are stated
    in doc/model_checking.rst.
15. **Line FIFO crossing latency.** The receive unit measured 51 to 61 ns
    from the message's last byte to the arbiter's head against 59 ns in the
    architecture's budget, before the line FIFO was rebuilt for one entry a
    cycle; the rebuilt FIFO was not measured alone. The latency budget
    carries the decoder's command register and the register slice
    (specification Section 12.1).
16. **Block RAM against the plan.** The line FIFO change (design review row
    C1) adds 8 EBRs to the plan, 168 with 24 instruments and 184 with 26, of
    208. The synthesized design takes 163 and 179, because the SRAM
    controller, the monitor and the bridge use fewer than planned. The
    17-bit stamp adds none.
17. **The SRAM timing rests on assumed figures.** The controller issues a
    deselect between a read and a write in either direction and captures
    at 45° on both grades. Every SRAM output, the forwarded clock included,
    is LVCMOS33 at 8 mA with fast slew (3ce8df5). The budget adds the
    output adder of that setting, taken from the timing library in the
    Trellis database because the datasheet's adder table was not found (0
    to 0.43 ns on grade 8, 0 to 0.59 ns on grade 7, assumed). By the
    assumed figures every margin is positive. The smallest is the read
    setup, 0.57 ns on grade 8 and 0.41 ns on grade 7 (1.0 ns before),
    because the adder delays the forwarded clock (doc/sram_timing.rst). A
    capture phase of 67.5° or 90° would now give a negative read setup on
    grade 7; 37.5° would raise the smallest margin to 0.63 and 0.58 ns and
    was not applied. The SRAM model has no low-Z or high-Z timing. The SRAM pin registers have no
    reset and reach their idle level one cycle after the controller.
18. **SRAM parity errors at the top level.** `sram_parity_errors` meets a
    parity error on a message read, a refill read and a window fill, each
    once, and the reference model cannot check that the refill target or
    the recentered range really holds the faulted tick; the session is
    built so that it does. A refill or fill error that arrives while a
    command holds the ladder, an error on a word served by forwarding and
    an error in a byte other than byte 0 are not run at the top level.
19. **Engine window RAM deselect.** The ladders that share a window EBR are
    deselected through the EBR's synchronous output reset. `make
    netlist-sim` checks this on the synthesized netlist with a DP16KD model
    that follows the Yosys mapping's port rules. It is not checked against
    the device or a vendor model.
20. **Unit testbench gaps.** No planted fault was found that the engine's
    `refill_response_abort` sweep catches alone. An abort missing from the
    refill's summary-request clear is not caught (reasoned unreachable, not
    proved). No session or unit case notices a refill allowed to install in
    the END cycle of a level command. No session writes `LINE_TIMEOUT`
    before a book reset. No top-level session fills the decoder's shadow
    queue, so status 4 is tested in the decoder and bridge unit testbenches
    only. Planted fault 16 (the remainder window group built as four 2K x 9
    lanes) behaves like the intended design and is caught only by the
    engine testbench's check of the RAM's shape. `commit_racing_reader`
    passes with the snapshot reader's late drop removed, which only the
    sample cycle cases catch in full, and those land one instrument at a
    time, without FIFO backpressure or table rewrites. The decoder case
    `length_then_commit` and the reader's sample cycle cases read internal
    signal names of their units.
21. **Receive-side timing.** A message's stamp is the book time that the
    synchronizer held three `rx_clk` edges before its FIFO write, because
    it is converted from gray in a register of its own (65c68d9), so the
    monitor can read up to two book cycles more than the message took. A UDP port write reaches the filter in the
    third `rx_clk` cycle after its strobe. The receive lines and the
    publisher give their register read data two cycles after the strobe.
22. **Out-of-context timing is partial.** nextpnr refuses IDDRX1F and
    ODDRX1F out of context, so `rx_line`, `publisher` and `sram_ctrl` are
    timed alone only with behavioural I/O registers, by hand (publisher
    138.0 to 141.9 MHz book_clk and 160.4 to 166.7 MHz tx_clk on grade 7
    at 5d17a15; sram_ctrl 164.0 to 167.1 MHz on grade 7 at 884b980). On
    grade 7 the publish FIFO EBR's clock to output (5.05 ns) holds tx_clk
    just under 166 MHz on two of three seeds. The loader's and the
    refill's one-hot state registers rely on Yosys honouring
    `fsm_encoding`. The equivalence proofs of the receive and publish
    rewrites of ce651cb run in `make equiv` and in the release (rx_mac,
    pub_fifo and pub_tx), with resets treated as synchronous.
    `make equiv` also proves the receive stamp's parity LUT conversion
    against the plain gray-to-binary conversion (fde8c29), through the ECP5
    LUT4 model that Yosys ships, which was not compared with the vendor's
    library. Parity gives the same result in any pin order, so an error in
    that model's pin order could not show.
23. **Interface budgets rest on assumed figures.** The ECP5 I/O figures in
    doc/io_timing.rst are not confirmed from the datasheet, and their
    output adders come from the Trellis timing library, not from the
    datasheet's adder table. The RGMII transmit margins (0.18 ns) do not
    depend on the adder, because TXC and the data share it. With it the
    bridge outputs meet the FIFO chip's setup by 1.64 ns on grade 8 and
    0.78 ns on grade 7 (2.07 and 1.37 ns before). RGMII receive
    needs the feed PHYs' internal RX delay, a board requirement in the pin
    and bank plan (0.58 ns setup and 0.98 ns hold with it, −1.12 ns both
    without). The bridge drives D two `usb_clk` edges after OE# rises
    (0f0847b), so the handback leaves 19.15 ns on grade 8 and 18.29 ns on
    grade 7 if the FIFO chip releases D within 7.15 ns of OE# rising, and
    9.22 ns on both grades if it releases only 7.15 ns after the next CLKOUT
    edge (assumed, I/O timing document Section 5.5). The handover to the
    chip leaves 21.57 and 20.71 ns. A chip that holds D beyond 16.37 ns after
    the first edge that samples OE# high is not covered. The bridge unit
    testbench measures every turnaround (shortest 20.40 and 8.92 ns, with
    the chip model's clock trace left out, so 0.3 ns stricter than the
    budget, and the FPGA's drivers released at 12.93 ns without the output
    adder). The top-level FIFO model releases D at once and checks none. The USB
    data output enable is a fabric register. `clk_25m` enters on pin C2 and
    reaches its DCCA and both PLL references over general routing (known
    issue 33). Pad registers are compared with their I/O
    cells after routing; the check knows TRELLIS_FF, IDDRX1F and ODDRX1F
    only.
24. **Hold within one clock rests on an assumed skew.** nextpnr gives every
    sink of a global clock the same arrival time. `make routed-check`
    bounds each register-to-register path within a clock by the pin's hold
    time plus 0.30 ns of skew, assumed because the datasheet figure was not
    found. The least margin at e061d02 was 26 ps on grade 8 and 71 ps on
    grade 7 (runs/019-routed-checks-e061d02.md), and the same in the release run of b9c285b (runs/023), so a skew above
    about 0.33 ns would remove it. nextpnr reports a hold violation within
    one clock only when the clock is kept off the global network
    (`hold_chain` in `make hold-check`).
25. **Crossing checks.** nextpnr does not time paths through LUT RAM or EBR
    contents, so those crossings rest on the gray-pointer rule. In the SRAM
    controller's message queues the head entry is read a cycle before the
    pointer leaves the second synchronizer stage, so the write through the
    RAM into the read register must settle within one read period, which
    nothing times. The netlist crossing check reads the design after
    elaboration, so a synchronizer that synthesis alters is not seen. The
    keep counts in flow/synth.tcl (book reset, line status and packetizer
    load copies) count flip-flops only; the book reset count was seen to
    stop on a copy left out, which the former count of every cell passed.
26. **Floorplan choices.** Only one choice of sites for the four EBRs that
    26 instruments add to each engine was tried; engine 2's sit inside the
    segment 1 receive region (specification Section 2.1). The SRAM response
    region and the sites of the publish and fill response FIFOs were each
    tried in one form only. The floorplan's
    device-wide EBR count was never seen to fail; its region check was.
27. **Bridge behaviour.** Shadow writes queue behind a waiting `COMMIT` (256
    deep), and a further write is not performed and completes with status
    4, which counts in `BUS_ERRORS`. The bridge does not recover command
    boundaries, so after the reset pin the host must purge the FIFO chip.
    Receive-line registers answer with status 1 during a book reset,
    because their `DOMAIN_UP` bits read 0.
28. **The `stall` trace line names the engine's reasons for a low
    `cmd_ready`.** A new reason in the engine's ready logic must be added to
    the probe, or its waits fail every run as waits with no stated cause.
29. **Long sessions.** The long arbiter cases carry traffic on one segment,
    and two of them end before 4 ms. The message rates are reported and
    fail no run.
30. **Netlist smoke test.** `make netlist-sim` runs `mixed_short` only, at
    the build's grade and slot count (the release runs both grades), and compares the netlist's port
    lines with the RTL run, because the netlist has no probes. DP16KD,
    MULT18X18D, IDDRX1F, ODDRX1F and EHXPLLL use the project's models in
    tb/models/ecp5_cells.sv. Line coverage and the netlist test run in
    `make release`, not in CI, and coverage always runs at 26 slots.
31. **Publish delay.** The publisher's timing rewrites of 5d17a15 and
    0e9ea7e take a record to the wire about 56 ns later on grade 7, outside
    the latency budget, and which records share a datagram can differ from
    before.
32. **CI time.** `.ci/run` in a clean clone took 14 min 20 s at 16ec9ea on
    an otherwise idle machine, 18 min 4 s at 5a7ef93 with the eight
    place-and-route runs of a release beside it, and 16 min 46 s at 7438db8, and 14 min 33 s at f5acbde with two place and
    route runs beside it. At 9af053d it took 56 min 42 s with a release
    run's synthesis and eight placements beside it. At 36200e8, with
    nothing else running on 15 cores, it took 40 min 39 s: about 9 min for
    the unit testbenches and sessions, 5 min for the four-state run, 20 min
    for the grade 8 synthesis of the packing check and 5 min for the planted
    faults. Both grades' synthesis side by side took at most 13 min in the
    release run of d2345c8, and why the CI synthesis took longer was not
    found.
33. **Reference clock route.** `clk_25m` reaches both PLL references over
    seven general routing wires down the left edge, and their jitter is not
    budgeted. `make routed-check` now follows each PLL's reference to CLKI
    and fails a general routing wire or a route it cannot trace (4de51e7,
    d3b9fba), so it fails every run of the current design, including
    `make release`. A change that fed the upper-left PLL alone from C2 and
    the second PLL from `sram_clk` (cc54375) gave the first PLL its
    dedicated route, but in three place and route runs the configuration
    held no reference arc for the second PLL, without an error from
    nextpnr, so the change was not taken (runs/029). The cause was not
    found. The routed-facts hook also records no wires on some global nets
    (`$glbnet$sram_core_clk`, `$glbnet$book_clk`, `$glbnet$feed_rxc[0]`),
    so clock-pin routes on such nets are unchecked. The ECP5 PLL input
    jitter limit was not read from the datasheet. The release runs of
    c229f36, 9af053d and d2345c8 fail the clock network part on both PLLs
    of every run for this reason alone (runs/033, runs/034, runs/035).
34. **Drive of the 2.5 V outputs.** The LPF states DRIVE on every output,
    but nextpnr 0.11.1 writes no drive for a 2.5 V pad ("Trellis
    limitation: DRIVE can only be set on 3V3 IO pins"). The 15 outputs at
    2.5 V (publish transmit, PHY resets, MDC and MDIO) keep drive bits
    that are all clear, an encoding that the Trellis database does not
    name, so their real drive is unknown. Their slew is written. `make
    routed-check` lists them by name as drive not settable by nextpnr
    instead of failing them. The RGMII transmit budget does not depend on
    that drive, and the other 2.5 V outputs carry no timing.
35. **Reset pin tests.** The reference model places the pin of
    `pin_self_reset` by time, taking the first command whose seventh byte
    comes after it. The top-level testbench cannot start from random
    power-up values, because its probes trace engine commands from the
    random state at time 0, so only the bridge unit testbench runs from
    random values, on two Verilator seeds (2 and 4) that exposed the old
    fault. `make sim` and `make icarus` write the same session files and
    must not run at the same time.
