tinamou-stb
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   arithmetic
   plane_store
   operators
   stream_unit
   control
   floorplan
   numerics
   design_review
