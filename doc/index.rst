.. ============================================================================
.. index.rst : documents of the Kindula-DDC block
.. ============================================================================

=========================
Kindula-DDC documentation
=========================

Kindula-DDC is the dual-beam die-to-database comparator block of the
inspector's image ASIC, hardened flat in ASAP7 at 1.125 GHz. Release 1.2
adds a 1,250 MHz grade with the function of release 1.1, which takes the
same slot at the top. Release 1.3 gives each of the three layouts a late and
an early timing model that a top can use for setup and hold. Release 1.4
adds a compact derivative with the function of release 1.1 in a die 17.7%
smaller, and release 1.5 a low-power build with that function in the slot
of release 1.0, at 26.8 mW on the workload against 39.7 mW.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release
