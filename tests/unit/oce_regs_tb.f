rtl/oce_test_guard.v
rtl/oce_reset_sync.v
rtl/oce_clock_gate.v
rtl/oce_clock_divider.v
rtl/oce_axil_slave.v
rtl/oce_regs.v
