{
  "top": "lrc_dir",
  "files": [
    "rtl/clock_gate.v",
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
    "rtl/lrc_dir.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lrc_dir_tb",
    "files": ["tb/tb_report.sv", "tb/case_tables.sv", "tb/pcs_source.sv", "tb/lrc_dir_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=errors", "+test=registers", "+test=capture",
                 "+test=resets", "+test=retry", "+test=violations", "+test=breaks", "+test=shares"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lrc_model/partition.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lrc_dir.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Error Correction for Multi-Level NAND Flash Using Reed-Solomon Codes"]}
}
