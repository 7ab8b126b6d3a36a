# flagler-lob

Futures depth-of-book appliance on a Lattice LFE5U-85F in CABGA554. Four
gigabit feed lines (two market segments, lines A and B each) update the
ten-level books of 48 instruments, backed by an external 512K x 36
synchronous SRAM. A conflated top-10 snapshot stream leaves on a fifth
gigabit port, and a USB FIFO bridge carries control and statistics. The
design is built at full size: four receive lines, two A/B arbiters, two
decoders, four ladder engines of 24 ladders each with their 30 EBRs, the
SRAM controller on its pins, the publisher and the bridge.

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
with nextpnr, shows that nextpnr's hold check fires on a small design, and
checks that the planted faults of tests/mutants.csv are caught. Every
session fails on a main-histogram latency above 600 ns, a recovery message
above its bound, an engine hold and service above 18 book cycles, a
recenter hold above 5 µs or on another ladder, and a line FIFO at its skew
limit without a skew gap.

Runs outside CI:

| Command | Result |
|---|---|
| `make model` | Murphi model checks (rumur), about 3 minutes |
| `make variants` | model variants without the review's fixes, each of which must fail |
| `make pnr GRADE=8 SEED=1` | place and route of the whole design with the receive lines, engines and decoders floorplanned (flow/floorplan.py; `FLOORPLAN=0` places freely), about 30 minutes at f679b13, reports in build/pnr |
| `make crossings` | routed cross-domain delays of build/pnr/*/pnr.log against one period of the faster clock |
| `make ooc UNIT=name FREQ=MHz SEEDS="1 2 3"` | one unit synthesized and placed out of context, one seed a process |
| `make sim-long` | full line-rate sessions of 4 ms on both segments, on both grades' clocks, about 10 minutes |
| `make coverage` | line coverage of the RTL over the short sessions and unit testbenches, gate at 90 % |
| `make netlist-sim` | the synthesized netlist on `mixed_short` with the ECP5 cell models, port lines against the RTL run |
| `make release` | both grades on four seeds, crossings judged seed by seed, the long sessions, coverage and the netlist test, from a clean checkout, about 50 minutes at f679b13 |

Generated files and their generators: rtl/top/pll_*.v (flow/gen_plls.sh,
ecppll), constraints/lob_top.lpf and doc/pins.csv (flow/pinplan.py).

## Status

The figures below name the commit and run that made them. Run records are
in runs/.

### Release 1.0

Release 1.0 is commit 13febd1, with grade 7's book clock at 83.33 MHz.
`make release` from a clean checkout of it (runs/018-release-13febd1.md)
closed both grades on all four seeds, with every clock met, no hold
violation and a bitstream on each run, the LPF identical on all eight,
every crossing within its bound on each seed, and the long sessions, line
coverage and the netlist smoke test passing. Later commits change the
README, the run records, the wording of the documents and the SRAM
controller's unit testbench (grade 7's book clock and the 45 degree
capture clock) only. The release of f679b13, the same design
with grade 7's PLL at 78.125 MHz, gave the same routed delays
(runs/017-release-f679b13.md).

| Clock (MHz) | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 105.79 | 102.60 | 100.53 | 102.39 | 88.63 | 86.39 | 85.35 | 88.79 |
| feed_rxc[0..3], worst | 125 | 169.58 | 150.20 | 175.13 | 158.03 | 143.74 | 142.15 | 140.75 | 148.43 |
| sram_core_clk | 125 | 143.39 | 144.47 | 145.10 | 143.37 | 125.87 | 135.39 | 134.08 | 128.34 |
| tx_clk | 125 | 171.20 | 163.64 | 157.18 | 156.27 | 153.94 | 126.65 | 146.26 | 135.06 |
| usb_clk | 60 | 93.18 | 94.05 | 93.98 | 100.68 | 81.97 | 74.11 | 85.38 | 86.80 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

The known issues below stand with the release; the open items are listed
after the met ones.

### Met

| Item | Figure | Run |
|---|---|---|
| Top-level testbench, short sessions | 38 of 41 pass against the bit-exact reference model with every limit on, and the 3 that fail are listed misses (known issues on sparse refills across ladders and on reused sequence numbers) | `make sim` at df9f838 |
| Line-rate sparse-book flood, one ladder (review finding A1 and the sparse case) | `sparse_top_removal`: hold and service 6 cycles, main maximum 232.0 ns on grade 8 (`make sim` at b135f4c) and 260.0 ns on grade 7 (`make sim-long` in `make release` at 13febd1); 32 cycles and 6.8 µs before the line-rate refill | as given |
| Grade 8 closed | every clock met with a bitstream on seeds 1 to 4, book_clk 100.53 to 105.79 MHz against 93.75 MHz (runs/018-release-13febd1.md) | `make release` at 13febd1 |
| Grade 7 closed | every clock met with a bitstream on seeds 1 to 4, book_clk 85.35 to 88.79 MHz against 83.33 MHz, sram_clk 125.87 to 135.39 MHz (runs/018-release-13febd1.md) | `make release` at 13febd1 |
| One-sided SRAM-path flood | longest service 15 book cycles on both grades (limit 18), latency maximum 326.6 ns on grade 8 and 367.2 ns on grade 7 (limit 600 ns) | `flood_sram_path` at f679b13, `flood_sram_path_g7` in `make release` at 13febd1 |
| Full line-rate runs, 4 ms on both segments, both grades | every long session meets its limits except the listed restart case; rates 3.696 M/s sustained and 3.906 M/s in a datagram on each segment; main maxima 338.6 ns (grade 8) and 380.0 ns (grade 7); recenter holds 64.0 and 72.0 ns, no other ladder held; line FIFO high water 74 entries of 272 (runs/018-release-13febd1.md; rates and high water from runs/009-line-rate-runs.md at b135f4c) | `make sim-long` in `make release` at 13febd1 |
| Recovery after a hole | `skew_60us_hole` (the supported skew): no main message above 600 ns, 762 recovery messages within their bounds | `make sim` at b135f4c |
| Four-state run of the full design (Icarus) | `mixed_short` passes with no unknown control output after reset | `make icarus` at df9f838 |
| Line coverage | 98.1 % of the RTL's lines (3,177 of 3,237) over the short sessions and unit testbenches, gate at 90 % | `make coverage` in `make release` at 13febd1 |
| Netlist smoke test | the grade-8 netlist passes `mixed_short` with all 29 published datagrams and 52 register responses equal to the RTL run | `make netlist-sim` in `make release` at 13febd1 |
| Engine protocol model | 7,274,147 states, no error, 104 s; nine variants without the review's fixes fail | `make model`, `make variants` on the source of 601ca4f |
| A/B arbiter model | 7,741,377 states, no error, 61 s; three variants fail | `make model`, `make variants` on the source of 601ca4f |
| Reference model unit tests | 133 pass, with hand-worked cases | `make reftest` at 13febd1 |
| Unit testbenches | 15 pass, the SRAM controller without grade 7's issue register at grade 8's book clock and with it at grade 7's, both with the 45 degree capture clock | `make units` at 36a590d |
| CI | `.ci/run` in a clean clone passed in 15 min 36 s on an otherwise idle machine, and in 17 min 34 s at 75464ca with place and route beside it | `.ci/run` at d90a769 |
| Planted faults | 14 of 14 live faults caught, 3 listed as equivalent, over the receive side, the skid buffer, the engine, refill, window, loader, arbiter, decoder, SRAM controller, record store and reader | `make mutants` at df9f838 |
| Clock crossings | every register fed from another clock is listed (2,332 arcs); every routed clock pair within one period of the faster clock on all four seeds of both grades (least slack 4.02 ns on grade 8 and 3.55 ns on grade 7, usb_clk to rx_clk[0]) | `make cdc`, `make crossings` in `make release` at 13febd1 |
| Pin and bank plan | every port on its pin and I/O standard, one LPF for both grades, regenerated and compared in CI | `make pins-check` |
| Engine alone at 125 MHz | 136.43, 137.99 and 132.12 MHz routed on seeds 1 to 3 (doc/units.rst, Section 2.5.1) | `make ooc UNIT=ladder_engine FREQ=125 SEEDS="1 2 3"` at 490c2e1 |
| Packing | 60,096 of 83,640 comb cells, 34,042 flip-flops, 163 of 208 EBRs, 8 multipliers, 121 I/O on grade 8 (60,113 and 34,098 on grade 7) | place and route in `make release` at 13febd1 |
| Hold | no hold violation on any of the eight runs of the release | `make release` at 13febd1 |

### Open

| Item | State |
|---|---|
| Grade 7 margins | sram_clk keeps 0.05 ns on seed 1 and tx_clk 0.10 ns on seed 2 (known issues) |
| Sparse refills across ladders (design review row C6) | `sparse_two_ladders` and `sparse_three_ladders` reach 19 and 49 cycles of hold and service on grade 8 and 22 and 51 on grade 7 (listed misses) |
| SRAM contention worst case (design review row C2) | not derived; 18 to 19 cycles by the review's case on grade 8 |
| Hold within one clock | the check is seen to fire only between clocks (known issues) |
| 26 instruments per segment | not run; the floorplan covers 24 |

## Known issues

1. **Grade 7 closes with thin margins.** In the releases of f679b13 and
   13febd1 (runs/017, runs/018), which routed alike, sram_clk reached 125.87 MHz on
   seed 1, 0.05 ns inside the period, on the SRAM arbiter's read priority
   and round robin between two queues' grants (7.95 ns, 6.03 ns of it
   routing), and tx_clk 126.65 MHz on seed 2 on the packetizer's state
   into `mac_byte` (7.90 ns, 7.02 ns routing), and book_clk keeps 2.4 %
   above 83.33 MHz on seed 3 (85.35 MHz, the publish FIFO's synchronized
   read pointer into the reader's `dirty` flags, 11.72 ns). Another seed
   or a small change elsewhere can move any of them below its target.
   Grade 8 keeps at least 7.2 % on book_clk and 14.7 % on sram_clk.
2. **Grade 7's SRAM controller takes one more sram_clk cycle.** Grade 7
   registers each access once between the grant and the pin registers,
   because the turnaround decision did not reach the I/O cells within
   one period (8.40 ns on seed 1 of 6f1ef6e, runs/016). Each access takes
   8 ns longer: at 78.125 MHz `flood_sram_path_g7` reached 15 book cycles
   of service and 391.6 ns (14 cycles and 378.8 ns before) and
   `flood_sram_path_long_g7` 404.3 ns (391.9 ns before); at 83.33 MHz they
   reach 15 cycles and 367.2 ns, and 16 cycles and 380.0 ns
   (runs/018). By the arithmetic of the SRAM timing document, Section 10,
   done for 78.125 MHz, a write with its deselects and one read ahead of a
   message read fit in the 18-cycle service on grade 7 only when the
   synchronizers are not in their worst alignment; that case was not
   simulated, and the arithmetic was not redone for 83.33 MHz. The round
   trip on grade 7 with the register was not measured.
3. **Routing time and the engine floorplan.** With a copy of the book
   reset in each unit, router1 took 1,086 to 1,373 s on all eight runs of
   the releases of f679b13 and 13febd1, where the single reset net of 6f1ef6e took
   2,471 to 8,599 s and left one run unfinished after 10,800 s
   (runs/016). Router2 diverged on seed 1 of both grades at 52a60fc
   (runs/015). A region holding the three publish reset cells beside
   their pins kept two of eight placements of 359cf95 in the static
   placer's strict legaliser for over twenty minutes (that run was lost
   with its machine and is not recorded), so 6f1ef6e removed it.
4. **The design is larger than its estimate.** Packing gives 60,096 (72 %)
   comb cells at f679b13 against an estimate of 48,900 LUTs. Synthesized
   alone, each ladder engine takes 6,035 LUT4, 410 carry cells, 347
   distributed-RAM cells and 3,584 flip-flops (out-of-context synthesis of
   the source of 601ca4f) against 6,500 LUTs, and at d3ed153 the decoder
   took 1,985 LUT equivalents against 1,500, the arbiter 1,450 against
   1,200 and the publisher 4,054 against 4,000. In the engine the
   best-level cache RAM takes 264 distributed-RAM cells with its high half
   half empty, and the working copy's load logic about 1,700 LUT4
   (doc/units.rst, Section 2.5.1). Cutting either needs a two-cycle row
   read or a new cache layout.
5. **Sparse-book refills across ladders fall below line rate (design
   review row C6).** The refill searches ahead of its landing target only
   on its own ladder, and no other ladder's search starts while a landing
   target waits. One sparse ladder flooded with removals of its best level
   runs with no hold (`sparse_top_removal`, `sparse_top_removal_long`), but
   when the removals alternate between sparse ladders of one engine every
   refill takes the whole sequence of specification Section 7.4.
   `sparse_two_ladders` reaches 19 cycles of hold and service on grade 8
   and 22 on grade 7 (no main message above 600 ns on grade 7, maximum
   445.3 ns), and `sparse_three_ladders` 49 and 51, with 58 messages above
   600 ns (686.4 ns) on grade 8 and 438 (1,389.8 ns) on grade 7 at
   83.33 MHz (runs/018). Both are listed misses, with their `_g7`
   entries. The fix needs a second ladder's refill overlapped
   with the landing target's SRAM read. The window loader fills one tick
   every (round trip + 6) / 4 cycles, about 30 µs for a full window at a
   16-cycle round trip (specification Section 7.2), and those levels take
   the SRAM path meanwhile.
6. **Worst-case SRAM contention is not derived (design review row C2).**
   With grade-8 clocks two reads and a posted write of other engines can
   lengthen a message read's round trip by 3 book cycles, because the
   round robin restarts after the write and each turnaround costs a
   deselect. With the uncontended SRAM-path service of 15 cycles that gives
   18, and 19 with one synchronizer a cycle late, against the
   specification's 18. No session reaches it (longest service 15 in
   `flood_sram_path`, 16 in `flood_sram_path_long`), and the worst case
   over every alignment and traffic mix was not derived.
7. **The recovery class is set by a budget queue, not by the design.** A
   message is in the recovery histogram while a queue that serves one item
   every 18 book cycles is still draining the backlog after a hole
   (specification Section 12.2), and each recovery message must commit
   within 600 ns of its start in that queue. The design serves mixed
   traffic in about 6 cycles an item, so in `skew_60us_hole` its queue is
   empty 16.6 µs after the release while the budget's empties after
   146.5 µs, and the messages in between are in the recovery histogram
   with their normal latency. A gap marker's entry time is the model's gap
   decision, not a traced event.
8. **Recovery on grade 7.** By the budget a backlog drains 1,071 ns per
   waiting message over full datagrams on grade 7 at 83.33 MHz (1,552 ns
   at the former 78.125 MHz, 661 ns on grade 8), so a 60 µs hole keeps the
   messages of the following 237 µs in the recovery histogram (146 µs on
   grade 8). This reading of "each message" needs the
   customer's confirmation.
9. **Skew just beyond the limit.** From 72.3 µs to about 84 µs of skew, B's
   copy of the lost datagram is released while A's FIFO fills, and the
   generator's 5 µs margin rejects every skew below about 89 µs.
   `skew_90us_gap` is the nearest session, and a gap declared part-way
   through B's copy is not run.
10. **The checker times a reused sequence number from the old numbering.**
    A message is timed from the first `msg` line of its number within
    400 µs, so after a jump back the old numbering's message is taken.
    `short_jump_lost_start` (a false 1.7 µs main maximum) and the long
    `arbiter_no_hold` (recovery messages over their bound by 158 ns, timed
    from 365 µs earlier) are listed misses for this reason.
11. **The restart latch needs a jump back of more than about 222 numbers.**
    A shorter backward jump on a line that also lost the first datagrams of
    the new numbering is not recognized. This is a rule of the design, with
    its arithmetic in specification Section 9.2. `short_jump_lost_start`
    shows the one-line case. The case where neither line shows a backward
    step is reasoned only.
12. **The on-chip latency registers wrap at 512 book cycles.** The stamp is
    9 bits, so a latency of 512 cycles or more (5.46 µs on grade 8, 6.14 µs
    on grade 7) is counted modulo 512 in `LATENCY_MAX` and the bins
    (`sparse_top_removal` reads 510 where the trace gives 636). The monitor
    counts recovery messages as well, because it cannot tell the classes
    apart. The read-back rule takes the forwarded copy to be within 100 ns
    of the first copy, which a receive-line reset can break, so the monitor
    is read only in sessions without such resets.
13. **Register reads left unchecked.** Reads around mid-traffic resets and
    table commits are judged from the trace within a window of 5 µs, which
    covers the worst placement of 1.48 µs on grade 7 (testbench document,
    Section 5.1). Reads that the generator leaves as `-` because their
    timing variants disagree are not checked.
14. **Model limits.** The engine model runs at most 3 messages and 2
    recenters, with quantity steps of one, and does not model the two
    dependent group reads or the bound on refill restarts. The arbiter model
    allows one restart per run. Both are stated in doc/model_checking.rst.
15. **Line FIFO crossing latency.** The receive unit measured 51 to 61 ns
    from the message's last byte to the arbiter's head against 59 ns in the
    architecture's budget, before the line FIFO was rebuilt for one entry a
    cycle; the rebuilt FIFO was not measured alone. The latency budget
    carries the decoder's command register and the register slice
    (421.3 ns on grade 8, specification Section 12.1).
16. **The line FIFO change (design review row C1) adds 8 EBRs** to the
    plan: 168 with 24 instruments and 184 with 26, of 208.
17. **The SRAM timing rests on assumed figures.** The controller issues a
    deselect between a read and a write in either direction and captures
    at 45° on both grades. By the assumed figures every margin is positive,
    the smallest the read hold at 0.8 ns (doc/sram_timing.rst). The
    simulated round-trip sweep was run at 67.5° and 90° only, and the SRAM
    model has no low-Z or high-Z timing. The SRAM pin registers have no
    reset and reach their idle level one cycle after the controller.
18. **Fill parity is tested in the engine's unit testbench only.** The
    case `fill_parity_refresh` injects a fill parity error; no top-level
    session injects an SRAM parity error, and the reference model has none.
19. **Engine window RAM deselect.** The four ladders that share a window
    EBR are deselected through the EBR's synchronous output reset.
    `make netlist-sim` checks this on the synthesized netlist with a DP16KD
    model that follows the Yosys mapping's port rules (a copy that ignores
    the reset changes 14 of 82 port lines). It is not checked against the
    device or a vendor model.
20. **Unit testbench gaps.** No planted fault was found that the engine's
    `refill_response_abort` sweep catches alone. An abort missing from the
    refill's summary-request clear is not caught, because a refill waits for
    the summary port only in a command's READ cycle and is aborted only in a
    command's END cycle (reasoned, not proved). The engine's `refill_race`,
    `sparse_refill` and the second pass of `two_group_refill` remove the
    same level again and again instead of draining the ladder. No session or
    unit case notices a refill allowed to install in the END cycle of a
    level command. No session writes `LINE_TIMEOUT` before a book reset.
21. **Receive-side timing.** A message's stamp is taken one `rx_clk` cycle
    before its FIFO write, so the monitor can read up to one book cycle
    more than the message took. A UDP port write reaches the filter in the
    third `rx_clk` cycle after its strobe. The receive lines and the
    publisher give their register read data two cycles after the strobe.
22. **Out-of-context timing is partial.** nextpnr refuses IDDRX1F and
    ODDRX1F out of context, so `rx_line`, `publisher` and `sram_ctrl` were
    timed alone only with behavioural I/O registers or wrappers outside the
    repository (sram_ctrl 163.5 to 168.4 MHz on grade 8 and 144.8 MHz on
    grade 7). The loader's and the refill's one-hot state registers rely on
    Yosys honouring `fsm_encoding`. The equivalence proofs of the receive
    and publish timing changes were run by hand and are not a CI check.
23. **Interface budgets rest on assumed figures.** The ECP5 I/O figures in
    doc/io_timing.rst are not confirmed from the datasheet. RGMII receive
    needs the PHYs' internal RX delay (without it both margins are
    −1.12 ns). The bridge and transmit margins assume that DELAYG with 59
    taps is the delay behind the datasheet's delayed-input rows and that an
    even PLL divider gives a 50 % duty cycle. The USB data output enable is
    a fabric register, because the top level writes the pads as an RTL
    tristate, and the bus turnaround of the bridge is not budgeted.
    nextpnr takes an I/O cell's reset mode and clock enable from the last
    register it packs, and the flow does not check them.
24. **Hold is seen to fire only between clocks.** Every routed run reports
    no hold violation. `make hold-check` shows that nextpnr reports a late
    launch clock that passes fabric logic, and it does not report a late
    capture clock. A hold violation within one clock was not built, so that
    check was not seen to fire.
25. **Crossing checks.** nextpnr does not time paths through LUT RAM or EBR
    contents, so those crossings rest on the gray-pointer rule. The
    netlist crossing check reads the design after elaboration, so a
    synchronizer that synthesis alters is not seen.
26. **The engine floorplan covers 24 instruments.** flow/floorplan.py stops
    on the 26-instrument build. With it a full run took 25 to 30 minutes
    in the release of f679b13; before the reset copies router1 took about
    twice as long with the floorplan as without it.
27. **Bridge behaviour.** Shadow writes queue behind a waiting `COMMIT`
    (256 deep) and a further write is dropped although it completes with
    status 0. The bridge does not recover command boundaries, so after the
    reset pin the host must purge the FIFO chip. Receive-line registers
    answer with status 1 during a book reset, because their `DOMAIN_UP`
    bits read 0.
28. **The `stall` trace line names the engine's reasons for a low
    `cmd_ready`.** A new reason in the engine's ready logic must be added to
    the probe, or its waits fail every run as waits with no stated cause.
29. **Long sessions.** The long arbiter cases carry traffic on one segment,
    and two of them end before 4 ms. The message rates are reported and
    fail no run.
30. **Netlist smoke test.** `make netlist-sim` runs `mixed_short` only, on
    grade 8 with 24 slots, and compares the netlist's port lines with the
    RTL run, because the netlist has no probes. DP16KD, MULT18X18D,
    IDDRX1F, ODDRX1F and EHXPLLL use the project's models in
    tb/models/ecp5_cells.sv. It takes about 17 minutes and runs in
    `make release`, not in CI. Line coverage (`make coverage`, about 8
    minutes) is not in CI either.
31. **Not run:** the 26-instrument build.
32. **CI time.** `.ci/run` in a clean clone took 15 min 36 s at d90a769
    on an otherwise idle machine and 17 min 34 s at 75464ca with four
    place-and-route runs beside it, within the twenty minutes aimed at; it
    took 24 to 27 minutes at 8fb550a and 6e074c2 on a more loaded machine.
    The planted faults take about 5 minutes and the sessions about 4.
