Release 1.0
===========

Release 1.0 is commit 76f11f8, the base revision and the final drop of
Coypu-DEMOD in one outline and pin order. Both passed their whole sign-off
from a clean checkout, and their hand-off views were built from the layouts
that sign-off judged.

Runs
----

A fresh clone of 76f11f8 was made with ``build/`` linked to an empty folder.
Both revisions were built to GDS side by side (``make REVISION=... gds views
picture``, 3.2 minutes), then ``make signoff SIGNOFF_FLAGS=--record`` ran each
revision's whole sign-off and the project's own checks in turn, and ``make
handoff`` collected the views. The release runs L1 and L2 (``signoff run
signoff/NAME.toml --release -j 8``, each with its own ``--out``) followed from
a second checkout of the same commit that sees the specification's lock, with
``build/`` linked to the same folder and the new ``runs/signoff.csv``.

=====  =========================================  ===========  ==============================
run    what                                       wall time    verdict
=====  =========================================  ===========  ==============================
S5     base, whole sign-off, ``--record``          27.4 min     SIGNOFF PASS, 28 passed
F3     final drop, whole sign-off, ``--record``    28.6 min     SIGNOFF PASS, 29 passed
L1     base, ``--release``                        25.3 min     SIGNOFF PASS, 30 passed
L2     final drop, ``--release``                  27.4 min     SIGNOFF PASS, 31 passed
=====  =========================================  ===========  ==============================

::

    SIGNOFF PASS coypu_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS coypu_demod_rolloff: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS coypu_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff: 31 passed; not applicable: rebuilt, levels, faults

S5 and F3 found no lock beside the clean clone, so their lock check was not
applicable, and ``record`` was not applicable because ``--record`` writes the
figures rather than compares them. L1 and L2 passed both: the limits equal
the specification's, and every main figure lies within 2% of the record (21
and 23 figures). In L2 the frozen check again found the final drop's outline,
ports, pin shapes and pin order equal to the base's. Both release runs left
out the kit's extra DRC rules, as the command does at a release of over
10,000 cells, and nothing was pending.
``make signoff`` ended with exit status 0 after the project's checks on both
layouts: the reset X-check on RTL, netlist and routed netlist, the chain trace
and shift through all 16 chains (17,752 and 18,629 flops), the clock-gating
check with its three mutants caught, flat timing within 0.020 ns of sign-off
in all four mode and corner pairs, the clock targets at both corners, the
floorplan check, the timing models against the abstract, and the memories'
places in the final drop against the base's.

Layouts
-------

==========  ====================================================================
revision    routed DEF and GDS, SHA-256
==========  ====================================================================
base        DEF 0ecbeb25dc6b6e03fea416d79119b25d690d45c4f7f7fe54603be7648ba5271e
            GDS d3d4d40dac595a3701071200b4acf61a499ba8f5dfd16acfd6fc18febc9549d0
final drop  DEF 60c906d593a6b071120471944285b52c9df9317baa3293c902a6b99f53242b17
            GDS ee45bd43791759c9c23f0b1d63b3075ca48873dcbcfddb48a584f0f70d483d6c
==========  ====================================================================

The working checkout rebuilt both DEF and GDS files with the same hashes
before the release, and so did CI (``.ci/run``, that is ``make check`` with
both revisions side by side) on a clean clone of commit aef03ac with an empty
home folder afterwards, which passed in 16.9 minutes. A rebuild therefore
repeats both layouts byte for byte (the GDS has had no dates since commit
9966e83).

Figures against the previous whole runs
---------------------------------------

=================================  =========  =========  =========  =========
figure                             S4 (base)  S5 (base)  F2 (drop)  F3 (drop)
=================================  =========  =========  =========  =========
setup slack, func slow (ns)        +0.348     +0.460     +0.226     +0.340
hold slack, fast (ns)              +0.121     +0.123     +0.092     +0.097
setup slack, shift slow (ns)       +6.920     +6.425     +5.751     +6.034
IR drop, VDD and VSS               0.20%,     0.19%,     0.16%,     0.16%,
                                   0.16%      0.17%      0.16%      0.17%
power, typical (mW)                400.7      401.1      395.8      396.6
cells placed                       151,697    151,156    166,434    167,417
cell area as placed (mm2)          2.408      2.408      2.582      2.597
kit DRC markers (main rules)       0          0          0          0
coverage, lines and branches       100, 99.8  100, 99.8  100, 99.8  100, 99.8
mutants, all and control           100, 85    100, 85    100, 85    100, 85
=================================  =========  =========  =========  =========

``runs/closure.rst`` explains the changes: the memory pin strips blocked for
the router, and the memories' clock lead, which raised setup slack in both
revisions.

Hand-off
--------

``make handoff`` wrote 16 files and a ``MANIFEST`` for each revision under
``build/handoff/``, after checking the four timing models of each against its
abstract. Each manifest names commit 76f11f8 "with uncommitted changes": the
one change was ``runs/signoff.csv``, which ``--record`` had just written and
which was committed afterwards as it stood. The two revisions' LEF abstracts
are equal line for line apart from the pins' antenna figures.

What failed or went unchecked
-----------------------------

- Three earlier attempts at this release were stopped. The first, at
  commit ba1539f, was stopped during its base sign-off run, when two builds
  of one DEF were found to give GDS files that differed in their dates
  (fixed in 9966e83). The second, at 9966e83, was stopped before its first
  sign-off run ended, when the clock check found the final drop's memory
  clock lead at 0.247 ns (``runs/closure.rst``). The third, at 76f11f8, lost
  its base sign-off run after about 15 minutes to the machine's
  out-of-memory killer: two runs of the kit's extra DRC rules had been
  started beside it, and together they took more memory than the machine
  has. They were stopped, and the release was started again from a fresh
  clone, which is the run recorded here.
- The kit's extra DRC rules are left out of both releases, as the command
  does for a release of over 10,000 cells. One run of them on each release
  GDS did not finish in 85 minutes and was stopped (see below).
- Density was not checked, since the block carries no fill. The SRAM macros
  are black boxes to DRC and LVS.
- Of the RTL-to-layout equivalence's compare points, 1,852 of 56,729 (base)
  and 2,197 of 59,360 (final drop) rest on 20,000 random cycles rather than a
  proof.

The kit's extra DRC rules
-------------------------

After the release runs, the drc check alone ran once on each revision's
release GDS with the extra rules on (X1 and X2: ``signoff run
signoff/NAME_extra_rules.toml --only drc -j 2`` with their own ``--out``),
both started at 02:13, side by side, and outside CI and ``make signoff``.
Neither finished. The main rule decks in each run ended by 02:55, but the
kit's extra-rules deck, which runs flat on one core, had written no result
after 85 minutes (about 10 GB each), and both runs were stopped at 03:46 so
that the release could land. The extra rules therefore remain unchecked on
both revisions.
