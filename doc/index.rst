.. ============================================================================
..  index.rst                      commit unit documents
.. ============================================================================

=============================
Commit unit
=============================

``cmt`` is the exception and interrupt commit unit of one SMT2 server core,
built on ASAP7 at 900 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   datasheet
