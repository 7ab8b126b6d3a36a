# RTL file list, in compile order
rtl/lob_pkg.sv
rtl/top/pll_book_g8.v
rtl/top/pll_book_g7.v
rtl/top/pll_tx.v
rtl/top/pll_behavioural.sv
rtl/top/reset_sync.sv
rtl/top/sync_bit.sv
rtl/top/skid_buffer.sv
rtl/top/clocks_resets.sv
rtl/rx/rgmii_rx.sv
rtl/rx/rx_mac.sv
rtl/rx/rx_filter.sv
rtl/rx/rx_parser.sv
rtl/rx/rx_regs.sv
rtl/rx/rx_line.sv
rtl/rx/line_fifo.sv
rtl/arb/ab_arbiter.sv
rtl/dec/decoder.sv
rtl/sram/sram_fifo.sv
rtl/sram/sram_pins.sv
rtl/sram/sram_regs.sv
rtl/sram/sram_ctrl.sv
rtl/pub/pub_record_store.sv
rtl/pub/pub_reader.sv
rtl/pub/pub_fifo.sv
rtl/pub/pub_tx.sv
rtl/pub/rgmii_tx.sv
rtl/pub/publisher.sv
rtl/bus/regbus_cdc.sv
rtl/bus/usb_bridge.sv
rtl/bus/latency_monitor.sv
rtl/eng/eng_lutram.sv
rtl/eng/eng_lowest.sv
rtl/eng/eng_bitmap.sv
rtl/eng/eng_window.sv
rtl/eng/eng_refill.sv
rtl/eng/eng_loader.sv
rtl/eng/ladder_engine.sv
rtl/top/lob_top.sv
