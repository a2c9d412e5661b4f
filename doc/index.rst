============
Catskill-VSI
============

Catskill-VSI is a four-channel change-detection vital-sign imager for a
through-wall search-and-rescue radar, built in IHP SG13G2 at 100 MHz. Four
identical hardened channel partitions (``vsi_channel``) remove static clutter
and measure breathing-band energy per range cell, and the top (``vsi_top``)
back-projects them onto a 32 x 32 floor image.

This is release 1.1 (commit 1c5029f), with three multiplier lanes a
partition. One ``make signoff`` from a clean checkout of 1c5029f ends
``SIGNOFF PASS`` at both levels, and our own scripts pass on the same
databases (``runs/three_lanes_3.rst``). Release 1.0.1 (3bbf7b6, four lanes)
was signed off by the run of 54c750f (``runs/signoff_5.rst``). The README
gives the measured figures of both.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
