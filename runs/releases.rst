Releases
========

A release is one commit. A fresh clone of it rebuilds every configuration,
``make signoff`` gives SIGNOFF PASS for each with the project's own checks,
and ``make handoff`` writes the views. The newest release comes first. Each
has a record of its own beside this page, and ``runs/runs.rst`` lists every
run.

Release 1.4
-----------

Release 1.4 is commit 78b5a17. It adds ECO 2 of the speed grade to release
1.3's five configurations, which it rebuilds byte for byte. A fresh clone,
made at commit 668e1e6, rebuilt the five released layouts with the hashes of
``runs/release_hashes.sha256`` and ECO 2's with those of K3, and ``make
signoff`` gave SIGNOFF PASS for the first five: S9, F7, E5, C4 and G4, each
with the figures of the run before it on the same layout. ECO 2's run there,
K4, failed on a missing synthesized netlist, which ECO 2's metal-only stage
does not build and the Makefile did not ask for before the sign-off run;
every other check of K4 passed. Commit 78b5a17 adds that prerequisite and
changes nothing else, and in the same clone, moved to 78b5a17, ECO 2's
sign-off rule ran again with the release bars: L11 gave SIGNOFF PASS with
31 checks passed and K3's figures: setup +0.121 ns at 5.714 ns, hold +0.092
ns, the frozen check 15 of 15, 0 cells added, removed, moved or resized, and
34 nets rerouted. ``make handoff`` then wrote six sets of views, ECO 2's
among them. ``runs/release_1_4.rst`` records the release with the DEF and
GDS hashes of all six.

ECO 2 was first signed off in run K3 (layout of commit dcdc116): SIGNOFF
PASS with 30 checks passed, setup +0.121 ns at 5.714 ns, hold +0.092 ns,
the frozen check of the grade's outline, ports, pins, pin order, placement,
base layers, clock tree and Via3 to TopMetal2, 0 cells added, removed, moved
or resized, and 34 nets rerouted. ``runs/eco2.rst`` records it.

Release 1.3
-----------

Release 1.3 is commit 7a17863. It adds the 175 MHz speed grade to release
1.2's four configurations, which it rebuilds byte for byte. A fresh clone of
7a17863 rebuilt the base, the final drop and ECO 1 with the hashes of
``runs/release_hashes.sha256``, and the derivative and the grade with the
hashes of C1 and G2, and ``make signoff`` gave SIGNOFF PASS for all five: S8,
F6, E4, C3 and G3, each with the figures of the run before it (G3 is G2's
layout and figures). ``make handoff`` wrote five sets of views, the grade's
with its Liberty models and SDC at 5.714 ns, and the grade's release run L10
(``--release``) gave SIGNOFF PASS with 31 checks passed on the same layout.
``runs/release_1_3.rst`` records the release with the DEF and GDS hashes of
all five.

The speed grade was first signed off in run G2 (layout of commit f1ecf25):
SIGNOFF PASS with 30 checks passed and none pending, setup +0.121 ns at
5.714 ns, hold +0.092 ns, in the final drop's outline, pins and pin order of
release 1.0 (sign-off's frozen check) with its latency of exactly 302 cycles.
It needed no second floorplan: its first layout, G1, routed globally without
overflow and met setup and hold before detailed routing. The project's own
checks passed on the same layout. Its RTL changes (the calibration loop, the
register read path and four multipliers) and its flow are recorded in
``runs/speed_grade.rst``.

Release 1.2
-----------

Release 1.2 is commit 2d8c984. It adds the compact derivative to release
1.1's three configurations: ECO 1's netlist in a die of 3295.20 x 1508.22 µm
(4.970 mm², aspect 2.185), in place of the released 5.480 mm², with the final
drop's ports and pin order of release 1.0 kept by sign-off's frozen check.
Its whole sign-off run C1, on the layout of commit 1645f9b, gave SIGNOFF PASS
at 72.5% utilization entering placement, and the project's own checks passed
on its layout. One floorplan was enough: it routed globally without overflow
and met setup and hold before detailed routing. A fresh clone of 2d8c984
rebuilt the three released layouts byte for byte and the derivative with
C1's hashes, and ``make signoff`` gave SIGNOFF PASS for all four: S7, F5, E3
and C2, with ``make handoff`` writing four sets of views. The release runs
(``--release``) then gave SIGNOFF PASS for all four on the same layouts: L6
(derivative), L7 (base), L8 (final drop) and L9 (ECO 1).
``runs/compact.rst`` records the derivation and the runs, and
``runs/release_1_2.rst`` the release.

Release 1.1
-----------

Release 1.1 is commit 0ed436c. It adds ECO 1 of the final drop to release
1.0's two revisions, which it rebuilds byte for byte: a clean clone's ``make
signoff`` gave SIGNOFF PASS for the base (S6), the final drop (F4) and ECO 1
(E2), with ECO 1's sign-off freezing the final drop's outline, ports, pins,
pin order, placement and clock tree of release 1.0, and the release runs L3
to L5 (``--release``) gave SIGNOFF PASS for all three on the same layouts. S6
and F4 gave the same figures as S5 and F3. ECO 1 resets the roll-off curve to
unity gain and changes the ``ID``. It added 41 cells and removed 35 on the
routed layout, and its setup slack fell to +0.029 ns on the register port's
crossing into the read data register. ``runs/eco1.rst`` records the ECO and
``runs/release_1_1.rst`` the release.

Release 1.0
-----------

Release 1.0 is commit 76f11f8. Both revisions are signed off there: a clean
checkout's ``make signoff`` gave SIGNOFF PASS for the base in run S5 and for
the final drop in run F3, with the final drop's outline, ports, pin shapes and
pin order judged equal to the base's by sign-off's frozen check, and the
project's own checks passed on both layouts. The release runs L1 and L2
(``signoff run ... --release``) then gave SIGNOFF PASS for both revisions on
the same layouts, with the lock and the record compared. No sign-off item was
pending. ``runs/release_1_0.rst`` records the release, ``runs/closure.rst``
the fixes that led to it (a Metal2 notch at a memory pin, and the memories'
clock lead), and ``make handoff`` builds the views that
``doc/integration.rst`` describes.

RTL freeze
----------

The RTL of the base revision is frozen from commit 1e26f29 on. Later changes
need a reason from a report, a review or a failing test. The outline that
58% utilization gives under the specification's definition (standard-cell
area entering placement over the core less macros, halos and channel
blockages) is a core of 3275.04 x 1640.52 µm (5.373 mm²) in a die of
3295.2 x 1663.2 µm (5.480 mm²). It rests on 2,265,572 µm² of cells entering
placement (2,007,519 µm² as synthesized, before the scan swap), as measured
by ``scripts/check_floorplan.tcl`` in run R2 (commit 4028b73).
``flow/settings.tcl`` holds it fixed for both revisions.

The block is larger than planned: 134,565 cells after synthesis and 151,697
placed and routed (run S3), against about 92,000 and 106,000 in the plan,
with four lanes, since the specification's throughput of 128 cycles per
A-line needs them. Its cell area matches the requirement's 1.9 mm² estimate.
``runs/trial_placement.rst`` gives the figures per unit.

Unchecked in every release
--------------------------

No sign-off ran the kit's extra DRC rules (the command leaves them out of a
release of over 10,000 cells) or a density check, since the block carries no
fill. Separate runs of the extra rules on the release layouts found no marker
that the command counts. On ECO 2's GDS, X8 and X9 gave no answer (the
kernel ended X8 for want of memory, and X9 was stopped), and X10 passed after
the release:

=====  =================  ===========  ===============================
run    layout             wall time    record
=====  =================  ===========  ===============================
X3     final drop         1 h 39 min   ``runs/release_1_1.rst``
X4     base               1 h 18 min   ``runs/release_1_2.rst``
X5     ECO 1              1 h 22 min   ``runs/release_1_2.rst``
X6     derivative         1 h 22 min   ``runs/release_1_2.rst``
X7     speed grade        1 h 29 min   ``runs/speed_grade.rst``
X8     ECO 2              no answer    ``runs/eco2.rst``, ``runs/release_1_4.rst``
X9     ECO 2              stopped      ``runs/eco2.rst``, ``runs/release_1_4.rst``
X10    ECO 2              1 h 23 min   ``runs/eco2.rst``, ``runs/release_1_4.rst``
=====  =================  ===========  ===============================

Each run's wells report, X8's and X9's too, holds 516 NW.b1 items, which the command
does not count: PWell strips 1.66 µm wide between the n-well strips inside the two
phase memories, which stand back to back on the centre line. They come from
the black-box form in which the command checks the kit's memories, whose
kept n-well strips have no tap and so read as separate nets. The same window
of the release GDS, with the memories drawn in full, gives no item under the
same rules, and ``runs/release_1_2.rst`` gives the diagnosis. The SRAM
macros are black boxes to DRC and LVS.

Of the RTL-to-layout equivalence's compare points, 1,852 of 56,729 (base,
S5), 2,197 of 59,360 (final drop, F3), 2,198 of 59,360 (ECO 1, E2), 2,191 of
59,360 (derivative, C1), 1,571 of 63,132 (speed grade, G3) and 1,573 of
63,135 (ECO 2, K3) rest on random simulation rather than a proof.

Mutant survivors 94 and 99 hold a unit's clock gate open while the block is
idle, which the testbench cannot see from the ports, and ``make
check-gating`` catches them. ECO 1's and the derivative's runs leave 94, 99
and 109, where 109 (108 in the base's numbering) holds the start of lane 1's
sixth phase counter at 1 in the logic of its ``active`` flag. The counter then
runs on through the gaps between A-lines and restarts lane 1's next two
counters there, which reaches no port in the bench's runs but does change
registers, so the base's record that called it equivalent at every port and
register is wrong about the registers. ``make check-survivor-109`` catches it
by comparing every lane's phase counters with lane 0's in every cycle. In the speed grade's runs, survivors 94
and 100 are of the first kind, and 104 leaves a register of the grade's
register file unreset, which ``make check-grade-power-up`` catches.

Layout pictures
---------------

The pictures are kept in ``runs/``, 800 pixels wide with the west edge on the
left. ``scripts/layout_picture.py`` draws the layouts, and ``make
congestion`` the congestion pictures of the global routes after the clock
tree. The README shows the speed grade's layout. The routed pictures are of
the layouts of the table port's second mend (``runs/table_reset.rst``).

===================================================  ============================================
picture                                              what it shows
===================================================  ============================================
``runs/coypu_demod_routed.png``                      the base revision's layout (run S12)
``runs/coypu_demod_rolloff_routed.png``              the final drop's layout (run F9)
``runs/coypu_demod_rolloff_eco1_routed.png``         ECO 1's layout (run E7)
``runs/coypu_demod_rolloff_compact_routed.png``      the compact derivative's layout (run C6), at
                                                     the scale of the others
``runs/coypu_demod_rolloff_compact_congestion.png``  the derivative's global routes (run C0)
``runs/coypu_demod_rolloff_175_routed.png``          the speed grade's layout (run G6)
``runs/coypu_demod_rolloff_175_congestion.png``      the speed grade's global routes (run G1)
``runs/coypu_demod_rolloff_175_eco2_routed.png``     ECO 2's layout (run K6)
``runs/coypu_demod_rolloff_175_eco2_change.png``     ECO 2's changed area of release 1.4, 500
                                                     pixels wide, with its new wiring in red (run
                                                     K3)
===================================================  ============================================
