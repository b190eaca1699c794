Dunkery-DMS home node
=====================

.. toctree::
   :maxdepth: 2

   plan
   interface
   window
   resets
   clocking
   protocol_models
   integration
   design_review
