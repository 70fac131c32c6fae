rtl/oce_aes_sbox.v
rtl/oce_aes_round_unit.v
rtl/oce_test_guard.v
rtl/oce_reset_sync.v
rtl/oce_keystream_engine.v
