Larvikite-IOMMU
===============

Larvikite-IOMMU is the DMA address-translation and stash-attribute unit of the
SoC, hardened as one flat block in ASAP7.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   handoff
   release
   design_review
