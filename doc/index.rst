Adaptive surface extractor
==========================

.. toctree::
   :maxdepth: 2

   specification
   interface
   processing
   design_review
   verification
   flow
   flow_top
   integration
