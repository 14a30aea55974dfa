{
  "top": "vault_lane",
  "files": [
    "rtl/common/elv_pkg.sv",
    "rtl/common/elv_async_fifo.sv",
    "rtl/common/elv_clock_gate.sv",
    "rtl/common/elv_clock_mux.sv",
    "rtl/common/elv_fifo_ram.sv",
    "rtl/common/elv_staging_ram.sv",
    "rtl/common/elv_sync2.sv",
    "rtl/lane/lane_core_side.sv",
    "rtl/lane/lane_job_receiver.sv",
    "rtl/lane/lane_permute.sv",
    "rtl/lane/lane_reader.sv",
    "rtl/lane/lane_route_sequencer.sv",
    "rtl/lane/lane_staging.sv",
    "rtl/lane/lane_tracker.sv",
    "rtl/lane/lane_vault_jobs.sv",
    "rtl/lane/lane_vault_port.sv",
    "rtl/lane/lane_vault_side.sv",
    "rtl/lane/lane_writer.sv",
    "rtl/lane/vault_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "vclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "vrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elver_dre_tb",
    "files": [
      "rtl/common/elv_desc_ram.sv",
      "rtl/top/ctl_apb_bridge.sv",
      "rtl/top/ctl_completion.sv",
      "rtl/top/ctl_decode.sv",
      "rtl/top/ctl_desc_queue.sv",
      "rtl/top/ctl_dispatch.sv",
      "rtl/top/ctl_host_lock.sv",
      "rtl/top/ctl_lock_table.sv",
      "rtl/top/ctl_registers.sv",
      "rtl/top/ctl_reset.sv",
      "rtl/top/elv_control.sv",
      "rtl/top/elv_crossbar.sv",
      "rtl/top/elver_dre.sv",
      "rtl/top/xb_allocator.sv",
      "rtl/top/xb_dst_mux.sv",
      "rtl/top/xb_flight_order.sv",
      "rtl/top/xb_ingress_fifo.sv",
      "macros/fakeram7_64x256.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/fakeregfile_64x64.sv",
      "model/elv_ref_pkg.sv",
      "tb/elv_tb_pkg.sv",
      "tb/elv_vault_model.sv",
      "tb/elv_apb_master.sv",
      "tb/elv_desc_driver.sv",
      "tb/elv_lock_checker.sv",
      "tb/elv_scoreboard.sv",
      "tb/elver_dre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=1",
      "+test=transpose +seed=2",
      "+test=resets +seed=4",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/elv_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vault_lane/config.mk",
    "sdc": [
      "constraints/vault_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
