{"top": "iommu",
 "files": ["build/eco/src/rtl/iommu_pkg.sv", "build/eco/src/rtl/iommu.sv", "build/eco/src/rtl/iommu_config.sv", "build/eco/src/rtl/iommu_egress.sv", "build/eco/src/rtl/iommu_intake.sv",
           "build/eco/src/rtl/iommu_missbuf.sv", "build/eco/src/rtl/iommu_tlb.sv", "build/eco/src/rtl/iommu_walk_bridge.sv", "build/eco/src/rtl/iommu_walker.sv", "build/eco/src/rtl/iommu_window.sv",
           "build/eco/src/rtl/sram_128x64.sv", "build/eco/src/rtl/sram_256x128.sv", "build/eco/src/rtl/sram_256x64.sv", "build/eco/src/rtl/clock_gate.sv", "build/eco/src/rtl/sync_2ff.sv",
           "build/eco/src/rtl/reset_sync.sv", "build/eco/src/rtl/async_fifo.sv"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
            {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "iommu_tb",
           "files": ["build/eco/src/model/iommu_model.sv", "build/eco/src/tb/iommu_tb_pkg.sv", "build/eco/src/tb/iommu_tb_memory.sv", "build/eco/src/tb/iommu_tb.sv"],
           "inc": [], "data": [], "seconds": 8, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload", "+test=ordering", "+test=merge", "+test=faults", "+test=config",
                        "+test=credits", "+test=core_reset", "+test=fabric_reset", "+test=egress",
                        "+test=random +seed=1", "+test=random +seed=2",
                        "+test=strict"]},
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/iommu_model.sv",
 "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
 "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/iommu_func.sdc", "constraints/iommu_common.sdc"]},
 "goal": {"figure": "area", "claimed": null},
 "lineage": {"kind": "own", "documents": ["IBM RT Personal Computer Technology, article The IBM RT PC ROMP and Memory Management Unit Architecture, section Memory Protection"]}}
