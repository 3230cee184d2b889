Table port and a skewed core reset
==================================

The mend of ``runs/table_port.rst`` took the flops that drive the table
memories off the core reset's asynchronous clear, but not the flops that the
posted buffer loads from. The buffer loaded, on a clock edge, from
``TABLE_ADDR`` and ``TABLE_DATA_LO`` and on ``acc_valid``, which the bridge's
``core_ready`` and ``busy`` flags gate, and the core reset cleared all of
them asynchronously. A reset that reached those registers just before the
edge that ends a ``TABLE_DATA_HI`` access, and reached ``table_rst_n`` just
after it, loaded a mixture of cleared and uncleared bits, and the word was
written: into another memory, at a cleared word address or with a low half
of 0. It was in every configuration.

Mend
----

``TABLE_ADDR`` (``table_select``, ``table_word``) and ``TABLE_DATA_LO``
(``data_low``) now reset on clock edges from ``table_rst_n``, in the base's
and the grade's register file; the read latch keeps its asynchronous reset.
The bridge has no ``core_ready`` flop any more: ``table_rst_n`` gates
``acc_valid``, and ``busy`` and ``abandoned`` reset on its edges. Since
``table_rst_n`` releases one edge after the core reset, as ``core_ready``
did, an access is performed from the same cycle after a reset as before. An
access in the cycle in which the reset is asserted is now performed at that
cycle's end, and a word that it posts is lost with the buffer's other words
(commit 7e859ca). ECO 1's patch applies unchanged; ECO 2's was regenerated
for the new line numbers, with the same content.

Tests
-----

``tests/table_reset/table_reset_tb.sv`` (``make check-table-reset``, in the
function checks of every configuration) loads five table words and writes
word 0x85 of phase memory 1 or word 0x86 of the window memory. It places the
core reset around the clock edge E that ends the ``TABLE_DATA_HI`` access's
core cycle: the whole reset at 3.0, 1.0 and 0.3 ns before E and after it, or
the register file's reset input alone 0.3 to 3 ns before E with the rest of
the core 0.3 to 3 ns after. Every word is read back through the register
port. On the RTL of commit 1f94b28 it failed at all ten points where the
register file is cleared first, and passed at the twelve others::

    ERROR phase memory 1 word 0x85, register file cleared at E-1.0 ns, rst_n at E+0.5 ns (performed at E,
      old word kept): window word 0x00 after the reset read 0xa5007e57_00000000, expected 0xa0007e57_c000b0de
    TABLE RESET FAIL: 10 errors in 934 checks, failing points: ...

A guard fails a point if the register file's early clear reaches the rest of
the core, as it would in a simulator that merges the connected nets; with
the clear put on the core's reset net it failed at those ten points. On the
mended RTL of the base, the final drop, ECO 1 (and so the derivative), the
grade and ECO 2 the test passes with 22 points and 934 checks. The word is
then written whole wherever the rest of the core is reset after E, and lost
wherever the whole reset comes before E.

``scripts/check_macro_controls.py`` now also traces each table memory's
write data and then the mission-mode next state of every flop of the posted
buffer (``u_regs.buffer_*``) back to the flops that feed it. On the
synthesized and routed base netlists of 1f94b28 it failed::

    posted buffer feed: 167 flops, 44 with an asynchronous clear or preset, 0 other faults
    CHECK-MACRO-CONTROLS FAIL: 3 table memories, 97 flops in their control and data cones, 75 of them
      the posted buffer's, 167 flops feeding the buffer, 44 with an asynchronous clear or preset, 0 other faults

The 44 are ``busy``, ``core_ready``, 32 bits of ``data_low``, two of
``table_select`` and eight of ``table_word``. On the new netlists it passes
with 166 flops feeding the buffer (159 in the grade and ECO 2) and none with
an asynchronous clear or preset.

Layouts
-------

The RTL change reaches every configuration, so all six were laid out again
from their own synthesis with the flow unchanged, ECO 1 in the final drop's
floorplan and ECO 2 in the grade's. Each flow took about six minutes, the
six side by side, and every one routed with no router marker. The timing ECO
delayed the memory tree by one buffer in the grade and ECO 2, whose leads
stood at 0.937 and 0.972 ns before it, repaired the base's fast-corner hold
(680 cells added or resized) and found nothing to repair in the other three.
The memory clock leads at the slow corner
(``make check-clocks``) are 0.443 ns for the base, 0.386 for the final drop,
0.414 for ECO 1, 0.451 for the derivative, 0.726 for the grade and 0.760 for
ECO 2, all inside their windows. ``runs/release_hashes.sha256`` holds the
new layouts' hashes (commit 16676c2).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
16676c2 under ``/var/cache``, with an empty home folder, after the clone had
passed ``make check`` except for the spare cell page (below). The layouts
were those that ``make check`` had built there, byte for byte the hashed
ones. Before the final drop's own checks started, the clone was moved
forward to commit 40e670d, which changes only the spare cell page, the
equivalence budget and the grade's equivalence threads, so the grade's
routed equivalence ran there with 6 threads and two hours. The six whole
runs went one at a time, each configuration's own checks beside the next
run at a lower priority.

The clone lies outside the folder in which the locked limits are found, so
every run in it reports the lock check as not applicable. The lock check
ran on its own (``signoff run ... --only lock``) for all six configurations
in the working copy at the same sign-off files, and passed: 3 of 3 items,
none of the 33 locked files missing or changed. ``--record`` renewed each
configuration's rows of ``runs/signoff.csv``, so the record check was not
compared either.
