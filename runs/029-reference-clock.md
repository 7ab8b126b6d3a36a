# Reference clock route: grade 8 and grade 7, seed 1

`clk_25m` clocked the PHY reset counter, so nextpnr put it on a DCCA, took
pin C2 to it over seven general routing wires and fed both PLLs from the
primary net. Commit cc54375 gives `clk_25m` to PLL A alone, moves the
counter to `book_clk` and feeds PLL B from `sram_clk`. Commit 4de51e7 and
the commit of this record make `flow/routed_check.py` fail a PLL whose
reference passes general routing, or whose route to CLKI the hook did not
trace.

`make synth` and `make pnr GRADE=8 SEED=1` and `GRADE=7 SEED=1` were run
on cc54375. The source of 865b900 was placed and routed the same way on
grade 8 (`make synth pnr GRADE=8 SEED=1` in a copy made by `git archive`).
`make pnr GRADE=7 SEED=3` on cc54375 also finished (router1 1,978 s): every
clock met (book_clk 94.66, worst receive 136.41, sram 145.03, tx 156.25,
usb 78.64 MHz, no hold violation), and it shows the same missing arc and
routed check failure as seed 1.

## Result

PLL A is placed at `X1/Y4/EHXPLL_UL` and takes C2 on dedicated wires on
both grades. PLL B is placed at `X2/Y94/EHXPLL_LL`, but its reference is
not routed. The bitstream configuration of both grades holds one
`PLLCSOUT_PLLREFCS` arc (tile `CIB_R4C1:CIB_PLL0`, PLL A), where that of
865b900 holds two, and the small two-PLL design with the same cascade
holds two. nextpnr printed no error. The routed facts hold no wire of
`$glbnet$sram_core_clk` at all, so before the last check was added the
routed check counted 0 general wires on PLL B and passed. The change is
therefore not usable as built: `tx_clk` has no reference in the bitstream.

```
865b900 g8 s1  FAIL PLL u_clocks.g_pll8.u_pll_book.pll_i: reference clk_25m$TRELLIS_IO_IN reaches CLKI over 7 general routing wires, X1/Y12/V02S0701 to X1/Y40/V02S0601
865b900 g8 s1  FAIL PLL u_clocks.u_pll_tx.pll_i: reference clk_25m$TRELLIS_IO_IN reaches CLKI over 7 general routing wires, X1/Y12/V02S0701 to X1/Y40/V02S0601
cc54375 g8 s1  PLL reference route, general routing wires         0  u_clocks.g_pll8.u_pll_book.pll_i X1/Y4/EHXPLL_UL
cc54375 g8 s1  FAIL PLL u_clocks.u_pll_tx.pll_i: no routed wire found from $glbnet$sram_core_clk to CLKI
cc54375 g7 s1  FAIL PLL u_clocks.u_pll_tx.pll_i: no routed wire found from $glbnet$sram_core_clk to CLKI
```

## Clocks (MHz)

The figures come from `python3 flow/report.py pnr` on each log. The grade 7
figures before the change are those of runs/027 at 0f7eb46, whose source
differs from 865b900 in test tooling and documents only. The grade 8 run of
865b900 reproduced runs/027 exactly.

| Clock | Target | G8 s1 before | G8 s1 after | G7 s1 before | G7 s1 after |
|---|---|---|---|---|---|
| book_clk | 93.75 / 83.33 | 99.52 | 104.11 | 92.34 | 89.75 |
| feed_rxc[0..3], worst | 125 | 154.01 | 156.74 | 129.62 | 145.92 |
| sram_core_clk | 125 | 151.95 | 149.39 | 132.57 | 143.02 |
| target_clk[8] (tx_clk) | 125 | 176.71 | 169.75 | 154.89 | 139.16 |
| usb_clkout | 60 | 83.72 | 79.46 | 74.10 | 75.34 |
| clk_25m | 25 | 347.10 | no register | | no register |
| Hold violations | | 0 | 0 | 0 | 0 |
| Router1 time (s) | | 2,151 | 2,330 | 2,434 | 2,250 |

Every clock meets its target on both runs after the change, but the
`tx_clk` figure times logic on a clock whose PLL has no routed reference.

## Other checks

`make crossings` on the two logs of cc54375 met every bound, least slack
3.58 ns (`usb_clk` to `rx_clk[0]`), with no `sram_clk` and `tx_clk` pair.
`make cdc` passed on both grades (2,416 arcs) and failed with the
`u_ref_reset` row kept. The 45 short sessions, `make icarus`, `make lint`,
`make hold-check` and `make io-check` passed. Hold within each clock keeps
26 ps (grade 8) and 136 ps (grade 7) on `book_clk`, as at e061d02.

## Not done

The cause of the missing arc was not found: nextpnr's global router may
leave a PLL input on a promoted clock net unrouted in the full design, or
the arc may sit where the configuration does not list it. The hook's empty
wire record of `$glbnet$sram_core_clk` (also seen on `$glbnet$book_clk` and
`$glbnet$feed_rxc[0]` of earlier runs) was not explained. No run was made
after the last check was added. The placement of grade 8 seed 1 is
runs/029-g8-placement-seed1.png.

## Outcome

The clock change of cc54375 was not taken into the design, because PLL B
would run without a reference. The design keeps both PLLs on `clk_25m`
over general routing, and the stricter routed check of 4de51e7 and
d3b9fba fails that route on every run until a dedicated arrangement is
found.
