Table writes cut by a core reset
================================

A ``TABLE_DATA_HI`` write could end normally on the APB side and still be
missing from the range-index table, which keeps its contents through a core
reset. Releases 1.0 to 1.2.1 have the fault.

Cause
-----

``top_bridge`` raised ``acknowledge`` at the edge that performed the access,
but the macro took the word one edge later: ``table_write`` (``top_registers``)
drove the port of ``u_table`` combinationally through the port select of
``top_backproject`` during the cycle after the access. If ``rst_n`` fell in
that cycle, the flop's asynchronous reset cleared ``table_write`` before the
macro's edge. A ``pclk`` edge between the access and the reset had already
taken ``acknowledge`` into the APB side's synchronizer, which the core reset
does not clear, so the access ended with ``pready`` and without
``pslverr``.

The same asynchronous clear of ``table_write`` and ``table_read`` could change
``A_MEN``, ``A_WEN`` and ``A_ADDR`` of the macro inside its setup window, on
paths of different delay, so a reset just before the macro's edge could write
the word to a mixed address. The table is the only memory whose contents
outlive a core reset, so only it keeps such damage.

Fix
---

- ``table_write`` and ``table_read`` have no asynchronous reset and take the
  core reset as data, and the address and data registers at the port have no
  reset. The port of ``u_table`` changes only at a clock edge.
- The edge that performs a ``TABLE_DATA_HI`` write stages it
  (``table_stage``). The next edge drives the port only if the core reset is
  still released there, so the address and data captured at the first edge
  are known clean, and the macro takes the word at the edge after that.
- ``top_bridge`` waits in a new state ``SETTLE`` and raises ``acknowledge`` at
  that same edge. Other accesses are acknowledged as before.

A ``TABLE_DATA_HI`` write now takes two ``clk`` cycles longer (139 ns in
place of 119 ns at 10/20 ns).

Checks
------

``tests/top/run.sh`` gained ``+test=table_reset``. Each cut writes
``TABLE_ADDR`` and ``TABLE_DATA_LO``, starts a ``TABLE_DATA_HI`` write to a
word of its own and asserts ``rst_n`` for its minimum length at a quarter
``clk`` step from the setup phase to ``pready`` and once between every pair of
clock edges. One image at the end shows every word of the table. The runs of
the bench on the RTL before and after the fix:

============= === ============== ============ =========== =======
clk/pclk (ns) RTL ended normally with pslverr lost writes verdict
============= === ============== ============ =========== =======
10/20         old 33             56           2           FAIL
10/20         new 33             70           0           PASS
17.7/20.2     old 23             57           4           FAIL
17.7/20.2     new 33             70           0           PASS
10/40         old 56             52           2           FAIL
10/40         new 56             78           0           PASS
20/20         old 22             56           7           FAIL
20/20         new 22             72           0           PASS
============= === ============== ============ =========== =======

The new RTL stores 45, 42, 80 and 31 of the cut writes at the four pairs, and
no other word changed in any run. The cases differ between the two RTLs
because the sweep runs to each RTL's own ``pready``.

A two-state simulation cannot show a port changing inside the macro's setup
window, so ``scripts/table_port_check.py`` reads the design structurally. It
follows every input of ``u_table.u_macro`` back through logic to registers,
constants and ports, in the RTL as Yosys elaborates it and in the final
netlist, and fails on a register with an asynchronous reset or set, on a
register whose ``RESET_B`` is not tied high and on any port but
``scan_en``. Each run also plants an asynchronous reset on the first
register it reaches, which must be reported. The first run below is on the
RTL of f479972, extracted into a scratch folder:

::

   table port (rtl, /var/cache/catskill-vsi/old_rtl/rtl): u_table.u_macro, 5 registers and ports scan_en reach its inputs, 2 faults
     $driver$u_registers.table_write ($aldff) has an asynchronous reset or set
     $driver$u_backproject.table_read ($aldff) has an asynchronous reset or set
   table port (rtl, rtl): u_table.u_macro, 5 registers and ports scan_en reach its inputs, 0 faults
   planted: $driver$u_registers.table_write given an asynchronous reset, 1 faults reported
   table port: PASS

The paths from the reset synchronizer to ``table_write`` and ``table_read``
are ordinary ``clk`` paths and are timed by sign-off.

Not covered
-----------

- The bench's reset release always comes at the minimum length after the
  assertion, so its phase against ``pclk`` is not swept.
- ``presetn`` is not asserted in this test, and a core reset is not combined
  with a table write held by a back-projection.
- Metastability is not simulated. If the reset falls inside the setup
  window of the edge that stages a write, the staged strobe and the captured
  word may be unsettled, but the reset is still low at the next edge, so
  ``table_write`` stays low. If it falls inside the setup window of that next
  edge, ``table_write`` may settle either way, and the word captured an edge
  earlier is clean. Both cases rest on the reset's minimum length.
