============
Catskill-VSI
============

Catskill-VSI is a four-channel change-detection vital-sign imager for a
through-wall search-and-rescue radar, built in IHP SG13G2 at 100 MHz. Four
identical hardened channel partitions (``vsi_channel``) remove static clutter
and measure breathing-band energy per range cell, and the top (``vsi_top``)
back-projects them onto a 32 x 32 floor image.

Release 1.2 (commit 3dff3fd) is timed with the kit's standard-cell
Liberty 0.1.4 at every step. One ``make signoff`` from a clean checkout of
3dff3fd ends ``SIGNOFF PASS`` at both levels on the 0.1.4 corners, and our own
scripts pass on the same databases (``runs/library_1.rst``). Release 1.1
(1c5029f, three multiplier lanes a partition) was signed off on the platform's
Liberty 0.1.3 (``runs/three_lanes_3.rst``). The README gives the measured
figures of both.

Release 1.2.3 (commit c73cd94) keeps a table write that ends normally
through a core reset, routes the nets into clock gates and partition clock
pins as clock trunks, and buffers each clock input at its pin. One ``make
signoff`` from a clean checkout of c73cd94 ends ``SIGNOFF PASS`` at both
levels, and every one of our own checks passes on the same databases
(``runs/signoff_7.rst``). Release 1.2.2 (commit c5b14ec) had the same RTL
and missed only the view check's clock-tree bracket, by under 1 ps on the
pessimistic side (``runs/signoff_6.rst``). After c73cd94 the documents give
``presetn``'s minimum as the longer of 8 ``pclk`` and 5 ``clk`` cycles, with
the RTL unchanged (``runs/apb_reset_1.rst``).

Release 1.2.1 (commit 3a2440e) is the views' release on the databases of 1.2:
a late and an early Liberty view for each mode and corner, over input and clock
transitions, antenna figures for the chip's checkers on both levels' LEF, and
a chip trial routed over the top's LEF (``runs/views_2.rst``, integration
notes).

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
