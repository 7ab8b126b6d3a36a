# RTL file list, in compile order
rtl/lob_pkg.sv
rtl/top/pll_book_g8.v
rtl/top/pll_book_g7.v
rtl/top/pll_tx.v
rtl/top/pll_behavioural.sv
rtl/top/reset_sync.sv
rtl/top/sync_bit.sv
rtl/top/clocks_resets.sv
