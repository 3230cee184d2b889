Release 1.1
===========

Release 1.1 is commit 0ed436c. It holds release 1.0's base and final drop
unchanged, and adds ECO 1 of the final drop: every ``ROLLOFF_CURVE`` register
resets to the unity curve, and ``ID`` reads 0x434F_4403. ECO 1 is a change to
the final drop's routed layout of release 1.0, recorded in ``eco1.rst``. All
three passed their whole sign-off from a fresh clone, and their hand-off
views were built from the layouts that sign-off judged.

Runs
----

A fresh clone of 0ed436c was made beside the specification's lock, with
``build/`` linked to an empty folder. ``make signoff`` then built and signed
off the base, the final drop and ECO 1 in turn, each with the project's own
checks (1 h 57 min, exit 0), and ``make handoff`` collected the three sets of
views (exit 0). The release runs L3 to L5 (``signoff run signoff/NAME.toml
--release -j 8``, each with its own ``--out``) followed on the same layouts.
L3 started two minutes after ``make signoff`` ended, while ``make handoff``
ran.

=====  ==========================================  ===========  ==============================
run    what                                        wall time    verdict
=====  ==========================================  ===========  ==============================
S6     base, whole sign-off                        26.7 min     SIGNOFF PASS, 30 passed
F4     final drop, whole sign-off                  25.3 min     SIGNOFF PASS, 31 passed
E2     ECO 1, whole sign-off                       27.1 min     SIGNOFF PASS, 31 passed
L3     base, ``--release``                         25.5 min       SIGNOFF PASS, 30 passed
L4     final drop, ``--release``                   29.8 min       SIGNOFF PASS, 31 passed
L5     ECO 1, ``--release``                        31.1 min       SIGNOFF PASS, 31 passed
=====  ==========================================  ===========  ==============================

Wall times of S6 to E2 are those of each run's last check. ::

    SIGNOFF PASS coypu_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release runs gave the same verdict lines, with the release bars
applied and the kit's extra DRC rules left out, as the command does for a
release of over 10,000 cells.

Every run compared the lock and the record (``runs/signoff.csv``, to which
run E1 had added ECO 1's figures), and nothing was pending. E2's frozen check
passed all 7 items against the final drop's DEF of release 1.0, and its goals
held the change: 41 cells added, 35 removed, none resized or moved, 185 nets
rerouted. ``make signoff``'s own checks passed on all three layouts: the
reset X-check on RTL, netlist and routed netlist, the chain trace and shift
through all 16 chains, the clock-gating check with its three mutants caught,
flat timing within 0.020 ns of sign-off in all four mode and corner pairs,
the clock targets at both corners, the floorplan check, the timing models
against the abstract, the memories' places of the final drop against the
base's, and, for ECO 1, its chains against release 1.0's (all 18,629 flops
in the same order) and the routed equivalence with the patched RTL.

Layouts
-------

==========  ====================================================================
revision    routed DEF and GDS, SHA-256
==========  ====================================================================
base        DEF 0ecbeb25dc6b6e03fea416d79119b25d690d45c4f7f7fe54603be7648ba5271e
            GDS d3d4d40dac595a3701071200b4acf61a499ba8f5dfd16acfd6fc18febc9549d0
final drop  DEF 60c906d593a6b071120471944285b52c9df9317baa3293c902a6b99f53242b17
            GDS ee45bd43791759c9c23f0b1d63b3075ca48873dcbcfddb48a584f0f70d483d6c
ECO 1       DEF 07a4d71d2cb09975794941573239a7af390d16e3c37676b051a1174228233845
            GDS 10aaeee0ccbf62e51ef5d675626b4f9fc83000900f72040781f8052a3e342ee1
==========  ====================================================================

The base and the final drop are release 1.0's byte for byte: the fresh clone
rebuilt both DEF and GDS files with the hashes of ``release_1_0.rst``. So did
CI (``.ci/run``, with ECO 1 in it) on a clean clone of commit f399610 with an
empty home folder, which also rebuilt ECO 1 with the hashes above and passed
in 26.5 minutes while S6 ran beside it.

The final drop against ECO 1
----------------------------

=================================  ===============  ===============
figure                             final drop (F4)  ECO 1 (E2)
=================================  ===============  ===============
setup slack, func slow (ns)        +0.340           +0.029
hold slack, fast (ns)              +0.097           +0.097
setup slack, shift slow (ns)       +6.034           +6.034
IR drop                            0.17%            0.17%
power, typical (mW)                396.6            396.6
cells placed                       167,417          167,423
cell area as placed (mm2)          2.597            2.597
kit DRC markers (main rules)       0                0
coverage, lines and branches       100, 99.8        100, 99.8
mutants, all and control           100, 85          100, 85
memory clock lead, skew (ns)       0.367, 0.166     0.367, 0.166
=================================  ===============  ===============

The setup slack of ECO 1 is that of the register port's crossing into
``core_rdata[1]``, whose cause ``eco1.rst`` gives. The clock figures are from
``make check-clocks``.

Frozen figures
--------------

From L5, the release run of ECO 1 (items as ``-v`` lists them in E1)::

    PASS  frozen       7 of 7 items passed, 636 s
            note: placement: frozen.except allows 35 changes
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    figures: ... setup_slack_ns=0.028784 hold_slack_ns=0.096971 ...

=================================  ======  =======
item or figure                     E2      bound
=================================  ======  =======
outline, ports, pins, pin order    equal   equal
placement                          equal   35 removed cells listed
clock tree                         equal   equal
cells_added                        41      48
cells_removed                      35      35
cells_resized                      0       0
cells_moved                        0       0
nets_rerouted                      185     220
=================================  ======  =======

Hand-off
--------

``make handoff`` wrote 16 files and a ``MANIFEST`` for each of the base, the
final drop and ECO 1 under ``build/handoff/``. Each manifest names commit
0ed436c with no uncommitted changes. ECO 1's LEF abstract is the final
drop's byte for byte, and so the same as release 1.0's. Its four timing
models differ from the final drop's by 0.007 ns at most in any delay or
constraint value.

The kit's extra DRC rules
-------------------------

Run X3 ran the drc check alone with the extra rules on the final drop's GDS of
release 1.0 (``signoff run signoff/coypu_demod_rolloff_extra_rules.toml
--only drc`` with patience 12 and its own ``--out``), outside CI and ``make
signoff``, from 05:44 to 07:23 beside the ECO work. It finished: the drc
check passed all 3 items, with 862 KLayout rules and no marker, in 1 h 38.6
min of wall time. The extra rules run in six parts; the longest, on one core,
took 91.5 min, and the largest process of the run took 8.3 GB. The run's wells
report holds the 516 NW.b1 items that every whole run's wells report holds
(E1 and E2 too), which the command does not count. The base revision's GDS
did not get such a run, so the extra rules remain unchecked there.

What failed or went unchecked
-----------------------------

- ECO 1's setup slack at sign-off is +0.029 ns, against +0.340 ns for the
  final drop, on the crossing path into ``core_rdata[1]``. It meets its bound;
  ``eco1.rst`` gives the cause and a fix that ECO 1 does not take.
- The release runs leave out the kit's extra DRC rules, as the command does
  for a release of over 10,000 cells. X3 checked them on the final drop's GDS
  of release 1.0 alone, not on the base or on ECO 1.
- Density was not checked, since the block carries no fill. The SRAM macros
  are black boxes to DRC and LVS.
- Of ECO 1's RTL-to-layout equivalence compare points, 2,198 of 59,360 rest
  on 20,000 random cycles rather than a proof, as 2,197 did for the final
  drop. Sign-off's ``equiv`` proved all 18,629 registers of ECO 1 against the
  patched RTL's synthesis.
- Sign-off's bench takes at most 12 runs, and ECO 1 adds ``unity_reset``, so
  ``regs`` and ``enable`` share one run in its bench description.
- Mutant survivors 94, 99 and 109 of ECO 1's bench remain. The first two
  hold a unit's clock gate open while the block is idle, which ``make
  check-gating`` catches.
