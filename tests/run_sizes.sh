#!/bin/bash
# Credits run at the smallest, planned and largest miss-buffer sizes
set -u
cd "$(dirname "$0")/.."

period_ns=1.176
status=0

for entries in 12 16 20; do
  dir=build/sizes/$entries
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/model"
  cp rtl/*.sv "$dir/rtl/"
  cp model/iommu_model.sv "$dir/model/"

  # New default in every copy; the top and the model must both have taken it
  sed -i "s/\(parameter[^;,)]*MISS_ENTRIES[[:space:]]*=[[:space:]]*\)[0-9][0-9]*/\1$entries/" \
    "$dir"/rtl/*.sv "$dir/model/iommu_model.sv"
  for file in "$dir/rtl/iommu.sv" "$dir/model/iommu_model.sv"; do
    if ! grep -q "MISS_ENTRIES[[:space:]]*=[[:space:]]*$entries\b" "$file"; then
      echo "sizes: MISS_ENTRIES default not found in $file"
      exit 1
    fi
  done

  rtl_files=("$dir/rtl/iommu_pkg.sv")
  for file in "$dir"/rtl/*.sv; do
    [ "$file" != "$dir/rtl/iommu_pkg.sv" ] && rtl_files+=("$file")
  done
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module iommu_tb -Mdir "$dir/obj" \
      tb/cells/ICGx1_ASAP7_75t_L.sv rtl/macros/*.sv "${rtl_files[@]}" "$dir/model/iommu_model.sv" \
      tb/iommu_tb_pkg.sv tb/iommu_tb_memory.sv tb/iommu_tb.sv > "$dir/build.log" 2>&1; then
    tail -n 40 "$dir/build.log"
    echo "sizes: MISS_ENTRIES=$entries build failed"
    status=1
    continue
  fi

  "$dir/obj/Viommu_tb" +test=credits +miss_entries=$entries +period_ns=$period_ns > "$dir/credits.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$dir/credits.log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/credits.log"; then
    echo "sizes: MISS_ENTRIES=$entries credits pass"
  else
    grep -v '^- ' "$dir/credits.log" | tail -n 5
    echo "sizes: MISS_ENTRIES=$entries credits FAIL"
    status=1
  fi
done

exit $status
