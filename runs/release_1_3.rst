Release 1.3
===========

Release 1.3 is commit 7a17863. It holds release 1.2's base, final drop, ECO 1
and compact derivative unchanged, and adds the 175 MHz speed grade: ECO 1's
function closed at a ``clk`` period of 5.714 ns in the final drop's outline,
pins and pin order of release 1.0, with its latency of exactly 302 cycles and
spare cells for metal-only changes. ``speed_grade.rst`` records its
derivation, trial, RTL changes and layout runs.

Runs
----

A fresh clone of 7a17863 was made beside the specification's lock, with
``build/`` linked to an empty folder. ECO 1's patched source copy was
written first (``make REVISION=rolloff_eco1 eco-source``), and the layouts of
the base, the final drop, the derivative and the grade were then built side
by side from 04:05 (``make REVISION=NAME gds picture views check-floorplan``,
each flow at its pinned 8 threads); all four ended by 04:10. That first
side-by-side start also began ECO 1's build beside the derivative's; the two
write ECO 1's one synthesis folder, so both were stopped within half a
minute, that folder was removed, and the derivative's build was started again
alone. ECO 1's layout, which starts from the final drop's routed database,
was left to ``make signoff``. Before the sign-off runs, the base's and the
final drop's DEF and GDS matched ``release_hashes.sha256``, and the
derivative's and the grade's matched those of runs C1 and G2.

``make signoff`` then ran from 04:16 to 07:41 with exit 0. It found the four
built layouts up to date, built ECO 1's stage on the final drop's routed
database, and signed off the five configurations in turn, each with the
project's own checks, and compared the memories' places (the final drop's
against the base's, the grade's against the final drop's).

=====  ==========================================  ===========  ==============================
run    what                                        wall time    verdict
=====  ==========================================  ===========  ==============================
S8     base, whole sign-off                        25.4 min     SIGNOFF PASS, 30 passed
F6     final drop, whole sign-off                  27.2 min     SIGNOFF PASS, 31 passed
E4     ECO 1, whole sign-off                       28.7 min     SIGNOFF PASS, 31 passed
C3     derivative, whole sign-off                  29.8 min     SIGNOFF PASS, 31 passed
G3     speed grade, whole sign-off                 26.0 min     SIGNOFF PASS, 31 passed
=====  ==========================================  ===========  ==============================

Wall times are those of each run's last check; the runs ran alone on the
machine at ``-j 8``. Each run compared the lock and the record
(``signoff.csv``), and nothing was pending. ::

    SIGNOFF PASS coypu_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_175: 31 passed; not applicable: rebuilt, levels, faults

S8, F6, E4 and C3 gave the figures of S7, F5, E3 and C2 (setup +0.460,
+0.340, +0.029 and +0.415 ns; hold +0.123, +0.097, +0.097 and +0.091 ns).
G3 gave G2's figures: setup +0.121 ns at 5.714 ns, hold +0.092 ns, shift
+6.132 ns, 440.1 mW at the typical corner with the roll-off workload, static
drop 0.23% (VDD) and 0.20% (VSS), 168,708 cells as placed in 2.698 mm², and
6.68 m of wire. G2 wrote the grade's row of the record (``--record``), so it
passed 30 checks with the record not applicable; G3 compared its figures with
that row, and so passed 31. Its frozen check passed against the final drop's
DEF of release 1.0.

The project's own checks passed on all five layouts: the reset X-check on
RTL, netlist and routed netlist; the chain trace and shift through all 16
chains (19,989 flops in the grade's, with its 240 spare scan flops); the
clock-gating check with its three mutants caught; flat timing within
0.020 ns of sign-off in all four mode and corner pairs; the clock targets at
both corners (the grade's memory lead 0.890 ns in its window of 0.7 to
0.9 ns); the floorplan check; the timing models against the abstract; the
memories' places; for ECO 1 its chains against release 1.0's (all 18,629
flops in the same order); and for ECO 1, the derivative and the grade the
routed netlist's equivalence with their RTL (the grade's against its own
file list).

Release run
-----------

L10, the grade's release run (``signoff run
signoff/coypu_demod_rolloff_175.toml --release -j 8`` with its own
``--out``), ran in the clone from 07:41 to 08:09 after ``make handoff``,
on G3's layout, alone on the machine. The release bars applied, the lock and the record were
compared, and nothing was pending.

=====  ===========  ===========  ======  ======  ============================
run    layout       wall time    setup   hold    verdict
=====  ===========  ===========  ======  ======  ============================
L10    speed grade  28.0 min     +0.121  +0.092  SIGNOFF PASS, 31 passed
=====  ===========  ===========  ======  ======  ============================

Slack is in ns, setup at the slow corner and hold at the fast one, and
equals G3's, as do its power, drop, cells, area and wire length. Its frozen
check passed all 4 items against the final drop's DEF of release 1.0, its
record check all 23 items against G2's row, and its goals all 12 (the
latency of exactly 302 cycles among them). From its report::

    PASS  slack        36 of 36 items passed, 334 s
    PASS  frozen       4 of 4 items passed, 507 s
    PASS  lvs          11 of 11 items passed, 1155 s
    PASS  drc          3 of 3 items passed, 1265 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coypu_demod_rolloff_175: 31 passed; not applicable: rebuilt, levels, faults

The four released configurations had their release runs in release 1.2 (L6
to L9) on layouts that this release rebuilt byte for byte; they were not run
with ``--release`` again.

Hand-off
--------

``make handoff`` in the clone (07:41, exit 0) wrote five sets of 16 files
with a ``MANIFEST`` each, under ``build/handoff/base``, ``rolloff``,
``rolloff_eco1``, ``rolloff_compact`` and ``rolloff_175``, each manifest
naming commit 7a17863 and its sign-off verdict, and each set's four timing
models agreeing with its abstract. The grade's set holds its own LEF
abstract (the final drop's outline and pins), its netlists, both SPEF files
of G3, its GDS, its SDC with ``clk`` at 5.714 ns, and its Liberty models,
each corner written in a session of its own: the first clock-to-output arc
of the slow model starts at 2.759 ns and that of the fast model at 1.198 ns.
The other four sets are release 1.2's views of the same layouts.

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
speed grade  DEF 7eadae3685f553c65a497e0bd6b9ef2323116462afbdb0aefcf125784ecef7fd
             GDS d19ce53a5e0431665c3295fb9bced2570c0f33290b125b6b8da0715ae61c4579
===========  ====================================================================

The base, the final drop and ECO 1 are release 1.1's byte for byte, and
``sha256sum -c runs/release_hashes.sha256`` (``make check-release-hashes``)
passed in the clone after ``make signoff``. The derivative's hashes are
release 1.2's, and the grade's are those of G2's layout in the working copy
(commit f1ecf25 on): the clone rebuilt both byte for byte. CI rebuilds the
derivative and the grade only through detailed routing, so their GDS hashes
are not in ``release_hashes.sha256``.

The kit's extra DRC rules
-------------------------

Run X7 ran the drc check alone with the kit's extra rules on the grade's GDS,
outside CI and ``make signoff``, on the GDS that this release rebuilt (hash
above): 3 of 3 items passed in 1 h 29 min with no marker that the command
counts, and its wells report holds the same 516 NW.b1 items as every other
layout's, from the black-box form of the phase memories (``release_1_2.rst``
gives the diagnosis). ``speed_grade.rst`` records the run.

What failed or went unchecked
-----------------------------

- The first side-by-side build started ECO 1's and the derivative's flows
  together on one synthesis folder; both were stopped and the folder
  removed before anything else read it (above).
- The grade's memory lead of 0.890 ns stands 0.010 ns under the top of its
  window of 0.7 to 0.9 ns.
- Of the grade's RTL-to-layout compare points in sign-off's equivalence
  check, 1,571 of 63,132 rest on 20,000 random cycles rather than a proof
  (G3). All are registers: 1,040 in the transform (896 of them in its
  complex multipliers), 252 in the IQ correction, 224 in the window and 55
  in the roll-off gain, as listed in the check's points file. ECO 1 has
  2,198 of 59,360 such points (E4) and the derivative 2,191 (C3). The
  project's routed equivalence against the grade's RTL passed.
- ECO 1's setup slack at sign-off stays +0.029 ns.
- Density was not checked, since the blocks carry no fill. The SRAM macros
  are black boxes to DRC and LVS.
- Mutant survivors: 94, 99 and 109 in ECO 1's and the derivative's runs, as
  in release 1.2; 94, 100 and 104 in the grade's. 94, 99 and 100 hold a
  unit's clock gate open while the block is idle, which ``make
  check-gating`` catches; 104 leaves a register of the grade's register file
  unreset, which ``make check-grade-power-up`` catches.
- Locked limits: no item misstates the requirements.
