vsi_channel placement 1: unbuffered scan enable
===============================================

The first placement of the full partition read the functional SDC in the flow,
with ``scan_en`` and ``scan_mode`` held at 0 by case analysis. Slow-corner
setup failed on a path of two cells into the state SRAM::

   0.335    0.335 v u_state_port.sram_enable$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.203    0.538 v _53835_/Y (sg13g2_nor2b_1)          slew 8.528
   0.002    0.541 v u_state.u_macro/A_MEN                slew 11.371
 -11.192   -1.492   library setup time
           -2.033   slack (VIOLATED)

The ``nor2b`` is the wrapper's ``enable & ~scan_en``. Its other input is the
``scan_en`` net, which after the scan swap drives all 5,203 ``SCE`` pins and is
driven by the port alone. Repair skips a net held constant by case analysis, so
the net kept a slew of several nanoseconds. OpenSTA still carries that slew to
the gate's output, and the SRAM's setup table, looked up far beyond its last
index, gave 11 ns.

The flow now reads ``flow/vsi_channel/flow.sdc``, which sources the functional
SDC with both test controls left free. Repair then buffers ``scan_en`` and
``scan_mode``, and the shift paths will get hold repair after the tree. The
mode SDCs keep their case analysis for sign-off.

=========================== ============ ============
figure (func, slow)         before       after
=========================== ============ ============
worst setup slack           -2.033 ns    +0.001 ns
TNS                         -5.400 ns    0.000 ns
worst path                  A_MEN, 2     lanes, 34
                            levels       levels
=========================== ============ ============

The run after the fix also synthesized a newer RTL commit, so part of the
change in the worst path is the RTL's.
