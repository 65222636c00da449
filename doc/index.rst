Kemenche-BPP
============

``bpp`` is the sonar backprojection and interferometry engine of Kemenche-BPP, placed and routed flat on IHP
SG13G2 at 118 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
