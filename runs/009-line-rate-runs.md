# Line-rate runs on both grades' clocks: every session meets its limits after the line-rate refill

The long sessions were run in Verilator 5.046 with `make sim-long JOBS=2`
on commit b135f4c. That target runs every session marked `long` or
`long-miss` in tests/cases/sessions.txt, so the grade-8 sessions and their
`_g7` entries ran in one pass, about 10 minutes with both testbench builds
up to date. Each 4 ms session took 36 to 84 s in the simulator on a loaded
machine. A first pass on 0f8714a, before the line-rate refill (601ca4f),
is summarized in the section on the sparse-book flood.

The new probes trace every recenter, every command wait with no stated
cause and each new high-water level of the four line FIFOs. The checker
now prints the message rates of each segment, the recenter holds and the
FIFO levels beside its latency and service figures (doc/testbench.rst,
Sections 7.1 and 7.2). The sparse-book flood was added as
`sparse_top_removal_long`, whole rounds of sparse_top_removal at line
rate on segment 0 and segment 1 for 4 ms each.

## Results

The tables give, for each session, the rate of each segment as the
sustained figure (busiest millisecond) and the highest figure inside a
datagram, in millions of messages a second, the main and recovery
histograms' message counts and maxima, the longest hold and service of
each engine in book cycles, the recenters with the longest hold of their
own ladder, the other ladders held by a recenter and the waits with no
stated cause, and the FIFO high-water marks of lines 0 to 3 in entries.
The three arbiter cases carry traffic on segment 0 only.

The grade-8 runs (book clock 93.75 MHz) are listed below.

| Session | Segment 0 | Segment 1 | Main: messages, max ns, above 600 ns | Recovery: messages, max ns | Hold+service | Recenters, max hold ns, other held, no cause | FIFO | Result |
|---|---|---|---|---|---|---|---|---|
| flood_sram_path_long | 3.696 / 3.906 | 3.696 / 3.906 | 29,774, 338.6, 0 | 72, 2,566.9 | 15/6/6/16 | 34, 64.0, 0, 0 | 9/1/9/1 | pass |
| mixed_long | 3.696 / 3.906 | 3.697 / 3.906 | 29,608, 232.0, 0 | 72, 2,380.7 | 6/6/6/6 | 301, 64.0, 0, 0 | 9/1/9/1 | pass |
| sparse_top_removal_long | 3.698 / 3.906 | 3.699 / 3.906 | 29,576, 232.0, 0 | 0 | 6/6/6/6 | 6,942, 64.0, 0, 0 | 1/1/1/1 | pass |
| arbiter_no_resequence | 3.697 / 3.906 | none | 14,850, 232.0, 0 | 0 | 6/6/3/3 | 2, 64.0, 0, 0 | 2/1/0/0 | pass |
| arbiter_no_latch | 3.699 / 3.906 | none | 8,746, 232.0, 0 | 254, 23,219.7 | 6/6/3/3 | 2, 64.0, 0, 0 | 74/1/0/0 | pass |
| arbiter_no_hold | 3.697 / 3.906 | none | 4,500, 232.0, 0 | 1,350, 365,511.9 | 6/6/3/3 | 2, 64.0, 0, 0 | 1/1/0/0 | listed miss, recovery bound |

The grade-7 runs (book clock 78.125 MHz) are listed below.

| Session | Segment 0 | Segment 1 | Main: messages, max ns, above 600 ns | Recovery: messages, max ns | Hold+service | Recenters, max hold ns, other held, no cause | FIFO | Result |
|---|---|---|---|---|---|---|---|---|
| flood_sram_path_long_g7 | 3.696 / 3.906 | 3.696 / 3.906 | 29,715, 391.9, 0 | 131, 2,633.9 | 14/6/6/15 | 34, 76.8, 0, 0 | 9/1/9/1 | pass |
| mixed_long_g7 | 3.696 / 3.906 | 3.697 / 3.906 | 29,550, 276.8, 0 | 130, 2,438.9 | 6/6/6/6 | 301, 76.8, 0, 0 | 9/1/9/1 | pass |
| sparse_top_removal_long_g7 | 3.698 / 3.906 | 3.699 / 3.906 | 29,576, 276.8, 0 | 0 | 6/6/6/6 | 6,942, 76.8, 0, 0 | 1/1/1/1 | pass |
| arbiter_no_resequence_g7 | 3.697 / 3.906 | none | 14,850, 280.2, 0 | 0 | 6/6/3/3 | 2, 76.8, 0, 0 | 2/1/0/0 | pass |
| arbiter_no_latch_g7 | 3.699 / 3.906 | none | 8,518, 276.8, 0 | 482, 23,276.3 | 6/6/3/3 | 2, 76.8, 0, 0 | 74/1/0/0 | pass |
| arbiter_no_hold_g7 | 3.697 / 3.906 | none | 4,500, 276.8, 0 | 1,350, 365,556.8 | 6/6/3/3 | 2, 76.8, 0, 0 | 1/1/0/0 | listed miss, recovery bound |

The same pass ran the short line-rate sessions with the grade-7 clocks,
listed below.

| Session | Hold+service | Main max (ns) | Recenters, max hold ns | FIFO | Result |
|---|---|---|---|---|---|
| flood_sram_path_g7 | 14/6/6/6 | 378.8 | 44, 76.8 | 1/1/1/1 | pass |
| spare_edge_toggle_g7 | 14/6/3/3 | 378.6 | 2, 76.8 | 1/1/0/0 | pass |
| walk_fill_linerate_g7 | 14/6/3/3 | 379.2 | 20, 76.8 | 1/1/0/0 | pass |
| monitor_readback_g7 | 14/14/3/3 | 379.2 | 4, 76.8 | 1/1/0/0 | pass |
| sparse_top_removal_g7 | 6/6/3/3 | 276.8 | 266, 76.8 | 1/1/0/0 | pass |

Every recenter held its own ladder for 6 book cycles from the accept to
the base update, 64.0 ns on grade 8 and 76.8 ns on grade 7, against the
specification's 5 µs. No run traced a wait with no stated cause, so no
recenter held another ladder. The highest FIFO level is 74 entries, on
line 0 of arbiter_no_latch, against the full mark of 272.

The main histogram of flood_sram_path_long is shown below, from its
report file. The two peaks are the window and cache path (about 230 ns)
and the SRAM path (about 325 ns).

| Bin (ns) | Grade 8 | Bin (ns) | Grade 7 |
|---|---|---|---|
| 220-229 | 11,523 | 260-269 | 6,808 |
| 230-239 | 3,177 | 270-279 | 7,863 |
| 310-319 | 3,478 | 360-369 | 3,687 |
| 320-329 | 11,394 | 370-379 | 11,120 |
| 330-339 | 202 | 380-389 | 201 |
| | | 390-399 | 36 |

The 3 µs skewed loss of each segment in flood_sram_path_long and
mixed_long releases 9 waiting messages. The backlog line gives a drain of
0.83 µs on segment 0 of both sessions on grade 8 and 4.00 µs on segment 1
of the flood, where engine 3 serves the SRAM path, against a budget of
7.10 µs. On grade 7 the flood's segment 1 drains in 5.56 µs against
15.21 µs.

## Sparse-book flood

On 0f8714a, before the line-rate refill, the sparse-book flood failed as a
listed miss: engines 0 and 2 reached 32 and 33 cycles of hold and service
on grade 8, and the main histogram had 16,004 messages above 600 ns
(maximum 6,291.0 ns), 20,672 on grade 7 (maximum 11,075.3 ns), with the
line FIFOs at 12 and 31 entries. Its `LATENCY_MAX` read 511 where the
trace gave 592 cycles, above what the 9-bit stamp holds. On b135f4c the
refill searches ahead of a landing target, no engine holds, the longest
hold and service is 6 cycles on both grades, the main maximum is 232.0 ns
on grade 8 and 276.8 ns on grade 7, and the session passes.

## Arbiter restart case

arbiter_no_hold fails on both grades because its restarted numbering
reuses sequence numbers that the old numbering sent 365 µs earlier, and
the checker times each message from the first `msg` line of its number
within 400 µs. The 1,350 recovery messages then exceed their bound of
600 ns beyond their wait in the budget queue by 158 ns. It is a listed
miss, in the README's known issues.

## Not checked

The rates fail no run, because they describe the stimulus. The
sustained rates of 3.696 to 3.699 million messages a second and the
datagram rates of 3.906 million show that the line-rate sessions offer the
specification's rates on both segments at once. The arbiter cases offer
them on segment 0 only, and arbiter_no_latch and arbiter_no_hold end after
2.9 ms and 2.0 ms. A recenter's window load, during which its ladder takes
the SRAM path, is not a hold by the specification's rule and was not
measured. No session ran against a netlist, whose testbench has no probes.
