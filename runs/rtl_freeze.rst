RTL freeze
==========

The RTL is frozen at commit 09a57c3, the last commit that changed
``rtl/``. The first full pass to routing asked for no RTL change. Global
routing of the partition failed first on its placement (lanes drawn into
channel A, and the lanes' result word shared by macros in both channels), and
both causes were mended in the floorplan script, by fixed flops at the macro
pins, soft blockages and a buffer for each channel
(``runs/vsi_channel_route_1.rst``). The bench cases changed after the freeze
(``runs/coverage_1.rst``), the RTL did not.

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit, and CI runs the sign-off
coverage check at both levels beside the benches and mutants.

Figures at the freeze, from the runs named:

========================= ============== ============== ===========================
figure                    ``vsi_channel`` ``vsi_top``   run
========================= ============== ============== ===========================
cells after synthesis     45,368          17,778        ``runs/sizing_1.rst``
line coverage             99.1%           99.6%         ``runs/coverage_1.rst``
branch coverage           98.0%           98.4%         ``runs/coverage_1.rst``
mutants, all              28 of 30        28 of 30      ``runs/coverage_1.rst``
mutants, control          19 of 20        17 of 20      ``runs/coverage_1.rst``
========================= ============== ============== ===========================

Open at the freeze: ``LANES`` stays 4 although the plan's sizing rule points to
3, the partition bench takes about 52 s against 40 s, and one top mutant
(bit 19 of channel 2's largest norm) survives.
