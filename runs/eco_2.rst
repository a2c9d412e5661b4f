Routed-database ECO in two passes
=================================

After the second round of ``runs/eco_1.rst`` the partition still missed hold
by 0.012 ns on one SRAM input, and the top broke the slew limit on three pins
and the capacitance limit on one SRAM output. Two causes were read from that
round's logs and sign-off reports:

- The last ``repair_design``, run on placement estimates after hold repair,
  resized and buffered a path that hold repair had just mended (bank 0
  ``A_DIN[14]``).
- An antenna diode that the stage's own routing added after its slew pass
  (``ANTENNA_38`` on a ``u_apb`` net) and a longer routed wire on ``u_integ``
  ``A_DOUT[27]`` were never judged against an extraction.

Changes (commit 7801a79)
------------------------

- After the slew pass, the sign-off extraction is read again over the placement
  estimates and ``repair_timing -hold`` runs once more. Nets that kept their
  pins then carry their extracted wire and new nets their estimate. A net whose
  pins changed keeps its whole extracted wire (OpenSTA warning STA-1651), which
  errs on the slow side. We tried the order on the flow's ``gcd`` design first:
  the extraction read after the estimates gave the same slack as the extraction
  alone (+0.5411 ns), and a second read after netlist changes loaded with
  warnings only.
- The stage runs twice. The first pass (``eco1``) starts from the routed
  database and ``signoff run --only parasitics`` on it; the second (``eco``)
  starts from the first pass's result and from sign-off's extraction of that
  result, so whatever the first pass's routing and antenna repair changed is
  judged and repaired once more. Buffers carry the pass in their names.

Results
-------

The build directory was empty at the start of this session, so both levels
were rebuilt from 7801a79 (partition to GDS in 55 minutes at 8 threads, top in
21 minutes). Worst slack in ns from the stage's own timing (sign-off's
extraction of the pass's input, placement estimates for new nets):

================= ================ ================ ================ ================
level, check      pass 1 start     pass 1 end       pass 2 start     pass 2 end
================= ================ ================ ================ ================
partition setup   +0.194           +0.194           +0.192           +0.192
partition hold    -0.081           +0.050           +0.036           +0.051
top setup         -0.303           +0.252           +0.244           +0.244
top hold          -0.081           +0.051           +0.051           +0.051
================= ================ ================ ================ ================

- Partition, pass 1: 4 scan output buffers, 75 hold buffers in two repairs, 34
  cells moved for padding, 203 nets routed again, 11 diodes. Pass 2: 10 hold
  buffers, 30 nets routed again, no long wire over a limit.
- Top, pass 1: 2 scan output buffers, 28 long wires buffered at their driver, 9
  hold buffers, 112 nets routed again, 9 diodes. Pass 2 found 2 wires over a
  limit in the first pass's extraction and buffered them (8 nets routed again).

The whole sign-off runs on the ``eco`` databases then passed at both levels
(``runs/signoff_3.rst``): partition hold +0.037 ns, top setup +0.143 ns and
hold +0.051 ns, with no slew or capacitance miss.
