Quelimane-DCC
=============

Quelimane-DCC is a four-slice HBM cache controller with a dirty-region ledger, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
