rtl/oce_rx_path.v
