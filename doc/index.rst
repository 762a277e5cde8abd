Sapphire-SPMV
=============

Sapphire-SPMV is a double-precision sparse matrix-vector multiply engine in the ASAP7 PDK at 800 MHz, one for each HBM pseudo-channel pair of the accelerator.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
