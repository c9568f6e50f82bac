Rodna-DCD
=========

Rodna-DCD is the HD-to-SD down-converting MPEG-2 reconstruction block of a
set-top decoder, in IHP SG13G2 at 137 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   reconstruction
   integration
   test_plan
   design_review
