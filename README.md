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
| `make pnr GRADE=8 SEED=1` | place and route of the whole design with the receive lines, engines and decoders floorplanned (flow/floorplan.py; `FLOORPLAN=0` places freely), about an hour, reports in build/pnr |
| `make crossings` | routed cross-domain delays of build/pnr/*/pnr.log against one period of the faster clock |
| `make ooc UNIT=name FREQ=MHz SEEDS="1 2 3"` | one unit synthesized and placed out of context, one seed a process |
| `make sim-long` | full line-rate sessions of 4 ms on both segments, on both grades' clocks, about 10 minutes |
| `make coverage` | line coverage of the RTL over the short sessions and unit testbenches, gate at 90 % |
| `make netlist-sim` | the synthesized netlist on `mixed_short` with the ECP5 cell models, port lines against the RTL run |
| `make release` | both grades on four seeds, crossings, the long sessions, coverage and the netlist test, from a clean checkout |

Generated files and their generators: rtl/top/pll_*.v (flow/gen_plls.sh,
ecppll), constraints/lob_top.lpf and doc/pins.csv (flow/pinplan.py).

## Status

The figures below name the commit and run that made them. Run records are
in runs/.

### Met

| Item | Figure | Run |
|---|---|---|
| Top-level testbench, short sessions | 31 of 31 pass against the bit-exact reference model | `make sim` at 84937b7 |
| One-sided SRAM-path flood (review finding A1), grade 8 clocks in simulation | longest service 15 book cycles (limit 18), latency maximum 326.6 ns (limit 600 ns) | `flood_sram_path` at 84937b7 |
| Mixed traffic latency | maximum 232.0 ns over 831 messages | `mixed_short` at 84937b7 |
| Four-state run of the full design (Icarus) | `mixed_short` passes with no unknown control output after reset | `make icarus` at 84937b7 |
| Engine protocol model | 5,857,992 states, no error, 75 s; eight variants without the review's fixes fail | `make model`, `make variants` at ff4246d |
| A/B arbiter model | 7,741,377 states, no error, 67 s; three variants fail | `make model`, `make variants` at 882d447 |
| Reference model unit tests | 88 pass, with hand-worked cases | `make reftest` at 0cb73ac |
| Unit testbenches | 10 pass | `make units` at 84937b7 |
| Planted faults | 5 of 5 live faults caught, 1 listed as equivalent | `make mutants` at 75da4c0 |
| Pin and bank plan | every port on its pin and I/O standard, regenerated and compared in CI | `make pins-check` |
| Packing for LFE5U-85F-8BG554 | packs: 58,878 of 83,640 comb cells, 33,494 flip-flops, 163 of 208 EBRs, 8 multipliers, 121 I/O | `make pack` at 84937b7; `.ci/run` in a clean clone of 3caacad passed in 19 min 2 s |
| Grade 8 place and route, every clock but book_clk | routes on seeds 1 to 4; the four receive clocks, sram_clk, tx_clk and usb_clk meet their targets on each (runs/005-g8-four-seeds.md, runs/006-g8-shorter-engine-decoder-paths.md) | `make pnr SEED=n` at 142d5f6 and 84937b7 |

### Open

| Item | State |
|---|---|
| Grade 8 book_clk | 82.82, 83.49, 90.77 and 89.52 MHz against 93.75 MHz on seeds 1 to 4 at 84937b7, so no bitstream (runs/006-g8-shorter-engine-decoder-paths.md) |
| Ladder engine alone at 125 MHz | 135.7, 123.2 and 137.5 MHz on seeds 1 to 3 from `make ooc UNIT=ladder_engine FREQ=125 SEEDS="1 2 3"` on the source of 60128e3, so seed 2 misses (137.6, 133.9 and 136.6 MHz on the source of 1f6e8e0; doc/units.rst, Section 2.5.1) |
| Hold | nextpnr-ecp5 0.11.1 prints no hold analysis; not checked |
| Grade 7, and 26 instruments per segment | not run |
| Full line-rate runs, latency histogram over a full run | the long sessions exist and were not run |
| Interface timing budgets | SRAM written (doc/sram_timing.rst); RGMII receive and transmit and the USB bridge not written |
| Netlist smoke test, 90 % line coverage | not run |

## Known issues

1. **The design is larger than its estimate.** Packing gives 58,878 (70 %)
   comb cells at 84937b7 against an estimate of 48,900 LUTs. Synthesized alone
   (`sh flow/ooc.sh UNIT 125` with no seed, at d3ed153; LUT4 plus two for
   each carry cell and four for each distributed-RAM cell), each ladder
   engine takes 8,084 LUT equivalents against 6,500 (source of 60128e3),
   the decoder 1,985
   against 1,500, the arbiter 1,450 against 1,200 and the publisher 4,054
   against 4,000. In the engine the best-level cache RAM takes 264
   distributed-RAM cells with its high half half empty, and the working
   copy's load logic about 1,700 LUT4 (doc/units.rst, Section 2.5.1).
   Cutting either needs a two-cycle row read or a new cache layout.
2. **Grade 8 book_clk is not met.** At 84937b7 book_clk reaches 82.82,
   83.49, 90.77 and 89.52 MHz on seeds 1 to 4 against 93.75 MHz
   (runs/006-g8-shorter-engine-decoder-paths.md), and at 142d5f6 89.53,
   88.33, 86.18 and 85.14 MHz (runs/005-g8-four-seeds.md). All four seeds
   of 84937b7 fail on one path: an engine's stage register through the
   refill's `free` and install decision into the synchronous reset of the
   per-ladder `lad_urgent` and `lad_need` flags, eight LUTs with 80 % of
   the delay in routing. nextpnr fails the run, so no bitstream was
   written. Every other clock meets its target.
3. **No engine floorplan.** Regions that keep each engine in one half of
   two EBR rows stalled the static placer's strict legalisation for more
   than 40 minutes and made HeAP stop with no legal placement for an
   engine cell (runs/003-g8-first-routed.md). Only the receive lines and
   line FIFOs are floorplanned, and the engines of segment 1 are placed
   away from their decoder.
4. **Register reads around mid-traffic resets and table commits are judged
   from the trace.** The design applies a `SOFT_RESET` or `COMMIT` write
   about 0.25 µs after the bridge command starts, so the generator marks
   `trace` on every read whose value depends on where the clear or commit
   lands within 5 µs, and the checker computes it from the model with the
   clear or commit where the trace puts it. The 5 µs margin is not
   derived. Reads that the generator leaves as `-` because their timing
   variants disagree are not checked.
5. **`LATENCY_MAX` and the on-chip histogram bins are not read by any
   session.** `LATENCY_COUNT` is read in every session.
6. **Messages above 600 ns in the main latency histogram.** In
   `skew_50us_hole` 67 messages (maximum 14.1 µs), in `skew_80us_gap` 79
   (maximum 16.9 µs) and in `skew_backlog_recovery` 16 (maximum 3.5 µs)
   that the checker does not place in the recovery histogram exceed
   600 ns, rising by about 190 ns a message (`make sim` at 142d5f6). At
   d3ed153 one message of `resets_each_domain` read 1,030 ns because line
   A's copy was flushed by the line-0 reset and line B's copy was used,
   while the checker times from the first MAC; at 142d5f6 the maximum
   there is 310.4 ns. The checker reports these and fails only with
   `--latency-limit`, so CI does not fail on them. The recovery rule of
   the specification (Section 12.2) has to be checked against these
   cases.
7. **Recovery messages on grade 7.** By the specification's arithmetic up
   to 51 messages that never waited exceed 600 ns on grade 7 after a 3 µs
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
    entry a cycle; the rebuilt FIFO was not measured alone. The latency
    budget now carries one more cycle for the decoder's command register
    and one for the register slice (421.3 ns on grade 8, specification
    Section 12.1).
11. **Skew sessions run above their names.** The generated skew sessions
    drop line A's copy without its wire time, so `skew_50us_hole` runs at
    about 62 µs between the two copies of the lost datagram. The limit is
    72.3 µs with full datagrams.
12. **The line FIFO change (design review row C1) adds 8 EBRs** to the
    plan: 168 with 24 instruments and 184 with 26, of 208.
13. **SRAM data bus.** By the assumed figures at the 67.5° capture phase a
    write followed by a read overlaps the SRAM's drive by 1.5 ns and a read
    followed by a write by 0.5 ns, because the controller turns the bus
    around with no idle cycle, and the read setup margin is 0.5 ns
    (doc/sram_timing.rst). Fill responses carry no parity flag, so an
    engine installs a fill word with a parity error.
14. **Sparse-book flood and window fills.** Removing the top of a sparse
    book again and again makes SRAM refills take 22 cycles on average, and
    the hold that keeps the ten published levels complete then costs about
    16 cycles a removal, below line rate in that case, and stalls the
    other engine of the segment. The loader fills one tick every
    (round trip + 6) / 4 cycles, about 30 µs for a full window at a
    16-cycle round trip (specification Section 7.2); those levels take the
    SRAM path meanwhile.
15. **Engine window RAM deselect.** The four ladders that share a window
    EBR are deselected through the EBR's synchronous output reset. The
    EBRs are black boxes to Yosys and the testbench simulates them from
    behavioural RTL, so this use is not checked on a netlist or on
    hardware.
16. **Weak spots of the unit testbenches.** No engine case aborts or
    flushes a refill while it waits for the summary port (a planted
    missing clear there went undetected). The line FIFO testbenches never
    offer an entry while `free` is zero, so the guard against writing into
    a full FIFO is untested. The receive testbench clears its counters in
    address order with no traffic between, so a clear wired to the wrong
    counter can pass. No test aims at the refill's response being taken a
    cycle after it arrives (a stale response at a grant, an abort in that
    cycle). The decoder testbench's gate of at least 100 port reads across
    a commit depends on the seed: seed 11 gives 100, and `--seed 3` fails
    it with 98.
17. **Receive-side timing changes.** A message's stamp is taken one
    `rx_clk` cycle before its FIFO write, so the monitor can read up to one
    book cycle more than the message took, and a UDP port write reaches
    the filter two cycles after its strobe.
18. **The engine alone misses 125 MHz on one seed.** After the loader and
    refill changes of 60128e3, `make ooc UNIT=ladder_engine FREQ=125
    SEEDS="1 2 3"` gives 135.7, 123.2 and 137.5 MHz. Seed 2's path runs
    from the stage register through the refill's free and install logic
    into the synchronous reset of `lad_urgent`, the same flag update that
    limits every seed in runs/006-g8-shorter-engine-decoder-paths.md. The one-hot state registers of
    the loader and the refill rely on Yosys honouring `fsm_encoding`.
19. **`make ooc` cannot place every unit.** nextpnr refuses IDDRX1F and
    ODDRX1F out of context, so `rx_line`, `publisher` and `sram_ctrl` were
    timed alone only with the behavioural I/O registers or not at all.
20. **Not run:** netlist simulation, line coverage, the grade-7 build, the
    release target, the RGMII and USB timing budgets, and the long
    sessions.
