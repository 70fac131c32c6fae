rtl/oce_commit.v
