{
  "top": "conntrack_partition",
  "files": [
    "rtl/common/conntrack_pkg.sv",
    "rtl/partition/partition_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/iso_clamp.sv",
    "rtl/common/sram_counter.sv",
    "rtl/common/sram_way.sv",
    "rtl/common/sync_cell.sv",
    "rtl/partition/conntrack_partition.sv",
    "rtl/partition/partition_check.sv",
    "rtl/partition/partition_output_queue.sv",
    "rtl/partition/partition_pending_zero.sv",
    "rtl/partition/partition_request_queue.sv",
    "rtl/partition/partition_select.sv",
    "rtl/partition/partition_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_trk_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "conntrack_tb",
    "files": [
      "rtl/top/ahb_slave.sv",
      "rtl/top/alarm_receiver.sv",
      "rtl/top/alarm_sender.sv",
      "rtl/top/config_receiver.sv",
      "rtl/top/config_sender.sv",
      "rtl/top/conntrack_top.sv",
      "rtl/top/control_stage.sv",
      "rtl/top/dispatch_unit.sv",
      "rtl/top/domain_control.sv",
      "rtl/top/evict_merge.sv",
      "rtl/top/evict_path_stage.sv",
      "rtl/top/hash_stage.sv",
      "rtl/top/ingress_buffer.sv",
      "rtl/top/output_buffer.sv",
      "rtl/top/power_sequencer.sv",
      "rtl/top/register_file.sv",
      "rtl/top/request_slice.sv",
      "rtl/top/reset_domain.sv",
      "rtl/top/return_queue.sv",
      "rtl/top/return_slice.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/status_counters.sv",
      "rtl/top/status_request.sv",
      "rtl/top/status_response.sv",
      "rtl/top/tag_fifo.sv",
      "rtl/top/tuple_hash.sv",
      "rtl/top/verdict_merge.sv",
      "tb/conntrack_tb_pkg.sv",
      "tb/reference_model.sv",
      "tb/scoreboard.sv",
      "tb/tcp_flow.sv",
      "tb/ahb_master.sv",
      "tb/regulator.sv",
      "tb/conntrack_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partition",
      "+test=races",
      "+test=flood",
      "+test=aging",
      "+test=evict_stall",
      "+test=power",
      "+test=resets",
      "+test=registers",
      "+test=starvation",
      "+test=test_mode"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/conntrack_partition/setup.tcl",
    "sdc": [
      "constraints/conntrack_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_segments_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}