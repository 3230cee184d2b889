Run table
=========

Each row is one run that decided something, of the base revision unless the
stage names the final drop. WNS, TNS and hold are at the slow corner for
setup and the fast corner for hold, in ns; area is the standard-cell area in
mm2. Records of the runs are beside this table.

===  =======  ==============================  ======  =====  ======  ====  =========  ====  =====  ===================
run  commit   stage reached                   WNS     TNS    hold    ovfl  DRC        area  cells  record
===  =======  ==============================  ======  =====  ======  ====  =========  ====  =====  ===================
P1   aeb2b6d  placement (first floorplan)     -1.29   -83.3  n/a     n/a   n/a        1.92  128k   trial_placement.rst
P3   aeb2b6d  placement (pins, second list)   -0.57   -26.1  n/a     n/a   n/a        1.92  128k   trial_placement.rst
P5   aeb2b6d  placement (capture flops)       -0.02   -0.03  n/a     n/a   n/a        1.92  128k   trial_placement.rst
P6   a168a19  placement (aim 88%)             +0.08   0.00   n/a     n/a   n/a        2.01  135k   trial_placement.rst
R1   (none)   detailed routing, GDS           n/a     n/a    n/a     0     1,448      1.92  128k   first_signoff.rst
R2   4028b73  GDS, flow's extraction          +0.279  0.00   +0.082  0     0          2.01  135k   first_signoff.rst
S1   7f0a99f  whole sign-off                  +0.180  0.00   +0.081  0     0 / 2,587  2.38  151k   first_signoff.rst
S2   f5285c3  whole sign-off, stopped at 20'  +0.251  0.00   +0.096  0     n/a        n/a   n/a    second_signoff.rst
R3   4462828  GDS, flow's extraction          +0.253  0.00   +0.110  0     0          2.41  152k   second_signoff.rst
S3   7df7c8f  whole sign-off, SIGNOFF PASS    +0.348  0.00   +0.121  0     0 / 0      2.41  152k   second_signoff.rst
S4   8b07ae9  whole sign-off, SIGNOFF PASS    +0.348  0.00   +0.121  0     0 / 0      2.41  152k   final_drop.rst
F1   964c147  final drop, whole sign-off      +0.222  0.00   +0.097  0     0 / 1      2.58  166k   final_drop.rst
F2   27001e4  final drop, SIGNOFF PASS        +0.226  0.00   +0.092  0     0 / 0      2.58  166k   closure.rst
D1   27001e4  base, drc alone                 n/a     n/a    n/a     n/a   0 / 0      n/a   n/a    closure.rst
S5   76f11f8  whole sign-off, SIGNOFF PASS    +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_0.rst
F3   76f11f8  final drop, SIGNOFF PASS        +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_0.rst
L1   76f11f8  release run, SIGNOFF PASS       +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_0.rst
L2   76f11f8  final drop, release, PASS       +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_0.rst
X1   76f11f8  extra DRC rules, stopped 85'    n/a     n/a    n/a     n/a   n/a        n/a   n/a    release_1_0.rst
X2   76f11f8  final drop, extra rules, same   n/a     n/a    n/a     n/a   n/a        n/a   n/a    release_1_0.rst
E1   9d413a5  ECO 1, SIGNOFF PASS             +0.029  0.00   +0.097  0     0 / 0      2.60  167k   eco1.rst
X3   76f11f8  final drop, extra rules, done   n/a     n/a    n/a     n/a   n/a / 0    n/a   n/a    release_1_1.rst
S6   0ed436c  whole sign-off, SIGNOFF PASS    +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_1.rst
F4   0ed436c  final drop, SIGNOFF PASS        +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_1.rst
E2   0ed436c  ECO 1, SIGNOFF PASS             +0.029  0.00   +0.097  0     0 / 0      2.60  167k   release_1_1.rst
L3   0ed436c  release run, SIGNOFF PASS       +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_1.rst
L4   0ed436c  final drop, release, PASS       +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_1.rst
L5   0ed436c  ECO 1, release, PASS            +0.029  0.00   +0.097  0     0 / 0      2.60  167k   release_1_1.rst
X4   b9c9049  base, extra rules, done         n/a     n/a    n/a     n/a   n/a / 0    n/a   n/a    release_1_2.rst
X5   b9c9049  ECO 1, extra rules, done        n/a     n/a    n/a     n/a   n/a / 0    n/a   n/a    release_1_2.rst
C0   1645f9b  compact: first floorplan, GDS   +0.370  0.00   +0.081  0     0          2.56  165k   compact.rst
C1   1645f9b  compact, SIGNOFF PASS           +0.415  0.00   +0.091  0     0 / 0      2.56  165k   compact.rst
X6   3ab2224  compact, extra rules, done      n/a     n/a    n/a     n/a   n/a / 0    n/a   n/a    release_1_2.rst
S7   2d8c984  whole sign-off, SIGNOFF PASS    +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_2.rst
F5   2d8c984  final drop, SIGNOFF PASS        +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_2.rst
E3   2d8c984  ECO 1, SIGNOFF PASS             +0.029  0.00   +0.097  0     0 / 0      2.60  167k   release_1_2.rst
C2   2d8c984  compact, SIGNOFF PASS           +0.415  0.00   +0.091  0     0 / 0      2.56  165k   release_1_2.rst
L6   2d8c984  compact, release, PASS          +0.415  0.00   +0.091  0     0 / 0      2.56  165k   release_1_2.rst
L7   2d8c984  base, release, PASS             +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_2.rst
L8   2d8c984  final drop, release, PASS       +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_2.rst
L9   2d8c984  ECO 1, release, PASS            +0.029  0.00   +0.097  0     0 / 0      2.60  167k   release_1_2.rst
T1   8f843fe  grade trial: ECO 1 RTL placed   -0.56   -167   n/a     n/a   n/a        2.47  151k   speed_grade.rst
T2   552ea5b  grade trial: tree, routing      +0.146  0.00   +0.095  0     0          n/a   151k   speed_grade.rst
G1   f1ecf25  grade: GDS, flow's extraction   +0.190  0.00   +0.061  0     0          2.51  148k   speed_grade.rst
G2   f1ecf25  grade, SIGNOFF PASS             +0.121  0.00   +0.092  0     0 / 0      2.70  169k   speed_grade.rst
X7   f31c826  grade, extra rules, done        n/a     n/a    n/a     n/a   n/a / 0    n/a   n/a    speed_grade.rst
S8   7a17863  whole sign-off, SIGNOFF PASS    +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_3.rst
F6   7a17863  final drop, SIGNOFF PASS        +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_3.rst
E4   7a17863  ECO 1, SIGNOFF PASS             +0.029  0.00   +0.097  0     0 / 0      2.60  167k   release_1_3.rst
C3   7a17863  compact, SIGNOFF PASS           +0.415  0.00   +0.091  0     0 / 0      2.56  165k   release_1_3.rst
G3   7a17863  grade, SIGNOFF PASS             +0.121  0.00   +0.092  0     0 / 0      2.70  169k   release_1_3.rst
L10  7a17863  grade, release, PASS            +0.121  0.00   +0.092  0     0 / 0      2.70  169k   release_1_3.rst
K1   0cc8485  ECO 2: GDS, flow's extraction   +0.190  0.00   +0.061  0     0          2.70  169k   eco2.rst
K2   0cc8485  ECO 2, SIGNOFF FAIL (frozen)    +0.121  0.00   +0.092  0     0 / 0      2.70  169k   eco2.rst
K3   dcdc116  ECO 2, SIGNOFF PASS             +0.121  0.00   +0.092  0     0 / 0      2.70  169k   eco2.rst
X8   668e1e6  ECO 2, extra rules, no answer    n/a     n/a    n/a     n/a   n/a        n/a   n/a    eco2.rst
S9   668e1e6  whole sign-off, SIGNOFF PASS    +0.460  0.00   +0.123  0     0 / 0      2.41  151k   release_1_4.rst
F7   668e1e6  final drop, SIGNOFF PASS        +0.340  0.00   +0.097  0     0 / 0      2.60  167k   release_1_4.rst
E5   668e1e6  ECO 1, SIGNOFF PASS             +0.029  0.00   +0.097  0     0 / 0      2.60  167k   release_1_4.rst
C4   668e1e6  compact, SIGNOFF PASS           +0.415  0.00   +0.091  0     0 / 0      2.56  165k   release_1_4.rst
G4   668e1e6  grade, SIGNOFF PASS             +0.121  0.00   +0.092  0     0 / 0      2.70  169k   release_1_4.rst
K4   668e1e6  ECO 2, FAIL (no synth netlist)  +0.121  0.00   +0.092  0     0 / 0      2.70  169k   release_1_4.rst
L11  78b5a17  ECO 2, release, PASS            +0.121  0.00   +0.092  0     0 / 0      2.70  169k   release_1_4.rst
X9   2b7048c  ECO 2, extra rules, stopped     n/a     n/a    n/a     n/a   n/a        n/a   n/a    eco2.rst
X10  60a8ea5  ECO 2, extra rules, done        n/a     n/a    n/a     n/a   n/a / 0    n/a   n/a    eco2.rst
S10  c9c8283  whole sign-off, SIGNOFF PASS    +0.536  0.00   +0.068  0     0 / 0      2.38  151k   table_port.rst
F8   a4f8ae7  final drop, SIGNOFF PASS        +0.352  0.00   +0.093  0     0 / 0      2.56  165k   table_port.rst
C5   c6de55b  compact, SIGNOFF PASS           +0.370  0.00   +0.091  0     0 / 0      2.57  168k   table_port.rst
G5   90e0952  grade, SIGNOFF PASS             +0.292  0.00   +0.100  0     0 / 0      2.70  168k   table_port.rst
E6   90e0952  ECO 1, SIGNOFF PASS             +0.375  0.00   +0.089  0     0 / 0      2.59  169k   table_port.rst
K5   90e0952  ECO 2, SIGNOFF PASS             +0.225  0.00   +0.090  0     0 / 0      2.70  169k   table_port.rst
S11  90e0952  whole sign-off, SIGNOFF PASS    +0.400  0.00   +0.093  0     0 / 0      2.39  152k   table_port.rst
S12  16676c2  whole sign-off, SIGNOFF PASS    +0.382  0.00   +0.098  0     0 / 0      2.37  150k   table_reset.rst
F9   16676c2  final drop, SIGNOFF PASS        +0.347  0.00   +0.090  0     0 / 0      2.60  170k   table_reset.rst
G6   16676c2  grade, SIGNOFF PASS             +0.115  0.00   +0.081  0     0 / 0      2.69  169k   table_reset.rst
E7   16676c2  ECO 1, SIGNOFF PASS             +0.404  0.00   +0.088  0     0 / 0      2.57  167k   table_reset.rst
C6   16676c2  compact, SIGNOFF PASS           +0.202  0.00   +0.064  0     0 / 0      2.56  166k   table_reset.rst
K6   16676c2  ECO 2, SIGNOFF PASS             +0.264  0.00   +0.114  0     0 / 0      2.70  170k   table_reset.rst
K7   c10380f  ECO 2 alone, SIGNOFF PASS       +0.264  0.00   +0.114  0     0 / 0      2.70  170k   table_reset.rst
===  =======  ==============================  ======  =====  ======  ====  =========  ====  =====  ===================

In the sign-off runs the DRC column gives router markers and then the kit
deck's markers;
its area and cells are as placed and routed (sign-off's ``cell_area_um2`` and
``placed_cells``, fill left out). R1 ran on the first netlist before the grid
and row fixes, with the stage scripts not yet committed; its area is the
synthesized figure.
S2 was stopped once it had shown the scan outputs' missing buffers, and its
slack is the flow's. S3 ran on the layout of R3, whose inputs it shares.
S4 and F1 are the base and the final drop on the RTL with the revision
package. F2 is the final drop after the memory pin strip fix, and D1 the drc
check alone on the base of the same commit. S5 and F3 are ``make signoff`` on
a clean checkout of release 1.0, after the memory clock fix, and L1 and L2
the release runs (``--release``) on the same layouts. X1 and X2 ran the
kit's extra DRC rules on the release layouts and were stopped unfinished;
X3 ran them alone on the final drop's release layout to the end. E1 is ECO 1's
first whole run, and S6, F4 and E2 are ``make signoff`` on a fresh clone of
release 1.1, with L3 to L5 its release runs. X4 and X5 ran the kit's
extra DRC rules alone on the base's and ECO 1's release layouts to the end.
C0 is the compact derivative's first floorplan taken to GDS, with the flow's
extraction, and C1 its first whole sign-off run on that layout; X6 ran the
extra rules on its GDS. S7, F5, E3 and C2 are ``make signoff`` on a fresh
clone of release 1.2, and L6 to L9 the release runs there (derivative,
base, final drop, ECO 1). T1 and T2 are the speed grade's trial at 5.714 ns
on ECO 1's RTL (T1's WNS is placed with ideal clocks, T2's after the tree and
repair; their area is the cells entering placement and their cells the
synthesized count), G1 the grade's own RTL taken to GDS (area and cells as
entering placement and synthesized), G2 its first whole sign-off run on
G1's layout, and X7 the kit's extra DRC rules alone on G2's GDS. S8, F6, E4, C3 and G3
are ``make signoff`` on a fresh clone of release 1.3, and L10 the grade's
release run there. K1 is ECO 2's first stage on the grade's layout of release
1.3, with the flow's extraction, and K2 its whole run, which failed the frozen
check of Via3 to Metal5; K3 is the stage with the second connections and its
whole run. X8 ran the kit's extra DRC rules on K3's GDS and gave no answer:
its first attempt stopped with its session, and the kernel ended the second
for want of memory. S9, F7, E5, C4, G4 and K4 are ``make signoff`` on a fresh
clone made at commit 668e1e6 for release 1.4; K4 failed only the checks that
read ECO 2's synthesized netlist, which the Makefile did not build. L11 is
ECO 2's sign-off rule with the release bars in the same clone at 78b5a17,
which builds it. X9 ran the extra rules on ECO 2's GDS again with
``-j 2``, alone, and was stopped after 2 h 4 min; X10 ran them with ``-j 4``
alone to the end. B4, a repeat of the base's bench checks on the final bench,
is described in ``final_drop.rst``.

S10 to S11 are the whole runs of the layouts that the table port's mend
brought, each configuration laid out from its own synthesis, one run at a
time with ``--record`` (``runs/table_port.rst``). S10 passed on the base's
first layout, whose memory clock lead then missed its window in ``make
check-clocks``; S11 is the base's run after the timing ECO's memory-tree
delay, and F8, C5, G5, E6 and K5 ran on layouts that the same flow builds.

S12, F9, G6, E7, C6 and K6 are ``make signoff`` in a clean clone of commit 16676c2 (moved to
40e670d before the final drop's own checks), on the layouts of the table
port's second mend, one run at a time with ``--record``
(``runs/table_reset.rst``). Outside the working copy they find no lock, which
a run of the lock check alone in the working copy passed for all six.
K7 is ``make REVISION=rolloff_175_eco2 signoff-revision`` in a clean clone
of commit c10380f, with the lock found, on the same ECO 2 layout, rebuilt
byte for byte, and with ECO 2's own checks passing, its routed equivalence
among them.
