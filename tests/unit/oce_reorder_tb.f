rtl/oce_reorder.v
