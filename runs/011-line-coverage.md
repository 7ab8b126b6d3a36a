# Line coverage of the RTL

Line coverage was measured on commit b135f4c with `make coverage JOBS=3`
(`python3 flow/coverage.py`). The short sessions of the catalogue ran on
the top-level testbench built with `--coverage-line`, and the Verilator unit
testbenches ran with the same flag. Every session passed except the listed
miss `short_jump_lost_start`, every unit testbench passed, and the coverage
files were merged with `verilator_coverage` 5.046. The requirement of 90 %
is met with 98.1 %. A first run on 54d45d6 with the coverage option gave
98.0 % (3,031 of 3,092 lines) and is the source of the breakdown of missed
lines below, which was not redone line by line on b135f4c.

## Result

The merged figures per file under `rtl/` are listed below. Files with no
line point (the package, `publisher.sv`, which holds only instances, and the
generated PLL wrappers, which the behavioural build replaces) are left out.

| File | Lines | Hit | Percent |
|---|---:|---:|---:|
| rtl/arb/ab_arbiter.sv | 218 | 209 | 95.9 |
| rtl/bus/latency_monitor.sv | 119 | 116 | 97.5 |
| rtl/bus/regbus_cdc.sv | 118 | 112 | 94.9 |
| rtl/bus/usb_bridge.sv | 150 | 148 | 98.7 |
| rtl/dec/decoder.sv | 305 | 305 | 100.0 |
| rtl/eng/eng_bitmap.sv | 27 | 27 | 100.0 |
| rtl/eng/eng_loader.sv | 136 | 135 | 99.3 |
| rtl/eng/eng_lowest.sv | 17 | 17 | 100.0 |
| rtl/eng/eng_lutram.sv | 3 | 3 | 100.0 |
| rtl/eng/eng_refill.sv | 187 | 179 | 95.7 |
| rtl/eng/eng_window.sv | 29 | 25 | 86.2 |
| rtl/eng/ladder_engine.sv | 582 | 573 | 98.5 |
| rtl/pub/pub_fifo.sv | 69 | 69 | 100.0 |
| rtl/pub/pub_reader.sv | 180 | 178 | 98.9 |
| rtl/pub/pub_record_store.sv | 36 | 36 | 100.0 |
| rtl/pub/pub_tx.sv | 196 | 194 | 99.0 |
| rtl/pub/rgmii_tx.sv | 17 | 17 | 100.0 |
| rtl/rx/line_fifo.sv | 89 | 89 | 100.0 |
| rtl/rx/rgmii_rx.sv | 22 | 22 | 100.0 |
| rtl/rx/rx_filter.sv | 49 | 49 | 100.0 |
| rtl/rx/rx_line.sv | 13 | 13 | 100.0 |
| rtl/rx/rx_mac.sv | 171 | 171 | 100.0 |
| rtl/rx/rx_parser.sv | 65 | 65 | 100.0 |
| rtl/rx/rx_regs.sv | 63 | 56 | 88.9 |
| rtl/sram/sram_ctrl.sv | 192 | 192 | 100.0 |
| rtl/sram/sram_fifo.sv | 58 | 58 | 100.0 |
| rtl/sram/sram_pins.sv | 20 | 20 | 100.0 |
| rtl/sram/sram_regs.sv | 10 | 10 | 100.0 |
| rtl/top/clocks_resets.sv | 24 | 24 | 100.0 |
| rtl/top/lob_top.sv | 3 | 3 | 100.0 |
| rtl/top/pll_behavioural.sv | 26 | 19 | 73.1 |
| rtl/top/reset_sync.sv | 3 | 3 | 100.0 |
| rtl/top/skid_buffer.sv | 15 | 15 | 100.0 |
| rtl/top/sync_bit.sv | 3 | 3 | 100.0 |
| Total | 3,215 | 3,155 | 98.1 |

The short sessions alone (`python3 flow/coverage.py --skip-run --no-units`)
give 2,965 of 3,092 lines, 95.9 %. The unit testbenches add 66 lines, most
of them in the decoder, the register bus and the SRAM controller.

## Lines not reached

The 61 missed lines fall into the groups below, from
`build/coverage/uncovered.txt` and the annotated sources.

| Block | Lines | Reason |
|---|---:|---|
| Clock loops of `pll_behavioural` | 7 | The clocks run, but Verilator counts no line after the `wait` of a `--timing` process, so these lines read as missed |
| Histogram bin read and clear, `LATENCY_MAX` read and the clears of `latency_monitor` | 10 | No session reads the bins or `LATENCY_MAX`, as the README's known issues list |
| A/B arbiter restart and backstop taken while its output is busy, hold expiry, reads of `LINE_TIMEOUT`, `LINE_STATUS` and `EXPECTED` | 12 | No case lines a restart up with a full output stage, and no session reads these registers |
| Register bus time-out and abort, busy-master completion, bridge settle time-out | 8 | Each needs a target that stays silent for 1,024 cycles with its clock running |
| Refill paths of a dead summary and of a search that ends in the next group | 5 | Not produced by the sessions or the engine testbench |
| Engine refill give-up, refill parity error and the clears of the refill and service counters | 9 | The SRAM model injects no parity error, and no session clears those counters |
| Group size functions of `eng_window` for a partial group | 4 | Only reached with a slot count that is not a multiple of four (26 slots) |
| `default` arms of state machines (`pub_reader`, `pub_tx`, `eng_loader`, `eng_refill`) | 6 | Unreachable in a one-hot or fully decoded state register |

The figure is above the requirement, so no session was added. The largest
gains would come from a session that reads the latency histogram bins,
`LATENCY_MAX` and the arbiter's status registers, and from an SRAM parity
error injected on a refill read.

## Gate check

The gate was seen to fail on two planted faults, both on the data of the
run above:

```
$ python3 flow/coverage.py --skip-run --threshold 99
FAIL  line coverage 98.0 % is below 99 %                        (exit 1)
$ mv build/tb_cov/runs/coverage/price_walk/coverage.dat /tmp/   # then --skip-run
FAIL  session price_walk: no coverage data at build/tb_cov/runs/coverage/price_walk/coverage.dat
                                                                (exit 1)
```

A line of the merged info file rewritten from `DA:` to `XX:` made the parser
stop with `cannot parse 'XX:107,0'`. With the file restored the gate passes
again.

## Not done

`make coverage` is in `make release` and not in CI. From a clean checkout it
builds the top-level and unit testbenches again with coverage, about 8
minutes in all, which would take CI well past its twenty minutes. The Icarus
unit testbench `line_fifo_icarus` is not counted, and neither toggle nor
branch coverage was measured.
