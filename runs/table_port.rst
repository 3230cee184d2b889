Table port mend
===============

Two faults of the register file's table port were in every configuration,
since the base's and the grade's register files share the logic. Both are
mended in the RTL, so every configuration was laid out again from its own
synthesis and signed off whole.

A write after a commit
----------------------

A ``TABLE_DATA_HI`` write that the core performed in the cycle after a
waiting word's memory write was dropped with ``TABLE_DROP``, and
``TABLE_BUSY`` still read 1 in that cycle. The interface counts only the
commit's own cycle as full. The grants reach the register file registered,
one cycle after the memory write, and the buffer was emptied only on that
registered grant. The buffer now counts as free in the cycle in which the
registered grant commits its word, and ``TABLE_BUSY`` reads the buffer
without the committing word. A registered grant no longer counts the
repeated grant of the cycle after it, so a word taken in that cycle is not
committed before it is written (commit c8833d2).

``tests/table_commit/table_commit_tb.sv`` (``make check-table-commit``)
sweeps the second of two posted words across each memory's commit cycle and
reads each word back through the table read path. On the RTL of 886a89f it
failed exactly where the fault lies, on the base, the final drop, ECO 1 and
the grade::

    TABLE COMMIT FAIL: 6 errors in 1112 checks, failing points: window, TABLE_DATA_HI write in c+132;
      window, STATUS read in c+132; phase memory 0, TABLE_DATA_HI write in c+422; phase memory 0,
      STATUS read in c+422; phase memory 1, TABLE_DATA_HI write in c+422; phase memory 1, STATUS read in c+422

On the mended RTL of all six configurations it passes with 39 points and
1112 checks.

A core reset and the table memories
-----------------------------------

The window and phase memories' enables, write enables and addresses came
from flops that the core reset clears asynchronously, in three units at both
ends of the block: the posted buffer and the granted read in the register
file, the frame, start and tag that the IQ unit hands to the window unit and
the window unit's beat count, and the phase unit's read enable and address.
A clock edge inside the spread of those clears could let a macro write a
mixture of old and cleared values, and so change a table word that no host
wrote. Zero-delay simulation clears every flop at once and cannot show it.

Those flops now have no asynchronous reset. They reset on clock edges from
``table_rst_n``, one plain flop in the top that samples the core reset: it
asserts on the first edge after the reset and releases one edge after the
rest of the core, before the first access or memory read can reach the
table port. The table requests drop from that edge, so a waiting word is
lost as before. The grade's granted-read flags moved to the same reset in
commit 8ea3980, after the grade's unit bench of the register port found
them one edge apart from ECO 1's state machine.

``scripts/check_macro_controls.py`` (``make check-macro-controls``, and
``check-macro-controls-routed`` on the routed netlist) traces every control
pin of the three table memories back to flops through the netlist's
combinational cells and fails on a flop with a live asynchronous clear or
preset, or on an input port. On the synthesized netlists of 886a89f it
failed on the base and on the grade::

    CHECK-MACRO-CONTROLS FAIL: 3 table memories, 32 flops in their control cones, 32 with an
      asynchronous clear or preset, 0 other faults

On the mended RTL it passes on all six configurations' synthesized and
routed netlists, with 33 flops (``table_rst_n`` the 33rd), none with an
asynchronous clear or preset.

The check proves the structure, not the timing around a reset. Flops with an
asynchronous reset still feed the table port's flops' inputs (the bridge's
``busy`` and ``core_ready``, the register file's ``TABLE_ADDR`` and
``TABLE_DATA_LO`` registers). A ``TABLE_DATA_HI`` access that the core
performs in the very cycle in which the reset reaches those flops can still
load the buffer partly, and if ``table_rst_n`` samples the reset only on the
next edge, that word is written. Nothing in the project measures that window,
which is as narrow as the reset's skew between the bridge and
``table_rst_n``.

Layouts
-------

The RTL change reaches every configuration, so no routed layout that ECO 1
or ECO 2 changed stands. ECO 1's netlist is laid out through every stage in
the final drop's floorplan and ECO 2's in the grade's, and their sign-off
keeps the outline, ports, pins and pin order of the layout that they
replace. The stage scripts of the two layout changes stay in the tree
(``flow/eco1.tcl``, ``flow/eco2.tcl``, ``flow/eco2_route.tcl``,
``flow/eco2_finish.tcl``, ``scripts/eco_patch.py``, ``scripts/splice_def.py``,
``scripts/eco_picture.py``, ``eco/eco2/connections.tcl`` and
``eco/eco2/spares.txt``), and the Makefile of commit 78b5a17 runs them. ECO 2
uses no spare cell, so the grade's 60 clusters are all free.

The first layouts of ECO 1 and ECO 2 read the final drop's and the grade's
netlists, because the layout settings take the netlist from the revision's
own folder before ``FLOW_BUILD_DIR`` moves it, and they came out with their
parents' slack to the picosecond. Commit c7a96c6 names their own netlists,
and they were laid out again.

The first base layout and ECO 1's and ECO 2's gave memory clock leads of
0.530, 0.529 and 0.933 ns at the slow corner (``make check-clocks``), over
their windows of 0.3 to 0.5 ns and 0.7 to 0.9 ns: the tree stage inserts
delay buffers of about 0.13 ns ahead of the memories' tree and stops before
the one that would cut the lead below its aim, judging that buffer by the
delay of the tree's head, which drives the whole tree, and so stopped one
buffer early. The base's first whole run, S10, had passed on that layout.
The timing ECO now also measures the lead and, when it stands over the
window, puts one ``sg13g2_buf_4`` ahead of the tree's head, routes the
touched nets again and repairs timing as before (commit c6de55b). The base,
ECO 1 and ECO 2 then led by 0.402, 0.405 and 0.781 ns; the final drop, the
derivative and the grade found nothing to repair and stayed byte for byte.

Sign-off
--------

Each configuration ran one whole ``signoff run ... -j 8 --record`` alone,
one after the other, in the working copy on the layouts whose hashes
``runs/release_hashes.sha256`` holds. F8 to S11 shared the machine with the
project's own checks of the configuration before and, for part of F8 and
E6, with a CI rehearsal, so their wall times are longer than a run alone.
Every run compared the lock, and nothing was pending. ``--record`` renewed
each configuration's rows of ``runs/signoff.csv``, so the record check was
not compared in these runs.

=====  ===========  =======  =========  ======  ======  ===========================
run    layout       commit   wall time  setup   hold    verdict
=====  ===========  =======  =========  ======  ======  ===========================
S10    base         c9c8283  37.5 min   +0.536  +0.068  SIGNOFF PASS, 29 passed
F8     final drop   a4f8ae7  48.0 min   +0.352  +0.093  SIGNOFF PASS, 30 passed
C5     derivative   c6de55b  40.2 min   +0.370  +0.091  SIGNOFF PASS, 30 passed
G5     speed grade  90e0952  40.4 min   +0.292  +0.100  SIGNOFF PASS, 30 passed
E6     ECO 1        90e0952  47.6 min   +0.375  +0.089  SIGNOFF PASS, 30 passed
K5     ECO 2        90e0952  40.9 min   +0.225  +0.090  SIGNOFF PASS, 30 passed
S11    base         90e0952  32.2 min   +0.400  +0.093  SIGNOFF PASS, 29 passed
=====  ===========  =======  =========  ======  ======  ===========================

Slack is in ns, setup at the slow corner and hold at the fast one, from
sign-off; the lead is ``make check-clocks``'s at the slow corner. Against the
runs of release 1.4 (S9, F7, E5, C4, G4 and L11):

===========  ===============  ===============  ==============
layout       setup, 1.4/now   hold, 1.4/now    lead, 1.4/now
===========  ===============  ===============  ==============
base         +0.460 / +0.400  +0.123 / +0.093  0.470 / 0.402
final drop   +0.340 / +0.352  +0.097 / +0.093  0.367 / 0.409
ECO 1        +0.029 / +0.375  +0.097 / +0.089  0.367 / 0.405
derivative   +0.415 / +0.370  +0.091 / +0.091  0.432 / 0.385
speed grade  +0.121 / +0.292  +0.092 / +0.100  0.890 / 0.819
ECO 2        +0.121 / +0.225  +0.092 / +0.090  0.890 / 0.781
===========  ===============  ===============  ==============

The project's own checks passed on every layout after its run: the reset
X-check on RTL, synthesized and routed netlist, the chain trace and shift
through all 16 chains, the clock-gating check with its three mutants caught,
flat timing within 0.020 ns of sign-off in all four mode and corner pairs,
the clock targets at both corners, the floorplan check, the table memories'
control cones in the synthesized and the routed netlist, ECO 2's own test on
its RTL and routed netlist, the register run from random power-up states on
the grade and ECO 2, and for ECO 1, the derivative and ECO 2 the routed
netlist's equivalence with their RTL. ECO 2's equivalence first gave
no answer within its hour beside two other runs (``budget-exhausted``, 1,003
compare points undecided) and passed when run again with the sign-off runs
at a lower priority. The grade's routed equivalence gave no answer
within its hour beside the sign-off runs of ECO 1 and ECO 2 (the proof of
its synthesized netlist against the RTL, with 8 threads), and it stays
open; sign-off's own equivalence of its routed and synthesized netlists and
its RTL check passed in G5.

Continuous integration
----------------------

Three rehearsals of ``.ci/run`` ran on clean clones with an empty home
folder. The first, of commit 8e35851, failed in the grade's and ECO 2's
register run from random power-up states, whose mutant 104 no longer
applied once the grade's wait flags had moved to ``table_rst_n``; commit
a4f8ae7 moves the mutant. The second, of commit c6de55b, was stopped after
the kernel ended two of its GDS merges for want of memory beside a sign-off
run. The third, of commit 90e0952, passed in 28.3 minutes (1,696 s) beside
sign-off run E6 at a lower priority, with all twelve DEF and GDS hashes of
``runs/release_hashes.sha256`` matched; its clone and build folder took 23 GB.

Not done here
-------------

- No fresh clone has run ``make signoff`` and ``make handoff`` on these
  layouts, so they are not a release.
- The kit's extra DRC rules have not run on these layouts.
- Nothing measures the window described above, in which a ``TABLE_DATA_HI``
  access in the cycle of the reset's arrival can still write a partly
  loaded word. ``runs/table_reset.rst`` records its mend and the layouts
  that replace these.
