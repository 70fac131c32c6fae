rtl/oce_ghash.v
