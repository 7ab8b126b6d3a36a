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
| doc/testbench.rst | session and trace files of the top-level testbench |
| doc/pins.csv | pin and bank plan, generated with the LPF by flow/pinplan.py |

## Test command

```
make test
```

`.ci/run` installs what is missing and runs this command. It lints the RTL
(Verilator), checks the pin plan against the Trellis database, runs the
reference model's unit tests (pytest), the unit testbenches, the top-level
testbench on every short session under Verilator and one session under
Icarus, synthesizes the whole design with Yosys, packs it for the device
with nextpnr, and checks that the planted faults of tests/mutants.csv are
caught.

Runs outside CI:

| Command | Result |
|---|---|
| `make model` | Murphi model checks (rumur), about 2.5 minutes |
| `make variants` | model variants without the review's fixes, each of which must fail |
| `make pnr GRADE=8 SEED=1` | place and route of the whole design, reports in build/pnr |
| `make release` | both grades on four seeds and the long sessions, from a clean checkout |
| `make sim-long` | full line-rate sessions |

Generated files and their generators: rtl/top/pll_*.v (flow/gen_plls.sh,
ecppll), constraints/lob_top.lpf and doc/pins.csv (flow/pinplan.py).

## Status

The figures below name the commit and run that made them. Run records are
in runs/.

### Met

| Item | Figure | Run |
|---|---|---|
| Top-level testbench, short sessions | 29 of 31 pass against the bit-exact reference model, 2 listed misses | `make sim` at b7065cf, again in `.ci/run` at fdf4768 |
| One-sided SRAM-path flood (review finding A1), grade 8 clocks in simulation | longest service 15 book cycles (limit 18), latency maximum 305 ns (limit 600 ns) | `flood_sram_path` at b7065cf |
| Mixed traffic latency | maximum 229 ns over 831 messages | `mixed_short` at b7065cf |
| 50 µs skew hole without a gap, 80 µs skew with a counted gap | pass | `skew_50us_hole`, `skew_80us_gap` at b7065cf |
| Engine protocol model | 5,857,992 states, no error, 75 s; eight variants without the review's fixes fail | `make model`, `make variants` at ff4246d |
| A/B arbiter model | 7,741,377 states, no error, 67 s; three variants fail | `make model`, `make variants` at 882d447 |
| Reference model unit tests | 82 pass, with hand-worked cases | `make reftest` at a845e9c |
| Unit testbenches | 7 pass, 1 listed miss | `make units` at c547fcc |
| Planted faults | 4 of 4 live faults caught, 1 listed as equivalent | `make mutants` at 3d18af2 |
| Pin and bank plan | every port on its pin and I/O standard, regenerated and compared in CI | `make pins-check` |
| Packing for LFE5U-85F-8BG554 | packs: 79,102 of 83,640 comb cells, 42,858 flip-flops, 163 of 208 EBRs, 10 multipliers, 121 I/O | `.ci/run` in a clean clone of fdf4768, 19 min 38 s |
| Units alone out of context at a third above their clocks | every unit meets its target (runs/002-units-out-of-context.md) | unit runs named there |

### Open

| Item | State |
|---|---|
| Grade 8 place and route | placed, not routed: comb cells at 96 %, routing did not converge in 60 minutes (runs/001-g8-first-place-and-route.md) |
| Grade 8 clocks | post-placement estimates only: book_clk 53.5 MHz against 93.75 MHz, receive clocks 55.7 to 69.0 MHz against 125 MHz |
| Grade 7, and 26 instruments per segment | not run |
| Full line-rate runs, latency histogram over a full run | the long sessions exist and were not run |
| Interface timing budgets | SRAM written (doc/sram_timing.rst); RGMII receive and transmit and the USB bridge not written |
| Netlist smoke test, 90 % line coverage, four-state run on the full design | not run |

## Known issues

1. **The design does not fit with room to route.** The comb cells are at
   96 % of the device (80,519 of 83,640) against an estimate of 48,900
   LUTs. Each ladder engine takes about 10,900 LUT equivalents against
   6,500, the publisher 8,300 against 4,000 (of which 3,800 select the
   48 table entries), each arbiter 2,000 against 1,200 and each decoder
   2,000 against 1,500. The decoder uses 5 multipliers against 4. Figures
   from the synthesis behind runs/001-g8-first-place-and-route.md.
2. **Grade 8 timing is not met and routing did not finish.** The first run
   was stopped after 60 minutes of routing with 272,400 arcs left. The
   post-placement estimate for book_clk is 53.5 MHz. Grade 7 and the
   26-instrument build are not run.
3. **`tx_reset_quiet` fails (listed miss).** After a tx_clk reset in
   mid-frame the next datagram carries publish sequence 10 instead of 0, a
   cut frame is rejected outside the reset window, and the checker finds 3
   failures. The publisher unit testbench passes the same reset, so the
   fault lies in how the reset reaches the publisher at the top level.
4. **`resets_each_domain` fails (listed miss).** The testbench's RGMII
   sink sees publish data change 766 ps after its sampling point after a
   reset, and four engine counters (REDUCE_EMPTY of both sides and both
   segments) read one less than the reference model.
5. **The ladder engine unit testbench fails (listed miss).** An SRAM-path
   command takes the read latency plus 7 cycles, so a 12-cycle round trip
   gives 19 cycles against the limit of 18. In the top-level sessions the
   round trip through the SRAM controller is 8 book cycles and the longest
   service is 15. The engine also does not pulse `trace_commit` on commits
   caused by `OP_CLEAR`, which keeps table commits out of the latency
   histogram but differs from the unit interfaces, and a refill whose
   target the window holds still reads the SRAM, which the engine model's
   rule 4 forbids.
6. **Latency after a hole exceeds 600 ns in the main histogram.** In
   `skew_backlog_recovery` 15 messages that the checker does not place in
   the recovery histogram exceed 600 ns (maximum 3.5 µs). The checker
   reports them and fails only with `--latency-limit`, so CI does not
   fail on them. The recovery rule of the specification needs to be
   checked against these cases.
7. **Recovery messages on grade 7.** By the specification's arithmetic up
   to 50 messages that never waited exceed 600 ns on grade 7 after a 3 µs
   hole. They are reported in the recovery histogram. This reading of
   "each message" needs the customer's confirmation.
8. **The restart latch needs a jump back of more than about 222 numbers.**
   A shorter backward jump on a line that also lost the first datagrams of
   the new numbering is not recognized (arbiter model assumption 1).
9. **Model limits.** The engine model runs at most 3 messages and 2
   recenters, with quantity steps of one, and does not model the two
   dependent group reads or the bound on refill restarts. The arbiter
   model allows one restart per run. Both are stated in
   doc/model_checking.rst.
10. **Line FIFO crossing latency.** The receive unit measured 51 to 61 ns
    from the message's last byte to the arbiter's head against 59 ns in
    the architecture's budget, before the line FIFO was rebuilt for one
    entry a cycle; the rebuilt FIFO was not measured alone.
11. **Skew sessions run above their names.** The generated skew sessions
    drop line A's copy without its wire time, so `skew_50us_hole` runs at
    about 62 µs between the two copies of the lost datagram. The limit is
    72.3 µs with full datagrams.
12. **The line FIFO change (design review row C1) adds 8 EBRs** to the
    plan: 168 with 24 instruments and 184 with 26, of 208.
13. **SRAM data-bus enable and capture phase.** The DQ output enables sit in
    the fabric because the top level builds the tristate from an
    active-high enable, so by the assumed figures a write followed by a
    read overlaps the SRAM's drive by about 3.0 ns. At the generated 90°
    capture phase the read has no setup margin at the slow corner, and
    67.5° would leave 0.5 ns (doc/sram_timing.rst). Fill responses carry
    no parity flag, so an engine installs a fill word with a parity error.
14. **The Icarus four-state run fails (listed miss).** `sram_ce_n` and
    `sram_we_n` are unknown 2 µs after the reset pin is released, in
    `mixed_short` on the full design (`make icarus`).
15. **Sparse-book flood and window fills.** Removing the top of a sparse
    book again and again makes SRAM refills take 22 cycles on average, and
    the hold that keeps the ten published levels complete then costs about
    16 cycles a removal, below line rate in that case, and stalls the
    other engine of the segment. The loader fills about one tick every 7
    cycles, so a full window takes about 37 µs; those levels take the SRAM
    path meanwhile. Both are from the engine's own model-based runs.
16. **Not run:** netlist simulation, line coverage, the Icarus four-state
    run of the full design in a release run, the grade-7 build, the
    release target, the RGMII and USB timing budgets, and the long
    sessions.
