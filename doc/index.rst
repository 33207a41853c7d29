Palani-BP
=========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   releases
