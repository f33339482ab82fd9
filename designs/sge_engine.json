{
  "top": "sge_engine",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_fp32_add.sv",
    "rtl/sge_bf16_product.sv",
    "rtl/sge_bf16_mul.sv",
    "rtl/sge_lane.sv",
    "rtl/sge_sram_256x32.sv",
    "rtl/sge_sram_256x128.sv",
    "rtl/sge_regfile_128x64.sv",
    "rtl/sge_march.sv",
    "rtl/sge_tile_bist.sv",
    "rtl/sge_walker.sv",
    "rtl/sge_arbiter.sv",
    "rtl/sge_bank.sv",
    "rtl/sge_accumulator.sv",
    "rtl/sge_tile.sv",
    "rtl/sge_sync.sv",
    "rtl/sge_icg.sv",
    "rtl/sge_clock_mux.sv",
    "rtl/sge_delay_line.sv",
    "rtl/sge_lockup.sv",
    "rtl/sge_clocking.sv",
    "rtl/sge_scan_hops.sv",
    "rtl/sge_sram_256x64.sv",
    "rtl/sge_sram_256x256.sv",
    "rtl/sge_stream_in.sv",
    "rtl/sge_vector_buffer.sv",
    "rtl/sge_broadcast.sv",
    "rtl/sge_reduce.sv",
    "rtl/sge_output_buffer.sv",
    "rtl/sge_stream_out.sv",
    "rtl/sge_sequencer.sv",
    "rtl/sge_registers.sv",
    "rtl/sge_bist.sv",
    "rtl/sge_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_engine_tb",
    "files": [
      "tb/sge_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": {
      "workload": "+test=workload",
      "transposed": "+test=transposed",
      "edges": "+test=edges",
      "special": "+test=special",
      "traffic": "+test=traffic +seed=5",
      "bist_a": "+test=bist_a +sram_fault0=u_tile2.u_accumulator.g_bank[5].u_bank.u_ram:77:40:1:0 +sram_fault1=u_tile2.u_accumulator.g_bank[5].u_bank.u_ram:100:3:1:0 +sram_fault2=u_output_buffer.u_ram:0:100:1:5100 +sram_fault3=u_tile2.u_walker.u_pointer_ram:200:5:0:0",
      "bist_b": "+test=bist_b +sram_fault0=u_tile3.u_walker.u_nonzero_even:3:7:1:30000 +sram_fault1=u_tile1.u_walker.u_pointer_ram:200:31:0:30000 +sram_fault2=u_tile2.u_accumulator.g_bank[7].u_bank.u_ram:5:60:0:30000 +sram_fault3=u_tile0.u_accumulator.g_bank[7].u_bank.u_ram:20:33:0:40000",
      "bist_c": "+test=bist_c +sram_fault0=u_tile3.u_walker.u_nonzero_odd:129:100:0:0 +sram_fault1=u_tile1.u_accumulator.g_bank[1].u_bank.u_ram:90:50:0:8000 +sram_fault2=u_tile1.u_accumulator.g_bank[2].u_bank.u_ram:20:9:1:8000 +sram_fault3=u_vector_buffer.u_half1:150:33:1:14000 +sram_fault4=u_vector_buffer.u_half0:200:5:1:20000",
      "reset_core": "+test=reset_core +seed=11",
      "reset_cfg": "+test=reset_cfg +seed=12",
      "reset_both": "+test=reset_both +seed=13",
      "shift": "+test=shift +seed=3"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/sge_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/sram/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/sram/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/sram/fakeram7_256x32.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/sram/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/sram/fakeregfile_128x64.sv"
    },
    {
      "name": "sge_tile",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_engine/config.mk",
    "sdc": [
      "constraints/sge_engine.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scatter_nonzeros_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
