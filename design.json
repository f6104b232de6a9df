{
  "top": "ifs",
  "files": [
    "rtl/ifs_sync.sv",
    "rtl/ifs_reset.sv",
    "rtl/ifs_clock_gate.sv",
    "rtl/ifs_sram.sv",
    "rtl/ifs_fma.sv",
    "rtl/ifs_add.sv",
    "rtl/ifs_recip.sv",
    "rtl/ifs_regfile.sv",
    "rtl/ifs_queue.sv",
    "rtl/ifs_stream.sv",
    "rtl/ifs_sweep.sv",
    "rtl/ifs_lane.sv",
    "rtl/ifs_xbar.sv",
    "rtl/ifs_assemble.sv",
    "rtl/ifs_seq.sv",
    "rtl/ifs_solver.sv",
    "rtl/ifs_incidence.sv",
    "rtl/ifs_xin.sv",
    "rtl/ifs_xout.sv",
    "rtl/ifs_tie_pair.sv",
    "rtl/ifs_regs.sv",
    "rtl/ifs_axi.sv",
    "rtl/ifs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.041, "target_ns": 1.041},
    {"port": "aclk", "period_ns": 2.082, "target_ns": 2.082}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ifs_tb",
    "files": [
      "tb/fakeram7_256x32.sv",
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/TIEHIx1_ASAP7_75t_R.sv",
      "tb/TIELOx1_ASAP7_75t_R.sv",
      "tb/ifs_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=axi_regs",
      "+case=banks",
      "+case=coverage2",
      "+case=drops",
      "+case=factor",
      "+case=links",
      "+case=masks",
      "+case=overrun",
      "+case=partial",
      "+case=resets",
      "+case=rewrites_numbers",
      "+case=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifs_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
