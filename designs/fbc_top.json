{
  "top": "fbc_top",
  "files": [
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_port_buffer.sv",
    "rtl/fbc_async_fifo.sv",
    "rtl/fbc_ram_blockbuf.sv",
    "rtl/fbc_ram_staging.sv",
    "rtl/fbc_ram_line.sv",
    "rtl/fbc_enc_input.sv",
    "rtl/fbc_enc_param.sv",
    "rtl/fbc_enc_reader.sv",
    "rtl/fbc_enc_coder.sv",
    "rtl/fbc_enc_packer.sv",
    "rtl/fbc_enc_cdc_fifo.sv",
    "rtl/fbc_enc_output.sv",
    "rtl/fbc_encoder.sv",
    "rtl/fbc_dec_receive.sv",
    "rtl/fbc_dec_fetch.sv",
    "rtl/fbc_dec_loop.sv",
    "rtl/fbc_dec_output.sv",
    "rtl/fbc_dec_core.sv",
    "rtl/fbc_decoder.sv",
    "rtl/fbc_linebuf.sv",
    "rtl/fbc_slice_ctrl.sv",
    "rtl/fbc_mbist_agent.sv",
    "rtl/fbc_mbist.sv",
    "rtl/fbc_slice.sv",
    "rtl/fbc_link_ctrl.sv",
    "rtl/fbc_regs.sv",
    "rtl/fbc_frame_ctrl.sv",
    "rtl/fbc_distributor.sv",
    "rtl/fbc_collector.sv",
    "rtl/fbc_through_bus.sv",
    "rtl/fbc_rd_tag_fifo.sv",
    "rtl/fbc_read_master.sv",
    "rtl/fbc_write_master.sv",
    "rtl/fbc_header_unit.sv",
    "rtl/fbc_noc_side.sv",
    "rtl/fbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_vdec",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vdec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_memory.sv",
      "tb/fbc_tb_axil.sv",
      "tb/fbc_tb_noc.sv",
      "tb/fbc_tb_so_sink.sv",
      "tb/fbc_tb_vdec.sv",
      "tb/fbc_tb_wb_source.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths,scanout_rate,latency_backpressure,starved_decode",
      "+test=content",
      "+test=damaged",
      "+test=registers,frame_start",
      "+test=axi",
      "+test=mbist,mbist_frames",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=reset_cfg",
      "+test=reset_vdec",
      "+test=resets,reset_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fbc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_top.mk",
    "sdc": [
      "constraints/fbc_top.flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
