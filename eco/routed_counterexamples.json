{
 "generated_by": "make eco-equivalence on the ECO of commit 88296d6: the counterexamples of the routed netlist against the patched synthesized netlist (build/eco/equivalence/routed/report.json), kept so that the patch's simulation covers them",
 "diagnosis": {
  "failing": [
   {
    "golden": "u_bridge.answer_rdata_held[7]$_DFFE_PP_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_bridge.request_address[0]$_DFFE_PP_:q": 0,
     "u_bridge.request_address[1]$_DFFE_PP_:q": 0,
     "u_bridge.request_address[2]$_DFFE_PP_:q": 0,
     "u_bridge.request_address[3]$_DFFE_PP_:q": 1,
     "u_bridge.request_address[4]$_DFFE_PP_:q": 0,
     "u_bridge.request_address[5]$_DFFE_PP_:q": 0,
     "u_regs.table_index[7]$_DFFE_PP0P_:q": 1,
     "u_bridge.request_wdata[16]$_DFFE_PP_:q": 0,
     "u_coef_mem.command_state[1]$_DFFE_PP0P_:q": 1,
     "u_bridge.serve_state[0]$_DFFE_PP0P_:q": 0,
     "u_bridge.serve_state[1]$_DFFE_PP0P_:q": 0,
     "u_bridge.answer_error_held$_DFFE_PP_:q": 0,
     "u_regs.clear_active$_DFF_PP1_:q": 0,
     "u_bridge.request_previous$_DFF_PP1_:q": 0,
     "u_bridge.u_request_sync.stage2$_DFF_PP1_:q": 1,
     "u_regs.coef_cmd_valid$_DFFE_PP0P_:q": 1,
     "u_bridge.request_write$_DFFE_PP_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[0]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[1]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[2]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[3]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[4]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.skip_count[4]$_DFFE_PP0P_:q": 0,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[5]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[6]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.skip_count[6]$_DFFE_PP0P_:q": 0,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[7]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[8]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[9]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.skip_count[9]$_DFFE_PP0P_:q": 0,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[10]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[11]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[12]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[13]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   },
   {
    "golden": "u_regs.align_count[14]$_DFFE_PP0P_:data",
    "leaves": {
     "dsp_clk": 1,
     "u_regs.align_count[0]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[1]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[2]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[3]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[4]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[5]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[6]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[7]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[8]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[9]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[10]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[11]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[12]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[13]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[14]$_DFFE_PP0P_:q": 1,
     "u_regs.align_count[15]$_DFFE_PP0P_:q": 1,
     "u_detector.drain_sum[25]$_DFF_P_:q": 1,
     "u_adapter.event_align$_DFF_PP0_:q": 1
    }
   }
  ]
 }
}
