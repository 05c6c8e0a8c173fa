.. ============================================================================
.. index.rst : documents of the Kindula-DDC block
.. ============================================================================

=========================
Kindula-DDC documentation
=========================

Kindula-DDC is the dual-beam die-to-database comparator block of the
inspector's image ASIC, hardened flat in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
