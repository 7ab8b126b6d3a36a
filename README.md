# flagler-lob

Futures depth-of-book appliance on a Lattice LFE5U-85F in CABGA554. Four
gigabit feed lines (two market segments, lines A and B each) update the
ten-level books of 48 instruments, backed by an external 512K x 36
synchronous SRAM. A conflated top-10 snapshot stream leaves on a fifth
gigabit port, and a USB FIFO bridge carries control and statistics.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design, sizes, margins, clocks, resets, latency and rate arithmetic |
| doc/interface.rst | feed and publish formats, ports, registers, ordering rules |
| doc/units.rst | interfaces between the units |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/model_checking.rst | Murphi models of the engine and arbiter protocols |
| doc/testbench.rst | session and trace files of the top-level testbench |
| doc/pins.csv | pin and bank plan, generated with the LPF |

## Test command

```
make test
```

`.ci/run` installs what is missing and runs this command. It lints the RTL,
checks the pin plan against the Trellis database, runs the reference model's
unit tests, runs the top-level testbench on the short sessions under
Verilator and one under Icarus, synthesizes the whole design with Yosys,
packs it for the device with nextpnr, and checks that planted faults are
caught.

Runs outside CI:

| Command | Result |
|---|---|
| `make model` | Murphi model checks (rumur) |
| `make variants` | model variants without the review's fixes, which must fail |
| `make pnr GRADE=8 SEED=1` | place and route of the whole design, reports in build/pnr |
| `make release` | both grades on four seeds, long sessions, from a clean checkout |

## Status

Figures name the commit and run that made them; run records are in runs/.

### Met

### Open

## Known issues
