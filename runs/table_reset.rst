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

===  ===========  =========  ======  ======  =======================
run  layout       wall time  setup   hold    verdict
===  ===========  =========  ======  ======  =======================
S12  base         40.6 min   +0.382  +0.098  SIGNOFF PASS, 28 passed
F9   final drop   37.1 min   +0.347  +0.090  SIGNOFF PASS, 29 passed
G6   speed grade  36.7 min   +0.115  +0.081  SIGNOFF PASS, 29 passed
E7   ECO 1        42.1 min   +0.404  +0.088  SIGNOFF PASS, 29 passed
C6   derivative   34.3 min   +0.202  +0.064  SIGNOFF PASS, 29 passed
K6   ECO 2        40.9 min   +0.264  +0.114  SIGNOFF PASS, 29 passed
===  ===========  =========  ======  ======  =======================

Slack is in ns, setup at the slow corner and hold at the fast one, from
sign-off; the lead is ``make check-clocks``'s at the slow corner. Wall time
runs from the run's first file to its report, with the project's own checks
of the configuration before beside it. Against the runs of the first mend
(S11, F8, E6, C5, G5 and K5 in ``runs/table_port.rst``):

===========  =================  ================  ================
layout       setup, before/now  hold, before/now  lead, before/now
===========  =================  ================  ================
base         +0.400 / +0.382    +0.093 / +0.098   0.402 / 0.443
final drop   +0.352 / +0.347    +0.093 / +0.090   0.409 / 0.386
ECO 1        +0.375 / +0.404    +0.089 / +0.088   0.405 / 0.414
derivative   +0.370 / +0.202    +0.091 / +0.064   0.385 / 0.451
speed grade  +0.292 / +0.115    +0.100 / +0.081   0.819 / 0.726
ECO 2        +0.225 / +0.264    +0.090 / +0.114   0.781 / 0.760
===========  =================  ================  ================

Own checks
----------

After each run, ``make signoff`` ran the configuration's own checks beside
the next run: the reset X-check on the RTL, the synthesized and the routed
netlist, the chain trace and shift through all 16 chains, the clock-gating
check with its three mutants caught, flat timing within 0.020 ns of
sign-off in all four mode and corner pairs, the clock targets at both
corners, the table memories' control and data cones and the posted buffer's
feed in the synthesized and the routed netlist, for ECO 2 its own test on
its RTL and routed netlist and the register run from random power-up
states, and for ECO 1, the derivative, the grade and ECO 2 the routed
netlist's equivalence with the RTL. They passed on the base, the final
drop, the grade, ECO 1 and the derivative. On ECO 2 every one passed but
its routed equivalence, which ran with 12 threads and an hour and was still
searching, at 1,260 s, when the session's time ran out, so it gave no
verdict there.

The grade's routed equivalence first ran in the working copy with 12
threads beside the CI rehearsal and gave no answer within its hour: 1,094
compare points of the roll-off gain lanes stayed open, and the search never
left its hints. With 6 threads and a budget of 7,200 s it set the hints
aside after a few minutes, started again and passed in 868 s, and the routed
netlist then passed against the synthesized one. Commit 40e670d gives the
grade that setting, and ``make signoff`` passed it the same way.

ECO 2's routed equivalence and run K7
-------------------------------------

ECO 2's routed equivalence then ran alone in the clone, on the signed-off
layout (DEF and GDS as hashed), with the Makefile's setting of 12 threads and
3,600 s. It ended with no answer after 3,587 s: the proof of the
synthesized netlist against the RTL never set its hints aside, and 376
compare points were still undecided when the budget ran out (149 with the
hints alone). ``tools/README.rst`` ("Equivalence") holds the log's lines.

This is how the grade's proof had failed with 12 threads, so the next run
took the grade's setting, 6 threads and 7,200 s. The search set its hints
aside after about 11 minutes, started again, and both proofs passed in 1,347 s, at a
peak of 4.5 GB. Commit c10380f gives ECO 2 that setting.

``make REVISION=rolloff_175_eco2 signoff-revision`` then ran in a clean
clone of commit c10380f beside the working copy, with an empty home
folder, after ``make REVISION=rolloff_175 gds`` had built the grade's
layout, which ECO 2's frozen check reads, beside ECO 2's own flow. Both
layouts came out byte for byte as ``runs/release_hashes.sha256`` holds them.
The clone found the locked limits, so the lock and record checks ran:

===  ======  =========  ======  ======  =======================
run  layout  wall time  setup   hold    verdict
===  ======  =========  ======  ======  =======================
K7   ECO 2   44.5 min   +0.264  +0.114  SIGNOFF PASS, 31 passed
===  ======  =========  ======  ======  =======================

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 816 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coypu_demod_rolloff_175_eco2: 31 passed; not applicable: rebuilt, levels, faults

ECO 2's own checks followed, alone, in 50 minutes, and every one passed: the
X-check on the RTL, the synthesized and the routed netlist, both chain
checks, the clock-gating check with its three mutants caught, flat timing in
all four pairs, the clock targets at both corners (memory lead 0.760 ns),
the macro-control check on both netlists (159 flops feeding the buffer, none
with an asynchronous clear), ECO 2's test on its RTL and routed netlist (306
checks each), the random power-up run with its mutant caught, and the routed
equivalence. The search set its hints aside after about 12 minutes, and
both proofs, the synthesized netlist against the RTL and the routed netlist
against the synthesized one, passed in 1,291 s.

So ECO 2 passes every check, but in a run of its own and not in the one
``make signoff`` that signed off the other five configurations.

Continuous integration
----------------------

A clean clone of commit 16676c2 with an empty home folder ran ``.ci/run`` in
33.5 minutes (2,010 s) beside the grade's routed equivalence and the clock
checks. Every job passed but the grade's: ``doc/spare_cells.rst`` still
described the grade's earlier placed layout (every cell within 269 µm of a
cluster, now 246 µm, and a few clusters' tie counts), so
``check-spare-table`` stopped the grade's job and its later checks did not
run there. Commit bf221f5 regenerates the page. The grade's checks from the
spare page on (the page, the netlist check, the unit benches and their
faults, the random power-up run and the two table port tests) then passed
in the working copy. No later rehearsal was made; CI itself then passed on
commit 5d9c4fd in 1,742 s, and a clean clone of commit e3a6dee, which holds
the documents' changes and ECO 2's equivalence setting, passed ``.ci/run``
alone with an empty home folder in 1,621 s, every layout byte for byte as
hashed.

Not done here
-------------

- ``make handoff`` and runs with ``--release`` have not been made on these
  layouts, so they are not a release.
- The kit's extra DRC rules have not run on these layouts.
- ``table_rst_n`` is one flop sampling the reset's asynchronous assertion,
  and its settling time after a reset at a clock edge is not bounded.
- A ``TABLE_DATA_HI`` write held back by a core reset writes window word 0
  after the reset, as the interface documents.
