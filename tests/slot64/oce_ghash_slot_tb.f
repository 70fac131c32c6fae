# The whole endpoint is elaborated for the digit width that it gives GHASH
tb/oce_crypto_pkg.sv
rtl/oce_sram_64x64.v
rtl/oce_sram_256x128.v
rtl/oce_sram_64x256.v
rtl/oce_clock_divider.v
rtl/oce_reset_sync.v
rtl/oce_test_guard.v
rtl/oce_axil_slave.v
rtl/oce_regs.v
rtl/oce_aes_sbox.v
rtl/oce_aes_round_unit.v
rtl/oce_key_schedule.v
rtl/oce_keystream_engine.v
rtl/oce_ghash.v
rtl/oce_rx_path.v
rtl/oce_commit.v
rtl/oce_bank_queues.v
rtl/oce_write_buffer.v
rtl/oce_reorder.v
rtl/oce_tx_path.v
rtl/oce_endpoint.v
tb/macros/fakeregfile_64x64.v
tb/macros/fakeram_256x128.v
tb/macros/fakeram7_64x256.v
