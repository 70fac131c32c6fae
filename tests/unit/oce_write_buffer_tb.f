rtl/oce_write_buffer.v
