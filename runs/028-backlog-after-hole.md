# Removals of sparse ladders through a hole, both grades

## Cause

When a hole is filled, the messages that waited behind it reach the engine
back to back. A removal of a cached level is served in 6 cycles, faster than
a refill completes, so a ladder is soon left with its ten published entries
and a refill outstanding, and the engine holds its next command until that
refill installs. The checker held every command to 18 cycles of hold and
service, and the unit case `ladder_engine_backlog` failed any queued command
taken more than 18 cycles after the one before it. No session drove such
removals through a hole.

## Fix

Specification Section 7.5 derives the hold from the refill steps while the
engine holds (59e38e0). With L the refill's grant to install, 4 cycles more
than the SRAM round trip, one ladder waits at most L + 21 cycles, and more
ladders at most max(L, 19) + max(L + 1, 19) + L + 1. At the 12-cycle round
trip that still gives an SRAM-path command its 18 cycles, the bounds are 37
and 55 cycles. A command whose message is in the recovery histogram is
behind a backlog and is held to the bound for the ladders that its engine
changed in the 2,000 cycles before it (2c2abf4). Every other command keeps
18 cycles of hold and service. The unit case now checks the same bound
(c9b8e5c). Sixteen sessions were added (dd53b07). Line B lags by 10 µs and
line A loses a datagram of removals of the best levels of 1, 2, 3 or every
sparse bid ladder of one engine. The short sessions lose the first datagram
of removals on segment 0, and the 4 ms sessions lose one about every 400 µs
on both segments. The RTL is unchanged.

## Result

The sessions were run with `python3 tb/run_session.py --only hole_... -j 5`
at dd53b07, all 16 entries in one run, and the unit case with `python3
tb/unit/run_units.py --only ladder_engine_backlog` at c9b8e5c. All 16
sessions and the unit case pass. The figures below come from the checker
of the latest commit of this record, run again on the same traces with
`python3 -m lobref check`. Since the run, a command counts as queued only
when it was waiting as the previous command ended, which shortens some
drains by about 0.1 µs (0cc1aa4). The bound for two ladders or more was 54
in the run and is now 55, because a search freed by the command's own
abort in its END cycle can pick another ladder one cycle later than the
first derivation allowed. Neither change alters a hold, a latency or a
verdict.

```
PASS  hole_three_ladders_long  sim 38.5 s, checker 2082 passed, 0 failed, hold+service 6/6/6/6, main max 232.0 ns, recovery 2250 max 9386.8 ns, ...
backlog hold        4500 commands, hold/bound@ladders 42/55@3 0/37@1 44/55@3 0/37@1
backlog             segment 0 at 362.59 us, 36 waiting, drained in 17.08 us, budget 24.19 us
backlog             segment 0 at 813.15 us, 36 waiting, drained in 16.20 us, budget 24.19 us
```

The figures of each session are listed below. The hold is the longest hold
of a command behind a backlog over the bid engines, with its bound. The
drain runs from the hole's release to the end of the last command that was
queued at its engine, and the budget is the budget queue's drain of the
same backlog (specification Section 12.2). The long sessions give the range
over their backlogs.

| Session | Grade | Backlogs | Longest hold (bound) | Recovery messages | Longest recovery latency (ns) | Drain (µs) | Budget (µs) |
|---|---|---|---|---|---|---|---|
| hole_one_ladder | 8 | 1 | 29 (37) | 42 | 10,266.1 | 7.39 | 8.26 |
| hole_one_ladder_g7 | 7 | 1 | 11 (37) | 42 | 10,225.4 | 8.09 | 9.29 |
| hole_two_ladders | 8 | 1 | 12 (55) | 129 | 9,373.0 | 16.95 | 24.96 |
| hole_two_ladders_g7 | 7 | 1 | 11 (55) | 129 | 9,407.0 | 24.90 | 28.08 |
| hole_three_ladders | 8 | 1 | 41 (55) | 125 | 9,375.5 | 16.74 | 24.19 |
| hole_three_ladders_g7 | 7 | 1 | 41 (55) | 181 | 9,405.5 | 25.47 | 39.31 |
| hole_all_ladders | 8 | 1 | 41 (55) | 125 | 9,379.7 | 10.23 | 24.19 |
| hole_all_ladders_g7 | 7 | 1 | 41 (55) | 181 | 9,416.3 | 12.01 | 39.31 |
| hole_one_ladder_long | 8 | 10 | 30 (37) | 1,250 | 9,512.7 | 7.35 to 8.20 | 24.19 |
| hole_one_ladder_long_g7 | 7 | 10 | 12 (37) | 1,800 | 9,514.9 | 8.47 to 9.47 | 39.10 |
| hole_two_ladders_long | 8 | 20 | 31 (55) | 2,500 | 9,384.5 | 11.44 to 16.25 | 24.19 |
| hole_two_ladders_long_g7 | 7 | 20 | 31 (55) | 3,600 | 9,484.2 | 13.19 to 24.71 | 39.10 |
| hole_three_ladders_long | 8 | 18 | 44 (55) | 2,250 | 9,386.8 | 16.14 to 17.31 | 24.19 |
| hole_three_ladders_long_g7 | 7 | 18 | 41 (55) | 3,240 | 9,420.9 | 24.93 to 26.67 | 39.10 |
| hole_all_ladders_long | 8 | 12 | 42 (55) | 1,500 | 9,385.5 | 9.11 to 10.64 | 24.19 |
| hole_all_ladders_long_g7 | 7 | 12 | 42 (55) | 2,160 | 9,420.3 | 10.67 to 13.07 | 39.10 |

Every backlog held 36 waiting messages (39 in the short one-ladder
sessions), and every recovery message met its bound. The longest recovery
latencies are those of the waiting messages, about the 10 µs skew. The
main maxima are 232.0 ns on grade 8 and 260.0 ns on grade 7, and every
command outside a backlog kept 6 cycles of hold and service. The long
sessions sustained 3.698 to 3.699 million messages a second on each
segment. The table below compares the checks before and after the change
on the same traces and testbench.

| Check | Before | After |
|---|---|---|
| hole_one_ladder, hold and service | 35 cycles, failed (limit 18) | hold 29, passed (bound 37) |
| hole_three_ladders, hold and service | 47 cycles, failed (limit 18) | hold 41, passed (bound 55) |
| hole_all_ladders, hold and service | 47 cycles, failed (limit 18) | hold 41, passed (bound 55) |
| hole_two_ladders, hold and service | 18 cycles, passed | hold 12, passed (bound 55) |
| ladder_engine_backlog, 1, 2, 3 and 26 ladders | taken 40, 40, 52 and 52 cycles after the previous command, listed miss | holds 33, 33, 45 and 45, passed (bounds 37, 55, 55, 55) |

The new checks were seen to fail on a bad input. With the unit
testbench's bounds set one cycle below its longest holds (32 and 44), the
case failed on 1, 3 and 26 ladders (`a queued command waited 33 cycles
behind a backlog of 1 ladders, above the bound of 32`). With the checker's
bound set to 29 and 43 on the traces of `hole_one_ladder_long` and
`hole_three_ladders_long`, each run failed (`seq 10132 held 30 book cycles
behind a backlog of 1 ladders, above the bound of 29`). The reference
model's unit test holds one recovery command of an ideal trace for 37 and
38 cycles, and the second fails.

## Not checked

The step figures behind the bound were read from the RTL and counted in one
probe run of the unit testbench, and the bound was not proved. The round
trip of 12 cycles is taken from the 18-cycle service, not measured under
contention at the top level. No session or unit case met a fill write of
the same ladder during a hold, so the 4 cycles allowed for it are reasoned
only. The window of 2,000 cycles that counts the ladders waiting is
reasoned from the refill rate. The drain of removals is below the budget
queue's 18 cycles a removal in every run, but no drain rate is derived.
The drain figure ends at the last queued command, and in
`hole_all_ladders` refills still held commands that arrived later at line
rate (hold 22 at 444.5 µs, 13 µs after the release), which the rule places
behind the backlog because their messages are in the recovery histogram.
A table commit behind a backlog keeps the 18-cycle rule and was not run.
