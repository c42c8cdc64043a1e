{
  "top": "karri_cmp",
  "files": [
    "rtl/karri_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/line_buffer_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/lane_input.sv",
    "rtl/lane_framer.sv",
    "rtl/lane_quantizer.sv",
    "rtl/lane_predictor.sv",
    "rtl/lane_context.sv",
    "rtl/lane_rice.sv",
    "rtl/lane_packer.sv",
    "rtl/lane_descriptor_fifo.sv",
    "rtl/lane.sv",
    "rtl/rate_control.sv",
    "rtl/merger.sv",
    "rtl/stream_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/config_regs.sv",
    "rtl/karri_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "karri_cmp_tb",
    "files": ["tb/karri_model_pkg.sv", "tb/karri_ring_host.sv", "tb/karri_scoreboard.sv", "tb/karri_cmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=golden", "+test=burst", "+test=budget",
                 "+test=overflow,stall", "+test=sof", "+test=disable,reconfig", "+test=reset,ringreset",
                 "+test=ring,damaged", "+test=rate"]
  },
  "spec": "doc/specification.rst",
  "model": "model/karri_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An Hardware Implementation of a Novel Algorithm For Onboard Compression of Multispectral and Hyperspectral Images"]}
}
