{
  "top": "tofh_core",
  "files": [
    "rtl/tofh_bank.sv",
    "rtl/tofh_bank_update.sv",
    "rtl/tofh_bin_search.sv",
    "rtl/tofh_clock_forward.sv",
    "rtl/tofh_clock_gate.sv",
    "rtl/tofh_clock_mux.sv",
    "rtl/tofh_clock_reset.sv",
    "rtl/tofh_coalesce_queue.sv",
    "rtl/tofh_core.sv",
    "rtl/tofh_counter.sv",
    "rtl/tofh_delay_line.sv",
    "rtl/tofh_event_fifo.sv",
    "rtl/tofh_flight_time.sv",
    "rtl/tofh_front_end.sv",
    "rtl/tofh_gray_sync.sv",
    "rtl/tofh_hash_router.sv",
    "rtl/tofh_link_rx.sv",
    "rtl/tofh_readout.sv",
    "rtl/tofh_readout_output.sv",
    "rtl/tofh_regfile.sv",
    "rtl/tofh_reset_mux.sv",
    "rtl/tofh_reset_sync.sv",
    "rtl/tofh_spi_target.sv",
    "rtl/tofh_sram_bank.sv",
    "rtl/tofh_sram_fifo.sv",
    "rtl/tofh_superpixel.sv",
    "rtl/tofh_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_link",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tofh_tb",
    "files": [
      "rtl/tofh_chip.sv",
      "tb/tofh_tb_pkg.sv",
      "tb/tofh_spi_host.sv",
      "tb/tofh_link_source.sv",
      "tb/tofh_scoreboard.sv",
      "tb/tofh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=binning",
      "+test=region",
      "+test=banks",
      "+test=fifo",
      "+test=link_reset",
      "+test=resets",
      "+test=readout",
      "+test=queues",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core"
  },
  "spec": "doc/interface.rst",
  "model": "model/tofh_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tofh_core.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}