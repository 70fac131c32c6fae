rtl/oce_bank_queues.v
