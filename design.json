{
  "top": "ulrx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/regfile_64x64.v",
    "rtl/ingress_rx.v",
    "rtl/ingress_fifo.v",
    "rtl/config_store.v",
    "rtl/history_writer.v",
    "rtl/history_bank.v",
    "rtl/history_crossbar.v",
    "rtl/window_scheduler.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_twiddle_rom.v",
    "rtl/fft_twiddle_fixed.v",
    "rtl/fft_twiddle.v",
    "rtl/complex_multiplier.v",
    "rtl/fft_stage_sram.v",
    "rtl/fft_stage_regfile.v",
    "rtl/fft_stage_flop.v",
    "rtl/rotator_table.v",
    "rtl/lane_reader.v",
    "rtl/lane_selector.v",
    "rtl/lane_rotator.v",
    "rtl/lane_packer.v",
    "rtl/fft_lane.v",
    "rtl/egress_mux.v",
    "rtl/mbist_controller.v",
    "rtl/ulrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrx_tb",
    "files": [
      "tb/ulrx_tb_pkg.sv",
      "tb/ulrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_rx +verilator+rand+reset+2 +verilator+seed+8",
      "+test=backpressure",
      "+test=offsets",
      "+test=bist",
      "+test=config",
      "+test=restart",
      "+test=queues",
      "+test=ack_stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ulrx_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ulrx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
