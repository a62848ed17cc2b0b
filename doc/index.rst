==============
Martinique-MFE
==============

Martinique-MFE is the memory folding engine of the FPGA-prototyping bridge
chip. It packs the narrow memories of a prototyped design into 64-bit SRAM
words and executes 32 memory port operations in every 300 MHz emulation step.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   protocol_models
   release_notes
