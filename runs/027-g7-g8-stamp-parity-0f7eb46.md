# Stamp conversion from parity LUTs: grade 7 and grade 8 at 0f7eb46

`make synth` and `make pnr GRADE=7 SEED=1..4` and `GRADE=8 SEED=1..2` were
run on 0f7eb46, which is release 1.1 (5a7ef93) with the receive lines' stamp
conversion built from four-input parity LUT instances, three deep, plus
later changes to the test tooling and documents only. The six runs shared
the machine with `.ci/run`. Grade 7 seed 2 was still in router1 after
2,524 s with 160,073 wires overused and no fall for 1,500 s, and was
stopped by hand. Figures are from `flow/report.py pnr` on each log. This
is a measurement, not a release run: the routed checks, `make crossings`
and the simulations of `make release` were not run on these results.

## Clocks (MHz)

| Clock | Target | G7 s1 | G7 s2 | G7 s3 | G7 s4 | G8 s1 | G8 s2 |
|---|---|---|---|---|---|---|---|
| book_clk | 83.33 / 93.75 | 92.34 | stopped | 89.36 | 88.80 | 99.52 | 103.93 |
| feed_rxc[0..3], worst | 125 | 129.62 | | 131.49 | 143.02 | 154.01 | 158.00 |
| sram_core_clk | 125 | 132.57 | | 136.95 | 135.67 | 151.95 | 150.22 |
| target_clk[8] (tx_clk) | 125 | 154.89 | | 149.70 | 143.53 | 176.71 | 185.15 |
| usb_clkout | 60 | 74.10 | | 69.69 | 75.77 | 83.72 | 90.14 |
| Router1 time (s) | | 2,434 | > 2,524 | 1,970 | 1,876 | 1,839 | 2,024 |
| Hold violations | | 0 | | 0 | 0 | 0 | 0 |

Grade 7 seed 3, which missed `feed_rxc[2]` at 113.95 MHz in the release of
5a7ef93, meets it at 138.37 MHz, and every finished run meets every clock.
A synthesis of rx_line alone gives every stamp bit a depth of 3 LUTs and
every line FIFO entry bit a depth of 1 (6 before the stamp register).

## Remaining receive paths

```
G7 s1 feed_rxc[2] u_mac ring overflow (5,42) -> u_mac ring overflow (7,43)  7.72 ns, 6.01 ns routing, 6 LUTs
G7 s3 feed_rxc[1] u_mac ring overflow -> u_mac ring overflow                 7.60 ns, 5.69 ns routing, 7 LUTs
```

The stamp no longer appears among the receive paths. The worst receive
path is now in the MAC's ring overflow logic, six or seven LUTs with most
of the delay in routing inside the receive region, and grade 7 seed 1
keeps 3.7 % on it against the 5 % target.

The placement of grade 7 seed 3 is runs/027-g7-placement-seed3.png.
