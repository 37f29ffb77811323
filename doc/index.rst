Pattie-HZE
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   timing_budgets
   design_review
