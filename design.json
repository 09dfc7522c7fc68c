{
  "top": "ttt_mapper",
  "files": [
    "rtl/common/*.v",
    "rtl/slice/ttt_cli_rx.v",
    "rtl/slice/ttt_dec8b10b.v",
    "rtl/slice/ttt_dec_group.v",
    "rtl/slice/ttt_ebuf.v",
    "rtl/slice/ttt_ebuf_queue.v",
    "rtl/slice/ttt_fc_block.v",
    "rtl/slice/ttt_gmp.v",
    "rtl/slice/ttt_pack.v",
    "rtl/slice/ttt_pack_schedule.v",
    "rtl/slice/ttt_pay_tx.v",
    "rtl/slice/ttt_slice_control.v",
    "rtl/slice/ttt_slice_front.v",
    "rtl/slice/ttt_slice_lower.v",
    "rtl/slice/ttt_slice_upper.v",
    "rtl/slice/ttt_stage.v",
    "rtl/slice/ttt_xcode.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714449,
      "target_ns": 0.714449
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttt_tb",
    "files": [
      "model/ttt_model_pkg.sv",
      "tb/ttt_tb_pkg.sv",
      "tb/ttt_tb_ahb_master.sv",
      "tb/ttt_tb_framer.sv",
      "tb/ttt_tb_client.sv",
      "tb/ttt_tb_payload_checker.sv",
      "tb/ttt_tb_demapper.sv",
      "tb/ttt_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=markers",
      "+test=disparity",
      "+test=slotmap",
      "+test=jc",
      "+test=starts",
      "+test=lpf",
      "+test=ahb",
      "+test=codes",
      "+test=restart",
      "+test=pack"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttt_model_pkg.sv",
  "macros": [
    "ttt_slice_lower",
    "ttt_slice_upper",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ttt_mapper_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
