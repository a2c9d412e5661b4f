APB reset at a slow core clock
==============================

An access that began in the first ``pclk`` cycle after an APB reset could end
with the response of the access that the reset had cut. The RTL did this at
every release, but the documents' minimum for ``presetn`` (8 ``pclk`` cycles)
covered it only while ``clk`` is no slower than about twice ``pclk``. The
fix is to the documents: ``presetn`` must be held low for 8 ``pclk`` or 5
``clk`` cycles, whichever is longer, which is still 160 ns at the
functional periods.

Cause
-----

``request`` falls as soon as ``presetn`` is asserted, but the bridge sees it
only through the two flops of its synchronizer, so ``request_sync`` can stay
high for up to three ``clk`` edges after the assertion. With ``clk`` at 200
ns a reset of 160 ns can start and end between two ``clk`` edges. If it
falls just after the synchronizer has taken ``request``, the next edge finds
``top_bridge`` in ``IDLE`` with ``request_sync`` still high. It enters
``SERVE`` and captures the cut access's address, data and direction. The APB
side, released before the following edge and finding its synchronized
``acknowledge`` low, starts the new access and raises ``request`` again. The
bridge never sees ``request`` low, serves the captured fields, raises
``acknowledge``, and the APB side takes that response as the new access's.

The top specification's derivation had the bridge drop ``acknowledge`` by the
fourth ``clk`` edge and the APB side sample it only after 10 ``pclk`` cycles,
which holds only where 4 ``clk`` cycles fit in that time. Counting the
minimum in ``clk`` cycles as well (5, one more than the derivation needs)
makes the bridge see ``request`` low and return to ``IDLE`` before the reset
ends, at any ``clk`` rate.

Checks
------

``tests/top/run.sh`` gained ``+test=apb_reset``. It sets ``MTI_SHIFT`` and
``FRAME_TIMEOUT`` to known values, then cuts a read of ``ID`` and a
``FRAME_TIMEOUT`` write by ``presetn`` at every quarter cycle of the faster
clock from the setup phase to one ``clk`` cycle past the longest uncut
access, and once between every pair of clock edges. The reset is held for
its minimum length, and a read of ``MTI_SHIFT`` starts in the first ``pclk``
cycle after release. It must end without ``pslverr`` within 9 ``clk`` plus 11
``pclk`` cycles and return ``MTI_SHIFT``, and a read of ``FRAME_TIMEOUT``
must give the old or the new value. The bench was written from the
specification and run on the RTL of 7f83636 (unchanged since 1.2.3), with
``pclk`` at 20 ns:

======== =========== ==== ========================= ==========================
clk (ns) ``presetn`` cuts failed cuts at 8 ``pclk`` failed cuts at the minimum
======== =========== ==== ========================= ==========================
10       160 ns      188  0                         0
40       200 ns      258  0                         0
100      500 ns      492  0                         0
150      750 ns      738  53                        0
200      1000 ns     974  118                       0
300      1500 ns     1454 208                       0
500      2500 ns     2414 330                       0
======== =========== ==== ========================= ==========================

The ``presetn`` column gives the minimum. Each failed cut had exactly one
error, the read of ``MTI_SHIFT``. At 200 ns it returned ``0x56534931`` after
all 59 failed ``ID`` reads and the register's value before the write after
all 59 failed ``FRAME_TIMEOUT`` writes, and it ended 120 to 300 ns after its
setup phase, where an uncut access takes up to 1,359 ns:

::

   apb_reset clk 200.00 ns pclk 20.00 ns: presetn low 160.0 ns, 974 cuts, 124 ended before the reset, 118 failed, 118 errors (longest uncut access 1359.0 ns)
   ERROR MTI_SHIFT after presetn 910.000 ns into ID read: 56534931 pslverr 0, pready 1, 300.0 ns
   apb_reset clk 200.00 ns pclk 20.00 ns: presetn low 1000.0 ns, 974 cuts, 124 ended before the reset, 0 failed, 0 errors (longest uncut access 1359.0 ns)

The script runs the new minimum at 10, 150, 200, 300 and 500 ns, and the
8-``pclk`` reset at 200 ns as a bad input that must end ``BENCH FAIL``. The
40 and 100 ns rows were run by hand from the same build. The six added runs
take about 2.4 s.

Not covered
-----------

- Lengths between 8 ``pclk`` and 5 ``clk`` cycles were not swept, so the
  margin of the fifth cycle is derived, not measured.
- ``clk`` slower than 500 ns was not run. At 500 ns the test takes 29 ms of
  the bench's 50 ms watchdog.
- ``presetn`` with ``clk`` stopped is outside the rule, which counts ``clk``
  cycles, and was not simulated.
- Metastability is not simulated. The derivation allows the synchronizer's
  first flop one extra edge to resolve.
