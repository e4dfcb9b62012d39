{
  "top": "kanjira_lap",
  "files": [
    "rtl/lap_clock_gate.sv",
    "rtl/lap_sync.sv",
    "rtl/lap_reset_sync.sv",
    "rtl/lap_sram_1rw.sv",
    "rtl/lap_sram_2p.sv",
    "rtl/lap_stream_slots.sv",
    "rtl/lap_runahead.sv",
    "rtl/lap_bank.sv",
    "rtl/lap_probe_pipe.sv",
    "rtl/lap_trainer.sv",
    "rtl/lap_ring.sv",
    "rtl/kanjira_lap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kanjira_lap_tb",
    "files": ["tb/lap_l1_model.sv", "tb/kanjira_lap_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets", "+test=races", "+test=conflicts", "+test=strides",
                 "+test=anchoring", "+test=training", "+test=slots", "+test=l1errors", "+test=ring",
                 "+test=eachslot", "+test=coherence"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lap_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kanjira_lap.func.sdc"]},
  "goal": {"figure": "bench_probes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Register File Prefetching (ISCA 2022), review part 1, section 2.2"]}
}
