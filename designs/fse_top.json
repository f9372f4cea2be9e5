{
  "top": "fse_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fse_top_tb",
    "files": ["tb/fse_top_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=aligned,queue_stream", "+test=random +seed=1",
                 "+test=lockstep,ahead_ending,open_together,owed_window,slice_handover,paused_pair,most_owed,owed_both,pair_kept,path_eight,chan_eight,chan_three,chan_pairs",
                 "+test=backend,idle_answers,idle_last,other_window", "+test=rst_core,rst_ahead,late_page,link_starved",
                 "+test=snap_rst,sb_rst,rst_apb +verilator+rand+reset+2 +verilator+seed+5", "+test=mbist",
                 "+test=mbist_fault +mem_fault0=g_slice[0].u_slice.u_mem_sb:13:0 +mem_fault1=g_slice[5].u_slice.u_mem_w1_p2:77:1",
                 "+test=resets", "+test=release,ahead_ready,ahead_filling,release_at_ready,pages_close", "+test=regs,one_window"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fse_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28", "fse_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/sdc/fse_top_func.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
