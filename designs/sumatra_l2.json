{
  "top": "sumatra_l2",
  "files": [
    "rtl/l2_clock_gate.sv",
    "rtl/l2_sync.sv",
    "rtl/l2_reset_sync.sv",
    "rtl/l2_reset_stage.sv",
    "rtl/l2_pipe_stage.sv",
    "rtl/l2_data_ram.sv",
    "rtl/l2_tag_ram.sv",
    "rtl/l2_req_in.sv",
    "rtl/l2_way_pred.sv",
    "rtl/l2_tag_lookup.sv",
    "rtl/l2_data_array.sv",
    "rtl/l2_rsp_out.sv",
    "rtl/l2_capacity.sv",
    "rtl/l2_bist.sv",
    "rtl/l2_slice.sv",
    "rtl/l2_req_router.sv",
    "rtl/l2_return_queue.sv",
    "rtl/l2_rsp_arbiter.sv",
    "rtl/l2_apb_regs.sv",
    "rtl/l2_clock_ctrl.sv",
    "rtl/sumatra_l2.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sumatra_l2_tb",
    "files": ["tb/sumatra_l2_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=stream_nopred",
      "+test=write_stream",
      "+test=latency",
      "+test=random +seed=1",
      "+test=hazards",
      "+test=capacity",
      "+test=parity",
      "+test=bist,bist_stream",
      "+test=resets,reset_apb,bist_reset",
      "+test=port_stall,writeback_hold",
      "+test=idle",
      "+test=half_workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l2_ref.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "l2_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/sumatra_l2.func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": []}
}
