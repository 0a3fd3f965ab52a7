name,figure,value
iommu,bench_hit_latency_cycles,5
iommu,bench_hit_translations_per_cycle,1
iommu,cell_area_um2,7725.14
iommu,core_area_um2,33922
iommu,die_area_um2,36264.9
iommu,excepted_endpoints,12148
iommu,exceptions,20
iommu,hold_slack_ns,0.000903
iommu,max_delays_ns,1.176
iommu,period_ns,1.176
iommu,power_mw,45.4325
iommu,setup_slack_ns,0.041156
iommu,synth_cells,50773
iommu,timed_endpoints,37924
iommu,wire_length_um,445727
iommu_eco,bench_hit_latency_cycles,5
iommu_eco,bench_hit_translations_per_cycle,1
iommu_eco,cell_area_um2,7728.16
iommu_eco,core_area_um2,33922
iommu_eco,die_area_um2,36264.9
iommu_eco,excepted_endpoints,12148
iommu_eco,exceptions,20
iommu_eco,hold_slack_ns,0.00119
iommu_eco,max_delays_ns,1.176
iommu_eco,period_ns,1.176
iommu_eco,power_mw,45.4379
iommu_eco,setup_slack_ns,0.041308
iommu_eco,synth_cells,50213
iommu_eco,timed_endpoints,37932
iommu_eco,wire_length_um,446375
