Waterline-RTU
=============

Waterline-RTU is the ray-traversal unit of a desktop GPU. It steps rays
through a 4-wide bounding-volume hierarchy and sends the leaves that each
ray reaches, nearest first, to the triangle unit. It is built as eight
hardened tiles around a top level that holds the SRAMs and the node
crossbar, on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 1

   spec
   interface
   floorplan
   verification
   design_review
   integration
   handoff
   flat_timing
