============
Catskill-VSI
============

Catskill-VSI is a four-channel change-detection vital-sign imager for a
through-wall search-and-rescue radar, built in IHP SG13G2 at 100 MHz. Four
identical hardened channel partitions (``vsi_channel``) remove static clutter
and measure breathing-band energy per range cell, and the top (``vsi_top``)
back-projects them onto a 32 x 32 floor image.

The block is not signed off. Both levels are built to GDS and have passed
the sign-off command at 7801a79, and the clock-trunk rule is still open. The
README gives the measured figures and ``signoff/pending`` the open items.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
