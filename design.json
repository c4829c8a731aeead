{
  "top": "salida_vdsp",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/vdsp_clock_gate.sv",
    "rtl/vdsp_sync.sv",
    "rtl/vdsp_reset_sync.sv",
    "rtl/vdsp_cdc_fifo.sv",
    "rtl/vdsp_stream_in.sv",
    "rtl/vdsp_stream_out.sv",
    "rtl/vdsp_sram.sv",
    "rtl/vdsp_agu.sv",
    "rtl/vdsp_seq.sv",
    "rtl/vdsp_vmem.sv",
    "rtl/vdsp_cmem.sv",
    "rtl/vdsp_mac.sv",
    "rtl/vdsp_acs.sv",
    "rtl/vdsp_gfmul.sv",
    "rtl/vdsp_slice.sv",
    "rtl/vdsp_metrics.sv",
    "rtl/vdsp_xbar.sv",
    "rtl/vdsp_shuffle.sv",
    "rtl/vdsp_array.sv",
    "rtl/salida_vdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fe_clk",
      "period_ns": 27.344,
      "target_ns": 27.344
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salida_vdsp_tb",
    "files": [
      "tb/salida_vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cmac",
      "+test=fft",
      "+test=viterbi",
      "+test=rs",
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=stream",
      "+test=halt",
      "+test=config",
      "+test=conflict",
      "+test=symbols4k"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdsp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/salida_vdsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cmac_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
