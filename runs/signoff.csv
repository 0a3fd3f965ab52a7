name,figure,value
iommu,bench_hit_latency_cycles,5
iommu,bench_hit_translations_per_cycle,1
iommu,cell_area_um2,7600.06
iommu,core_area_um2,33922
iommu,die_area_um2,36264.9
iommu,excepted_endpoints,12824
iommu,exceptions,20
iommu,hold_slack_ns,0.002139
iommu,max_delays_ns,1.176
iommu,period_ns,1.176
iommu,power_mw,65.7237
iommu,setup_slack_ns,0.008831
iommu,synth_cells,49965
iommu,timed_endpoints,37844
iommu,wire_length_um,419704
iommu_eco,bench_hit_latency_cycles,5
iommu_eco,bench_hit_translations_per_cycle,1
iommu_eco,cell_area_um2,7607.3
iommu_eco,core_area_um2,33922
iommu_eco,die_area_um2,36264.9
iommu_eco,excepted_endpoints,1652
iommu_eco,exceptions,18
iommu_eco,hold_slack_ns,0.001873
iommu_eco,max_delays_ns,1.176
iommu_eco,period_ns,1.176
iommu_eco,power_mw,65.734
iommu_eco,setup_slack_ns,-0.164546
iommu_eco,synth_cells,50003
iommu_eco,timed_endpoints,18927
iommu_eco,wire_length_um,421249
