{
  "top": "vdsp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/prog_store.sv",
    "rtl/spad_bank.sv",
    "rtl/seq.sv",
    "rtl/issue.sv",
    "rtl/vrf.sv",
    "rtl/mac_lane.sv",
    "rtl/alu_lane.sv",
    "rtl/lane.sv",
    "rtl/gather_arbiter.sv",
    "rtl/load_rotate.sv",
    "rtl/lsu.sv",
    "rtl/roi_fill.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/csr.sv",
    "rtl/vdsp.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "vdsp_tb",
    "files": ["tb/vdsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=load_use",
      "+test=gather_stall",
      "+test=operations",
      "+test=fill_hazards",
      "+test=config_frames",
      "+test=tile_frames",
      "+test=stream_random +seed=1",
      "+test=stream_random +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdsp_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": ["A. Smeets, Hardware development of the Area Segmentation Processor, sections 3.2.3 and 4.5"]}
}
