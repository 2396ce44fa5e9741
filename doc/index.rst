tinamou-stb
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   arithmetic
   numerics
   design_review
