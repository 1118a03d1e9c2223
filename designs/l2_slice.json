{
  "top": "l2_slice",
  "files": [
    "rtl/l2_clock_gate.sv",
    "rtl/l2_data_ram.sv",
    "rtl/l2_tag_ram.sv",
    "rtl/l2_req_in.sv",
    "rtl/l2_way_pred.sv",
    "rtl/l2_tag_lookup.sv",
    "rtl/l2_data_array.sv",
    "rtl/l2_rsp_out.sv",
    "rtl/l2_capacity.sv",
    "rtl/l2_bist.sv",
    "rtl/l2_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "l2_slice_tb",
    "files": ["tb/l2_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=stream_nopred",
      "+test=latency",
      "+test=hazards",
      "+test=flush",
      "+test=bist",
      "+test=bist_edge",
      "+test=resets",
      "+test=parity",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l2_ref.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/slice.mk", "sdc": ["constraints/l2_slice.func.sdc"]},
  "goal": {"figure": "bench_predicted_hit_latency", "claimed": 5},
  "lineage": {"kind": "own", "documents": []}
}
