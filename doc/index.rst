============
Catskill-VSI
============

Catskill-VSI is a four-channel change-detection vital-sign imager for a
through-wall search-and-rescue radar, built in IHP SG13G2 at 100 MHz. Four
identical hardened channel partitions (``vsi_channel``) remove static clutter
and measure breathing-band energy per range cell, and the top (``vsi_top``)
back-projects them onto a 32 x 32 floor image.

The block is not signed off. Both levels are synthesized and placed, and the
specification's Results so far gives what has been run and what is open.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
