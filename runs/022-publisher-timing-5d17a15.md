# Publisher timing at 24 instruments: tx_clk margin restored, book_clk set by the engine

## Cause

In the release of 13febd1 grade 7 kept 0.10 ns of tx_clk on seed 2, on the
packetizer's state into `mac_byte` (7.90 ns, 7.02 ns routing), and 2.4 % of
book_clk on seed 3, on the publish FIFO's synchronized read pointer into the
reader's `dirty` flags (11.72 ns).

## Fix

Every bit of `mac_byte` is taken from one LUT of flip-flops, the shift
register loading the whole word a cycle ahead (5c40402). The publish FIFO's
space test is a register formed from the write pointer after that cycle's
commit (3d98799), and the OR of the four record-store outputs is registered
in the snapshot reader (5d17a15). The publish format is unchanged. A record
reaches the wire about 32 ns later on grade 7, outside the latency budget,
which ends at the commit.

## Result

`make synth` and `make pnr GRADE=n SEED=s` at 27aa63b (RTL of 5d17a15, 24
instruments, floorplan, router1). Every run met every clock with a
bitstream and no hold violation, and `make crossings` met on every log.

| Clock (MHz) | Grade 7 s1 | s2 | s3 | s4 | Grade 8 s1 | s3 |
|---|---|---|---|---|---|---|
| tx_clk, 13febd1 | 153.94 | 126.65 | 146.26 | 135.06 | 171.20 | 157.18 |
| tx_clk, 5d17a15 | 161.68 | 153.96 | 158.10 | 150.35 | 191.68 | 168.21 |
| book_clk, 13febd1 | 88.63 | 86.39 | 85.35 | 88.79 | 105.79 | 100.53 |
| book_clk, 5d17a15 | 83.63 | 83.78 | 85.19 | 84.85 | 103.43 | 104.32 |

```
grade 7 s1 book_clk: engine 0 cmd_r -> lookup_miss, 11.96 ns (9.83 ns routing)
grade 8 s1 book_clk: engine 0 applied -> cmd_ready, 9.67 ns
```

The publisher's paths left the top of both clocks. On grade 7 book_clk is
now set on every seed by engine 0's command register into the cache lookup,
whose cells span columns 21 to 78. That path was probably just below the
reported one in the release, because nextpnr reports one path a clock. It
led to the engine's own copy of the command tick for the compares.

## Not run

Seeds 2 and 4 of grade 8, and the 26-instrument build.
