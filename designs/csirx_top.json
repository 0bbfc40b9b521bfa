{
  "top": "csirx_top",
  "files": [
    "rtl/csirx_sync.v",
    "rtl/csirx_reset_sync.v",
    "rtl/csirx_clock_gate.v",
    "rtl/csirx_trio_input.v",
    "rtl/csirx_deskew_lane.v",
    "rtl/csirx_deskew.v",
    "rtl/csirx_header_check.v",
    "rtl/csirx_payload_crc.v",
    "rtl/csirx_packet_decode.v",
    "rtl/csirx_front_end.v",
    "rtl/csirx_unpacker.v",
    "rtl/csirx_line_writer.v",
    "rtl/csirx_bank.v",
    "rtl/csirx_line_buffer.v",
    "rtl/csirx_line_queue.v",
    "rtl/csirx_marker_queue.v",
    "rtl/csirx_line_reader.v",
    "rtl/csirx_reg_handshake.v",
    "rtl/csirx_ring_node.v",
    "rtl/csirx_port_regs.v",
    "rtl/csirx_port.v",
    "rtl/csirx_top_regs.v",
    "rtl/csirx_ring_master.v",
    "rtl/csirx_stream_skid.v",
    "rtl/csirx_crossbar.v",
    "rtl/csirx_output_skid.v",
    "rtl/csirx_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csirx_tb",
    "files": [
      "tb/csirx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=header",
      "+test=crc",
      "+test=skew",
      "+test=trio_stop",
      "+test=filter",
      "+test=stall",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csirx_model.py",
  "macros": [
    "fakeram_256x128",
    "csirx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csirx_top/setup.tcl",
    "sdc": [
      "constraints/csirx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_accept_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
