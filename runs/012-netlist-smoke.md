# Netlist smoke test on mixed_short

The synthesized netlist of commit b135f4c (grade 8, 24 slots, `make synth`)
was simulated by `make netlist-sim` on commit 3d10451, whose only change
for this run is the DELAYG model of the bridge's input delays. The
testbench ran `mixed_short` on it under Verilator 5.046, after the same
session had passed the checker on the RTL, and the test passed.

```
build netlist/default: 643 s
PASS  mixed_short              sim 332.7 s, 29 pub, 0 badpub and 52 rsp lines equal to the RTL run
```

The first run of this test, on the netlist of 54d45d6, is described below
with its cell counts (78,132 cells: 38,428 LUT4, 33,624 TRELLIS_FF, 4,160
CCU2C, 1,676 TRELLIS_DPR16X4, 163 DP16KD, 8 MULT18X18D, 20 IDDRX1F,
7 ODDRX1F, 2 EHXPLLL, 36 pads and 8 tristate buffers). A run on b135f4c
before the DELAYG model stopped in the netlist build on the missing cell.

```
build netlist/default: 675 s
PASS  mixed_short              sim 317.3 s, 29 pub, 0 badpub and 52 rsp lines equal to the RTL run
```

The whole target took 16 min 45 s, of which the netlist build took 11 min
15 s and the netlist simulation 5 min 17 s. A run with the build up to
date was not timed, and its two simulations alone take about 5.5 minutes.

## Cell models

Yosys installs a simulation model for the LUT, flip-flop, carry,
distributed RAM, pad and tristate cells, and these are read from its data
directory. Its DP16KD is a black box, and MULT18X18D, IDDRX1F, ODDRX1F and
EHXPLLL have none, so `tb/models/ecp5_cells.sv` models them. The EHXPLLL
model is built from the project's behavioural PLL, one instance an output,
and the DDR cells follow the behavioural I/O registers of the receive and
publish pins. The 96 window EBRs use DP16KD in 9-bit mode with
`RESETMODE` `SYNC` and `RSTB` driven by the group deselect, and the model
clears the read latch at the clock edge while `RSTB` is high, whatever
`CEB`, as the Yosys mapping assumes. The 36 SRAM data pads are written as
tristate assignments, because Verilator rejects the Yosys pad model
(`Unsupported: tristate in top-level IO: 'T'`).

## Failed attempts

The runs below failed or were stopped before the one above.

| Run | Result | Fix |
|---|---|---|
| Verilator with the netlist as written by `write_verilog` | build error on all 36 `TRELLIS_IO` pads | pads mapped to tristate assignments in `flow/netlist.tcl` |
| Verilator at the default `-Os` | GCC still compiling one of two C++ groups after 57 min of CPU time, stopped | netlist model compiled at `-O0`, 3 min for that group |
| First model build at `-O0` | `Encountered process that should've been resumed at an earlier simulation time` at time zero | the disabled CLKOS2 and CLKOS3 of the transmit PLL had a negative phase delay, now taken a period later |
| Icarus 13.0 on the netlist | compile 21 min 2 s, then about 4.5 µs of simulated time a minute, so about 105 minutes for the session | not used |

## Check of the check

The comparison was seen to fail on bad inputs. Each case was built or run
by hand outside the repository and judged with `compare_ports` of
`tb/run_session.py`.

In a copy of the DP16KD model the synchronous output reset was ignored, so
every window group drives its word into the OR of the ladder select. The
netlist testbench built from that copy with the same Verilator command
(15 min at `-j 1`) ran to the end without a testbench error, but 14 of its
82 port lines differed from the RTL run, the first at the publish datagram
of 171.3 µs (`... 000186a3030303` against `... 000186a3030300`). The window
deselect of the engines is therefore exercised by this session.

Against a copy of the RTL trace with one payload byte of the fifth publish
datagram changed, the comparison reported
`port line 5 is 'pub 45596581 0107...0000001300001', the RTL run has 'pub 45596581 0107...0000000300001'`,
and against a copy cut short by 40 lines it reported
`42 port lines against 82 in the RTL run`.

## Not done

The run covers one session on grade 8 with 24 slots. Grade 7 and 26 slots
need an RTL run built with the same parameters and were not run. The
netlist has no probe lines, so the reference model checks it only through
the RTL run, and latency is not measured on it. The DP16KD model follows the
Yosys port semantics, which were not compared with the device or a vendor
model. `make netlist-sim` is in `make release` and not in CI, where its
17 minutes would double the run.
