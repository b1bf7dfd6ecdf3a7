{
  "top": "sgdma_top",
  "files": [
    "build/eco2/src/rtl/sgdma_pkg.sv",
    "build/eco2/src/rtl/sgdma_apb_bridge.sv",
    "build/eco2/src/rtl/sgdma_clock_gate.sv",
    "build/eco2/src/rtl/sgdma_completion.sv",
    "build/eco2/src/rtl/sgdma_desc_link.sv",
    "build/eco2/src/rtl/sgdma_desc_queue.sv",
    "build/eco2/src/rtl/sgdma_dispatch.sv",
    "build/eco2/src/rtl/sgdma_log.sv",
    "build/eco2/src/rtl/sgdma_mbist.sv",
    "build/eco2/src/rtl/sgdma_regs.sv",
    "build/eco2/src/rtl/sgdma_reset.sv",
    "build/eco2/src/rtl/sgdma_round_robin.sv",
    "build/eco2/src/rtl/sgdma_semaphores.sv",
    "build/eco2/src/rtl/sgdma_sram_256x128.sv",
    "build/eco2/src/rtl/sgdma_sram_256x64.sv",
    "build/eco2/src/rtl/sgdma_sync.sv",
    "build/eco2/src/rtl/sgdma_tap.sv",
    "build/eco2/src/rtl/sgdma_tile.sv",
    "build/eco2/src/rtl/sgdma_tile_agu.sv",
    "build/eco2/src/rtl/sgdma_tile_back.sv",
    "build/eco2/src/rtl/sgdma_tile_credits.sv",
    "build/eco2/src/rtl/sgdma_tile_crossbar.sv",
    "build/eco2/src/rtl/sgdma_tile_decode.sv",
    "build/eco2/src/rtl/sgdma_tile_former.sv",
    "build/eco2/src/rtl/sgdma_tile_front.sv",
    "build/eco2/src/rtl/sgdma_tile_intake.sv",
    "build/eco2/src/rtl/sgdma_tile_issue.sv",
    "build/eco2/src/rtl/sgdma_tile_queue.sv",
    "build/eco2/src/rtl/sgdma_tile_readpipe.sv",
    "build/eco2/src/rtl/sgdma_tile_retire.sv",
    "build/eco2/src/rtl/sgdma_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgdma_tb",
    "files": [
      "build/eco2/src/tb/models/sgdma_sram_seed_pkg.sv",
      "build/eco2/src/tb/models/fakeram_256x128.sv",
      "build/eco2/src/tb/models/fakeram_256x64.sv",
      "build/eco2/src/tb/sgdma_tb_pkg.sv",
      "build/eco2/src/tb/sgdma_tb_memory.sv",
      "build/eco2/src/tb/sgdma_tb_apb.sv",
      "build/eco2/src/tb/sgdma_tb_tap.sv",
      "build/eco2/src/tb/sgdma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mixed_stride.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed_stride",
      "+test=random +seed=1",
      "+test=random +seed=2 +stall=heavy",
      "+test=registers",
      "+test=queue",
      "+test=directed,late_credit",
      "+test=collisions,queue_fill +seed=3",
      "+test=bist",
      "+test=reset,reset_full",
      "+test=reset_sweep",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgdma_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "sgdma_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgdma_top/eco2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_worst_tile_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
