# Abstract and netlists of a routed database (VIEWS_DB) into VIEWS_DIR

read_db $::env(VIEWS_DB)
set directory $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $directory/iommu.lef

# Netlists without taps, fill and decap, with and without supply pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $directory/iommu.v
write_verilog -include_pwr_gnd -remove_cells $physical $directory/iommu_pg.v
