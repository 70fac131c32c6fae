rtl/oce_tx_path.v
