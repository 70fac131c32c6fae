rtl/oce_aes_sbox.v
rtl/oce_aes_round_unit.v
rtl/oce_key_schedule.v
rtl/oce_keystream_engine.v
tb/oce_crypto_pkg.sv
