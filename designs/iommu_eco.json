{"top": "iommu",
 "files": ["rtl/iommu_pkg.sv", "rtl/iommu.sv", "rtl/iommu_config.sv", "rtl/iommu_egress.sv", "rtl/iommu_intake.sv",
           "rtl/iommu_missbuf.sv", "rtl/iommu_tlb.sv", "rtl/iommu_walk_bridge.sv", "rtl/iommu_walker.sv", "rtl/iommu_window.sv",
           "rtl/sram_128x64.sv", "rtl/sram_256x128.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv",
           "rtl/reset_sync.sv", "rtl/async_fifo.sv"],
 "inc": [],
 "defines": ["IOMMU_STRICT_READS"],
 "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
            {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}],
 "reset": {"port": "core_rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "iommu_tb",
           "files": ["model/iommu_model.sv", "tb/iommu_tb_pkg.sv", "tb/iommu_tb_memory.sv", "tb/iommu_tb.sv"],
           "inc": [], "defines": ["IOMMU_STRICT_READS"], "data": [], "seconds": 8, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload", "+test=ordering", "+test=merge", "+test=faults", "+test=config",
                        "+test=credits", "+test=core_reset", "+test=fabric_reset", "+test=egress",
                        "+test=random +seed=1", "+test=random +seed=2",
                        "+test=strict"]},
 "spec": "doc/plan.rst",
 "model": "model/iommu_model.sv",
 "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
 "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/iommu_func.sdc", "constraints/iommu_common.sdc"]},
 "goal": {"figure": "area", "claimed": null},
 "lineage": {"kind": "own", "documents": ["IBM RT Personal Computer Technology, article The IBM RT PC ROMP and Memory Management Unit Architecture, section Memory Protection"]}}
