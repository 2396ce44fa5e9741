tinamou-stb
===========

The RTL is frozen at commit ``9d42a57``, together with the outline: a die
of 577.530 x 385.020 um (222,361 um2), banks of 281.664 x 146.340 um and a
stream unit of 373.680 x 39.960 um. From the freeze on, an RTL change needs
a reason from a report, a review or a failing test, named in its commit,
and the layout check fails on any other outline.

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
   integration
   numerics
   design_review
   release
