{
  "top": "shaoxing_bft",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/spectrum_input.sv",
    "rtl/corner_turn.sv",
    "rtl/read_sequencer.sv",
    "rtl/requantizer.sv",
    "rtl/phase_generator.sv",
    "rtl/beam_former.sv",
    "rtl/beam_power.sv",
    "rtl/rfi_mask.sv",
    "rtl/trigger_output.sv",
    "rtl/ring_node.sv",
    "rtl/config_registers.sv",
    "rtl/shaoxing_bft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "shaoxing_bft_tb",
    "files": [
      "tb/shaoxing_bft_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beats",
      "+test=commit",
      "+test=gain",
      "+test=mask",
      "+test=phases",
      "+test=limits",
      "+test=fifo",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=arith"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shaoxing_bft.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "L. R. D'Addario, ATA Memo No. 40, Processing Architectures for Complex Gain Tracking",
      "G. S. Foster, Large-N Correlator Systems for Low Frequency Radio Astronomy"
    ]
  }
}
