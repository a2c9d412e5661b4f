============
Catskill-VSI
============

Catskill-VSI is a four-channel change-detection vital-sign imager for a
through-wall search-and-rescue radar, built in IHP SG13G2 at 100 MHz. Four
identical hardened channel partitions (``vsi_channel``) remove static clutter
and measure breathing-band energy per range cell, and the top (``vsi_top``)
back-projects them onto a 32 x 32 floor image.

Sign-off passes on the databases of the closure run: both levels end
``SIGNOFF PASS`` and our own scripts pass on the same databases
(``runs/signoff_4.rst``). One uninterrupted ``make signoff`` at a single
commit is still to be made. The README gives the measured figures.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
