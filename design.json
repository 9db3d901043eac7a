{
  "top": "napoli_dsc",
  "files": [
    "rtl/common/napoli_clock_gate.sv",
    "rtl/common/napoli_march_engine.sv",
    "rtl/common/napoli_reset_sync.sv",
    "rtl/common/napoli_sram_1p_512x64.sv",
    "rtl/common/napoli_sram_2p_512x32.sv",
    "rtl/common/napoli_sync.sv",
    "rtl/slice/dsc_slice.sv",
    "rtl/slice/slice_chunk_input.sv",
    "rtl/slice/slice_color_history.sv",
    "rtl/slice/slice_decoder_core.sv",
    "rtl/slice/slice_item_queue.sv",
    "rtl/slice/slice_line_buffer_ctrl.sv",
    "rtl/slice/slice_median_predict.sv",
    "rtl/slice/slice_median_setup.sv",
    "rtl/slice/slice_median_terms.sv",
    "rtl/slice/slice_neighbour_terms.sv",
    "rtl/slice/slice_neighbours.sv",
    "rtl/slice/slice_param_regs.sv",
    "rtl/slice/slice_pixel_output.sv",
    "rtl/slice/slice_predictor.sv",
    "rtl/slice/slice_rate_control.sv",
    "rtl/slice/slice_reader.sv",
    "rtl/slice/slice_reconstruct.sv",
    "rtl/slice/slice_residual_decoder.sv",
    "rtl/slice/slice_substream_demux.sv",
    "rtl/slice/slice_unit_decoder.sv",
    "rtl/lane/lane_adder.sv",
    "rtl/lane/lane_chroma_buffer_ctrl.sv",
    "rtl/lane/lane_delay_buffer_ctrl.sv",
    "rtl/lane/lane_horizontal_filter.sv",
    "rtl/lane/lane_output_regs.sv",
    "rtl/lane/lane_seam_exchange.sv",
    "rtl/lane/lane_seam_filter.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/lane_vertical_filter.sv",
    "rtl/lane/upsampler_lane.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/chunk_dealer.sv",
    "rtl/top/chunk_skid.sv",
    "rtl/top/control_stage.sv",
    "rtl/top/decode_scheduler.sv",
    "rtl/top/frame_queue.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/lane_link.sv",
    "rtl/top/link_fifo.sv",
    "rtl/top/link_fifo_read.sv",
    "rtl/top/link_fifo_write.sv",
    "rtl/top/napoli_dsc.sv",
    "rtl/top/napoli_reset_stage.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/status_registers.sv",
    "rtl/top/stream_parser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.4,
      "target_ns": 8.4
    },
    {
      "port": "clk_link",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "napoli_tb",
    "files": [
      "tb/napoli_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=format_422",
      "+test=format_420,throttled +seed=3",
      "+test=frame_change",
      "+test=core_reset,jtag_reset",
      "+test=link_reset,link_reset_group",
      "+test=bist,bist_reset",
      "+test=bist_fault +fault_mem=u_slice2.u_line_buffer",
      "+test=bist_fault +fault_mem=u_slice1.u_rate_buffer,u_lane3.u_delay_buffer",
      "+test=malformed,status_count",
      "+test=early_end,out_of_step,lone_first,missing_first,behind_whole",
      "+test=set_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/README.rst",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "dsc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/napoli_dsc/config.mk",
    "sdc": [
      "constraints/napoli_dsc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
