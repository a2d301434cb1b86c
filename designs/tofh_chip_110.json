{
  "top": "tofh_chip",
  "files": [
    "build/eco1/src/rtl/tofh_bank.sv",
    "build/eco1/src/rtl/tofh_bank_update.sv",
    "build/eco1/src/rtl/tofh_bin_search.sv",
    "build/eco1/src/rtl/tofh_clock_forward.sv",
    "build/eco1/src/rtl/tofh_clock_gate.sv",
    "build/eco1/src/rtl/tofh_clock_mux.sv",
    "build/eco1/src/rtl/tofh_clock_reset.sv",
    "build/eco1/src/rtl/tofh_coalesce_queue.sv",
    "build/eco1/src/rtl/tofh_core.sv",
    "build/eco1/src/rtl/tofh_counter.sv",
    "build/eco1/src/rtl/tofh_delay_line.sv",
    "build/eco1/src/rtl/tofh_event_fifo.sv",
    "build/eco1/src/rtl/tofh_flight_time.sv",
    "build/eco1/src/rtl/tofh_front_end.sv",
    "build/eco1/src/rtl/tofh_gray_sync.sv",
    "build/eco1/src/rtl/tofh_hash_router.sv",
    "build/eco1/src/rtl/tofh_link_rx.sv",
    "build/eco1/src/rtl/tofh_readout.sv",
    "build/eco1/src/rtl/tofh_readout_output.sv",
    "build/eco1/src/rtl/tofh_regfile.sv",
    "build/eco1/src/rtl/tofh_reset_mux.sv",
    "build/eco1/src/rtl/tofh_reset_sync.sv",
    "build/eco1/src/rtl/tofh_spi_target.sv",
    "build/eco1/src/rtl/tofh_sram_bank.sv",
    "build/eco1/src/rtl/tofh_sram_fifo.sv",
    "build/eco1/src/rtl/tofh_superpixel.sv",
    "build/eco1/src/rtl/tofh_sync.sv",
    "build/eco1/src/rtl/tofh_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.09,
      "target_ns": 9.09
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
      "build/grade110/src/tb/tofh_tb_pkg.sv",
      "build/grade110/src/tb/tofh_spi_host.sv",
      "build/grade110/src/tb/tofh_link_source.sv",
      "build/grade110/src/tb/tofh_scoreboard.sv",
      "build/grade110/src/tb/tofh_tb.sv"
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
      "+test=readout +link_period_ns=10",
      "+test=queues",
      "+test=test_mode",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/tofh_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tofh_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tofh_chip.func_110.sdc"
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
