rtl/oce_sram_64x64.v
rtl/oce_sram_256x128.v
rtl/oce_sram_64x256.v
tb/macros/fakeregfile_64x64.v
tb/macros/fakeram_256x128.v
tb/macros/fakeram7_64x256.v
