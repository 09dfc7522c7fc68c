{
  "top": "ttt_slice_lower",
  "files": [
    "rtl/common/ttt_clock_gate.v",
    "rtl/common/ttt_ram_1p_256x128.v",
    "rtl/common/ttt_ram_2p_128x64.v",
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
    "rtl/slice/ttt_stage.v",
    "rtl/slice/ttt_xcode.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714449,
      "target_ns": 0.714449
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ttt_tb",
    "files": [
      "rtl/common/ttt_ram_1p_128x64.v",
      "rtl/common/ttt_ram_1p_256x32.v",
      "rtl/common/ttt_reset_sync.v",
      "rtl/common/ttt_sync.v",
      "rtl/slice/ttt_slice_upper.v",
      "rtl/top/*.v",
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
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ttt_slice_func.sdc"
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
