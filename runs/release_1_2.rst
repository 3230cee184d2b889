Release 1.2
===========

Release 1.2 is commit 2d8c984. It holds release 1.1's base, final drop and
ECO 1 unchanged, and adds the compact derivative: ECO 1's netlist laid out
afresh in a die of 3295.20 x 1508.22 µm (4.970 mm²), recorded in
``compact.rst``.

Runs
----

A fresh clone of 2d8c984 was made beside the specification's lock, with
``build/`` linked to an empty folder, and ``make signoff`` built and signed
off the base, the final drop, ECO 1 and the derivative in turn, each with the
project's own checks.

The first ``make signoff`` stopped at 16:04, after S7 and the base's own
checks had passed: the disk filled while the final drop's timing ECO stage
copied its DEF (``no space left on device``), with the build folders of
earlier clones and CI rehearsals on the same disk. Those folders were
removed, the final drop's truncated ``5_4_eco`` files deleted, and the rest
of the target's recipe (the final drop's ``signoff-revision``, the
memories' places, then ECO 1's and the derivative's) run in the same clone
from 16:21. The base was not signed off a second time.

=====  ==========================================  ===========  ==============================
run    what                                        wall time    verdict
=====  ==========================================  ===========  ==============================
S7     base, whole sign-off                        31.6 min     SIGNOFF PASS, 30 passed
F5     final drop, whole sign-off                  31.4 min     SIGNOFF PASS, 31 passed
E3     ECO 1, whole sign-off                       29.9 min     SIGNOFF PASS, 31 passed
C2     derivative, whole sign-off                  29.8 min     SIGNOFF PASS, 31 passed
=====  ==========================================  ===========  ==============================

Wall times are those of each run's last check. S7 ran beside the CI
rehearsal of the same commit and the derivative's extra-rules run X6, and
F5 beside X6, so they took longer than S6 and F4. S7, F5 and E3 gave the
same figures as S6, F4 and E2 (setup +0.460, +0.340 and +0.029 ns, hold
+0.123, +0.097 and +0.097 ns); E3's frozen check passed all 7 items against
the final drop's DEF of release 1.0. ::

    SIGNOFF PASS coypu_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_compact: 31 passed; not applicable: rebuilt, levels, faults

C2 gave C1's figures (setup +0.415 ns, hold +0.091 ns) and, unlike C1, whose
figures it wrote, compared them with the record (23 items). Its frozen check
passed against the final drop's DEF of release 1.0, and its goals held the
die at 4,969,887 µm² and the aspect at 2.185.

Every run compared the lock and the record (``runs/signoff.csv``, to which
run C1 had added the derivative's figures), and nothing was pending. The
project's own checks passed on all four layouts: the reset X-check on RTL,
netlist and routed netlist, the chain trace and shift through all 16 chains,
the clock-gating check with its three mutants caught, flat timing within
0.020 ns of sign-off in all four mode and corner pairs, the clock targets at
both corners, the floorplan check, the timing models against the abstract,
and the final drop's memories against the base's; for ECO 1 also its chains
against release 1.0's (all 18,629 flops in the same order), and for ECO 1 and
the derivative the routed netlist's equivalence with ECO 1's patched RTL.
The resumed recipe ended at 18:37 with exit 0.

Release runs
------------

Each configuration's release run (``signoff run signoff/NAME.toml
--release`` with its own ``--out``) ran in the clone after ``make
handoff``, on the layouts that S7, F5, E3 and C2 had judged, one at a time.
The release bars applied, the lock and the record were compared, and nothing
was pending in any of them. Before L7 to L9, the clone's six released DEF and
GDS files still matched ``runs/release_hashes.sha256``.

L6, the derivative's (``-j 12``), ran from 18:41 alone on the machine. L7
to L9 ran later the same day at ``-j 8``: L7 from 19:52, beside the short
KLayout runs on a window of the base's layout that the section on the
extra DRC rules describes, then L8 from 20:25 and L9 from 20:56, alone.

=====  ==========  ===========  ======  ======  ============================
run    layout      wall time    setup   hold    verdict
=====  ==========  ===========  ======  ======  ============================
L6     derivative  25.6 min     +0.415  +0.091  SIGNOFF PASS, 31 passed
L7     base        24.4 min     +0.460  +0.123  SIGNOFF PASS, 30 passed
L8     final drop  31.0 min     +0.340  +0.097  SIGNOFF PASS, 31 passed
L9     ECO 1       32.0 min     +0.029  +0.097  SIGNOFF PASS, 31 passed
=====  ==========  ===========  ======  ======  ============================

Slack is in ns, the worst of the runs' corners (setup at the slow corner,
hold at the fast one), and equals that of S7, F5, E3 and C2. L9's frozen
check passed all 7 items against the final drop's DEF of release 1.0, with
the 35 placement changes that ECO 1's ``frozen.except`` allows. ::

    SIGNOFF PASS coypu_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_compact: 31 passed; not applicable: rebuilt, levels, faults

Hand-off
--------

``make handoff`` in the clone then wrote four sets of 16 files with a
``MANIFEST`` each, under ``build/handoff/base``, ``rolloff``,
``rolloff_eco1`` and ``rolloff_compact`` (exit 0), each manifest naming
commit 2d8c984 and its sign-off verdict, and each set's four timing models
agreeing with its abstract. The derivative's LEF abstract is its own
(``SIZE 3295.2 BY 1508.22``, its pin positions and macro places); the other
three sets are release 1.1's views of the same layouts.

Layouts
-------

===========  ====================================================================
revision     routed DEF and GDS, SHA-256
===========  ====================================================================
base         DEF 0ecbeb25dc6b6e03fea416d79119b25d690d45c4f7f7fe54603be7648ba5271e
             GDS d3d4d40dac595a3701071200b4acf61a499ba8f5dfd16acfd6fc18febc9549d0
final drop   DEF 60c906d593a6b071120471944285b52c9df9317baa3293c902a6b99f53242b17
             GDS ee45bd43791759c9c23f0b1d63b3075ca48873dcbcfddb48a584f0f70d483d6c
ECO 1        DEF 07a4d71d2cb09975794941573239a7af390d16e3c37676b051a1174228233845
             GDS 10aaeee0ccbf62e51ef5d675626b4f9fc83000900f72040781f8052a3e342ee1
derivative   DEF c1c1edb6818b22adb71a799e4ee484bec2ca71ade6caa65f27dfa9e9f3226be6
             GDS 29d1d46ddae5a634dc1e03183bf3a42e5cc4ed3a2f220ee07e747bc66a32c4b5
===========  ====================================================================

The base, the final drop and ECO 1 are release 1.1's byte for byte: the
fresh clone rebuilt all six files with the hashes of ``release_1_1.rst``,
and ``sha256sum -c runs/release_hashes.sha256`` (``make
check-release-hashes``) passed there. So did CI: ``.ci/run`` on a clean
clone of 2d8c984 with an empty home folder rebuilt the three released
layouts, compared the six hashes and passed in 29.3 minutes (1,755 s), while
S7 ran beside it. The derivative's hashes are those of run C1's layout in the
working copy, and the clone rebuilt it with the same DEF and GDS hashes.

The kit's extra DRC rules
-------------------------

Runs X4 and X5 ran the drc check alone with the extra rules on the base's and
ECO 1's release GDS (``signoff run signoff/coypu_demod_extra_rules.toml`` and
``signoff/coypu_demod_rolloff_eco1_extra_rules.toml``, ``--only drc -j 4``,
patience 12, each with its own ``--out``), side by side from 11:51, outside
CI and ``make signoff``, beside the derivative's floorplan work. Both
finished, and both drc checks passed all 3 items with no marker that the
command counts:

=====  ==========  ===========  ================  =====================
run    layout      wall time    drc check         largest process
=====  ==========  ===========  ================  =====================
X4     base        1 h 18 min   3 of 3, 4683 s    7.9 GB
X5     ECO 1       1 h 22 min   3 of 3, 4911 s    8.5 GB
=====  ==========  ===========  ================  =====================

The command's reports hold no item in the front, back and six extra decks.
Each wells report holds 516 items of NW.b1 (PWell width between n-wells of
different nets, at least 1.8 µm), as the final drop's did in X3 and every
whole run's does; the command does not count them. They are 258 in each of the two phase
memories, each a strip 1.66 µm wide: strips of the lower phase memory's n-well from
757.26 µm up to its back edge at 830.60 µm, and of the upper one's from its
back edge at 832.60 µm up to 905.94 µm, between x = 2278 and 3059 µm. The
two memories stand back to back 2.0 µm apart, and each item lies inside one
memory, between two of its own n-well strips.

The cause is the form in which the command checks the kit's memories, not
the layout. The command writes the GDS that it checks with each kit memory
flattened into the top as a black box. At the two spines, where a
memory's back edge faces another's, that black box keeps the back part of
each memory's n-well strips (73.34 µm of the phase memories, 83.59 µm of the
lane memories) and its Metal1, but no Activ and no contact. Each strip is
therefore a net of its own, so the rule's different-net case applies between
strips that the full memory ties together. In the phase memories (the kit's
single-port 256 x 64) the strips are 1.15 µm wide and 1.66 µm apart, under
the rule's 1.8 µm. The lane memories' strips are at least 2.58 µm apart,
and the window memory, whose back edge faces the die's edge, keeps none, so
neither shows an item. Two runs of the kit's wells tables (``tables=nwell
nbulay``, as the command runs them) on a window of x = 2250 to 3090 µm and
y = 690 to 960 µm showed it. The window cut from the command's checked GDS
of X4 gave the same 516 items. The same window cut from the base's release
GDS, which holds the kit's full memory layout, gave none. The items are
listed here; no change to the layout follows from them. The windows were cut
from the base's layout only. The other layouts stand the phase memories
back to back in the same way, and their items lie at the same places within
the memories.

Run X6 ran the same drc check alone on the derivative's GDS of run C1
(``signoff/coypu_demod_rolloff_compact_extra_rules.toml``, ``--only drc -j
4``, patience 12) from 15:50, beside ``make signoff`` in the release clone.
It finished in 1 h 22 min (drc 3 of 3 items passed, 4901 s; largest process
8.2 GB) with no marker that the command counts. Its wells report holds the
same 516 NW.b1 items, 258 in each phase memory at the derivative's spine, which
stands lower: strips from 681.66 µm up to the lower memory's back edge at
755.00 µm and from the upper one's back edge at 757.00 µm up to 830.34 µm,
between x = 2294 and 3077 µm.

=====  ==========  ===========  ================  =====================
run    layout      wall time    drc check         largest process
=====  ==========  ===========  ================  =====================
X6     derivative  1 h 22 min   3 of 3, 4901 s    8.2 GB
=====  ==========  ===========  ================  =====================

What failed or went unchecked
-----------------------------

- ECO 1's setup slack at sign-off stays +0.029 ns (``eco1.rst``); the
  derivative, laid out afresh, has +0.415 ns.
- The kit's extra DRC rules: X4 and X5 found no counted marker on the base
  and ECO 1, and X6 none on the derivative. The 516 NW.b1 items of every
  wells report are listed above. They come from the black-box form of the
  phase memories in the GDS that the command checks; the same window of the
  release GDS, with the memories drawn in full, gives none.
- Density was not checked, since the blocks carry no fill. The SRAM macros
  are black boxes to DRC and LVS.
- Of the RTL-to-layout compare points, 2,191 of 59,360 rest on 20,000 random
  cycles rather than a proof for the derivative (C1), as 2,198 do for ECO 1.
- Mutant survivors 94, 99 and 109 remain in the derivative's and ECO 1's
  runs; the first two hold a unit's clock gate open while the block is
  idle, which ``make check-gating`` catches, and the bench is fixed for this
  release.
- Only one floorplan of the derivative was tried; it met every target, so
  no second or third floorplan was needed.
- Locked limits: no item misstates the requirements.
