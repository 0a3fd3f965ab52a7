# Sphinx configuration of the block documents

project = "Larvikite-IOMMU"
root_doc = "index"
master_doc = "index"
exclude_patterns = ["_build"]
