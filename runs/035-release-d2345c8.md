# Release run at d2345c8: book_clk margin restored on grade 8 seed 1

`python3 flow/release.py --jobs 4 --slots 26` (the command behind `make
release`, default 3-hour limit a run) was run from a clean clone of d2345c8
with an empty build folder, all eight place and route runs side by side,
with the short sessions in its first 10 minutes and unit testbench and
equivalence runs on up to 4 cores at times. It took 1 h 51 min
and ended with exit status 1, because the clock network part of the routed
check fails the PLL reference route and the contention proof is undecided,
both as at 9af053d (runs/034). Every run finished routing and wrote a
bitstream. Figures are from `flow/report.py pnr` on each log and from the
release's logs.

## Cause and fix

In the release run of 9af053d grade 8 seed 1 reached 98.43 MHz on
book_clk, 4.99 % above 93.75 MHz. Its path ran from an engine's commit slot
through the snapshot reader's slot compare into the enable of the reader's
`step` register (10.16 ns, 8.15 ns of it routing):

```
clk-to-q  0.40  0.40 Source g_eng[1].u_eng.commit_slot_TRELLIS_FF_Q_1.Q
routing   1.11  4.40 Net u_pub.u_reader.commit_hit[1] (91,50) -> (88,47)
routing   2.26  8.48 Net u_pub.u_reader.capture_..._D[1] (85,45) -> (38,44)
setup     0.00 10.16 Source u_pub.u_reader.step_TRELLIS_FF_Q_3.CE
```

The same compare set book_clk on grade 8 seeds 2 and 3 and grade 7 seeds 3
and 4 (83.71 MHz, 0.5 %). The decoder's length compare on the host write
path into `last_tick` set grade 7 seed 1 and grade 8 seed 4, and the
loader's void compare into its `open` bits set grade 7 seed 2. d2345c8
takes all three off their registers' enables:

- The reader decides a sample from its commit history and drops the read
  in the next cycle when the sample cycle held a commit of its slot or a
  clear (interface specification, conflict table).
- The decoder forms `last_tick` from `commit_length` a cycle later and
  holds `band_ready` for that cycle.
- The loader clears an `open` bit on `job_stale` alone, because a void of
  that ladder in the same cycle is its `job_set`, whose set wins. The
  change was proven equal with the void ports tied as in the engine.

## Clocks (MHz)

| Clock | Target | G8 s1 | G8 s2 | G8 s3 | G8 s4 | G7 s1 | G7 s2 | G7 s3 | G7 s4 |
|---|---|---|---|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 107.60 | 107.50 | 105.66 | 103.01 | 88.49 | 89.65 | 93.70 | 88.64 |
| feed_rxc[0..3], worst | 125 | 183.32 | 179.34 | 187.41 | 185.80 | 151.65 | 153.42 | 165.21 | 161.89 |
| sram_core_clk | 125 | 143.49 | 155.88 | 154.20 | 151.03 | 130.01 | 138.45 | 143.00 | 133.74 |
| target_clk[8] (tx_clk) | 125 | 170.59 | 159.36 | 161.06 | 167.06 | 145.82 | 149.01 | 146.18 | 154.25 |
| usb_clkout | 60 | 88.89 | 80.48 | 83.79 | 82.20 | 68.05 | 70.96 | 72.59 | 74.39 |
| Router1 time (s) | | 3,664 | 3,735 | 3,088 | 3,125 | 3,813 | 3,672 | 4,097 | 3,043 |
| Hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Outcome | | met | met | met | met | met | met | met | met |

The committed seed of grade 8 keeps 14.8 % on book_clk and 14.8 % or more
on every clock. Its book_clk is now set by an engine's `level_changed`
into the loader's `win_req` (9.29 ns). Grade 7 seed 4 rises from 0.5 % to
6.4 % on book_clk. The committed seed of grade 7 keeps 6.2 % on book_clk
(an arbiter's `head_behind` into an `item` enable, 11.30 ns) but only
4.0 % on sram_clk, against the 5 % target. Its sram_clk path is the one
known from f5acbde, `rd_take` of engine 1's message queue through the
LUT RAM read into `message_credit` (7.69 ns, 7 LUTs, 5.78 ns routing).

Packing gives 63,394 and 63,378 comb cells, 36,356 and 36,412 flip-flops,
179 of 208 EBRs, 8 multipliers and 121 I/O on grades 8 and 7. The LPF
digest is identical on all eight runs.

## Checks

- Crossing list complete on both grades. Every pair within its bound on
  every seed, least slack 4.04 ns on grade 8 (seed 3, sram_clk to
  book_clk) and 3.40 ns on grade 7 (seed 2, usb_clk to rx_clk[0]). Both
  SRAM crossings together took 4.87 to 5.35 ns against 10.67 ns on grade 8
  and 5.02 to 5.99 ns against 12.00 ns on grade 7.
- Routed checks: pad registers in their I/O cells, hold within each clock
  and output slew and drive pass on all eight runs. The least hold margin
  with the assumed 0.30 ns skew is 106 ps on grade 8 and 71 ps on grade 7.
  The clock network part fails on every run, on the two PLL references.
- Equivalence proofs pass. Long sessions 40 of 40 pass. Line coverage
  98.4 % (3,303 of 3,356 lines). The netlist smoke test passes on both
  grades, 32 published datagrams and 52 register responses equal to the
  RTL run on each.
- Contention proof: the four `alone` tasks and `most_g8` pass, the four
  `wait` tasks end unknown after 2,476 to 2,953 s and the swapped order is
  not caught, so the target fails.
- The four-state Icarus run is part of `.ci/run`, not of the release.

The placement of grade 8 seed 1 is runs/035-g8-placement-seed1.png, with
the legend of flow/placement_png.py.
