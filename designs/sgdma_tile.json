{
  "top": "sgdma_tile",
  "files": [
    "rtl/sgdma_pkg.sv",
    "rtl/sgdma_clock_gate.sv",
    "rtl/sgdma_tile.sv",
    "rtl/sgdma_tile_agu.sv",
    "rtl/sgdma_tile_back.sv",
    "rtl/sgdma_tile_credits.sv",
    "rtl/sgdma_tile_crossbar.sv",
    "rtl/sgdma_tile_decode.sv",
    "rtl/sgdma_tile_former.sv",
    "rtl/sgdma_tile_front.sv",
    "rtl/sgdma_tile_intake.sv",
    "rtl/sgdma_tile_issue.sv",
    "rtl/sgdma_tile_queue.sv",
    "rtl/sgdma_tile_readpipe.sv",
    "rtl/sgdma_tile_retire.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgdma_tb",
    "files": [
      "rtl/sgdma_apb_bridge.sv",
      "rtl/sgdma_completion.sv",
      "rtl/sgdma_desc_link.sv",
      "rtl/sgdma_desc_queue.sv",
      "rtl/sgdma_dispatch.sv",
      "rtl/sgdma_log.sv",
      "rtl/sgdma_mbist.sv",
      "rtl/sgdma_regs.sv",
      "rtl/sgdma_reset.sv",
      "rtl/sgdma_round_robin.sv",
      "rtl/sgdma_semaphores.sv",
      "rtl/sgdma_sram_256x128.sv",
      "rtl/sgdma_sram_256x64.sv",
      "rtl/sgdma_sync.sv",
      "rtl/sgdma_tap.sv",
      "rtl/sgdma_top.sv",
      "tb/models/sgdma_sram_seed_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/sgdma_tb_pkg.sv",
      "tb/sgdma_tb_memory.sv",
      "tb/sgdma_tb_apb.sv",
      "tb/sgdma_tb_tap.sv",
      "tb/sgdma_tb.sv"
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
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "model/sgdma_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgdma_tile/func.sdc"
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
