{
  "top": "oce_endpoint",
  "files": [
    "rtl/oce_sram_64x64.v",
    "rtl/oce_sram_256x128.v",
    "rtl/oce_sram_64x256.v",
    "rtl/oce_clock_gate.v",
    "rtl/oce_clock_divider.v",
    "rtl/oce_reset_sync.v",
    "rtl/oce_test_guard.v",
    "rtl/oce_axil_slave.v",
    "rtl/oce_regs.v",
    "rtl/oce_aes_sbox.v",
    "rtl/oce_aes_round_unit.v",
    "rtl/oce_key_schedule.v",
    "rtl/oce_keystream_engine.v",
    "rtl/oce_ghash.v",
    "rtl/oce_rx_path.v",
    "rtl/oce_commit.v",
    "rtl/oce_bank_queues.v",
    "rtl/oce_write_buffer.v",
    "rtl/oce_reorder.v",
    "rtl/oce_tx_path.v",
    "rtl/oce_endpoint.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oce_endpoint_tb",
    "files": [
      "tb/oce_crypto_pkg.sv",
      "tb/oce_endpoint_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=replay +seed=3",
      "+test=gaps +seed=4",
      "+test=rotation +seed=5",
      "+test=ordering +seed=6",
      "+test=counters +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_axi +seed=9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_sweep +seed=11",
      "+test=testmode +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/oce_gcm.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oce_endpoint.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
