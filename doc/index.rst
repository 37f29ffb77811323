Pattie-HZE
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   timing_budgets
   design_review
