{
  "top": "lrc_top",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/ram_1p_256x64.v",
    "rtl/ram_2p_128x64.v",
    "rtl/gf_mult.v",
    "rtl/gf_square.v",
    "rtl/gf_inverse.v",
    "rtl/gf_const_sum.v",
    "rtl/crc32_advance.v",
    "rtl/crc32_block.v",
    "rtl/dir_input.v",
    "rtl/rs_syndrome.v",
    "rtl/rs_key_equation.v",
    "rtl/rs_error_list.v",
    "rtl/rs_chien_forney.v",
    "rtl/rs_delay_buffer.v",
    "rtl/rs_decoder.v",
    "rtl/pcs_transcode.v",
    "rtl/frame_parser.v",
    "rtl/retry_lane_state.v",
    "rtl/retry_tracker.v",
    "rtl/capture_writer.v",
    "rtl/dir_config.v",
    "rtl/lrc_dir.v",
    "rtl/time_base.v",
    "rtl/reg_port.v",
    "rtl/cfg_fabric.v",
    "rtl/link_pair.v",
    "rtl/trigger_combiner.v",
    "rtl/capture_readout.v",
    "rtl/lrc_top.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lrc_top_tb",
    "files": ["tb/tb_report.sv", "tb/case_tables.sv", "tb/pcs_source.sv", "tb/reg_host.sv", "tb/axis_sink.sv",
              "tb/lrc_top_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=errors", "+test=retry", "+test=resets", "+test=arm",
                 "+test=readout", "+test=breaks", "+test=shares", "+test=arm_order", "+test=arm_timers", "+test=arm_replies"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lrc_model/link.py",
  "macros": ["lrc_dir", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lrc_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Error Correction for Multi-Level NAND Flash Using Reed-Solomon Codes"]}
}
