Release 1.4
===========

Release 1.4 is commit 78b5a17. It holds release 1.3's base, final drop,
ECO 1, compact derivative and speed grade unchanged, and adds ECO 2 of the
speed grade: ``ERROR`` bit 4, ``START_DISABLED``, and ``ID`` 0x434F_4407,
made as a metal-only change of the grade's routed layout of release 1.3 that
adds, removes, moves and resizes no cell and keeps the base layers and Via3
to TopMetal2. ``eco2.rst`` records its derivation, its stage and runs K1 to
K3.

The release was first attempted at commit 668e1e6, where a fresh clone's ``make
signoff`` signed off the other five configurations and failed ECO 2's run on
a missing file (K4, below). Commit 78b5a17 mends the Makefile alone, and ECO
2's sign-off then ran on it in the same clone (L11).

Runs
----

A fresh clone of 668e1e6 was made beside the specification's lock, with
``build/`` linked to an empty folder. ECO 1's and ECO 2's patched source
copies were written first (``make REVISION=rolloff_eco1 eco-source``, then
``make REVISION=rolloff_175_eco2 eco2-source``). The layouts of the base,
the final drop, the derivative and the grade were built side by side from
15:42 to 15:48 (``make REVISION=NAME gds picture views check-floorplan``,
each flow at its pinned 8 threads), and then ECO 1's and ECO 2's stages,
which start from the final drop's and the grade's routed databases, side by
side from 15:50 to 15:54. Before any sign-off check had read them, all twelve
DEF and GDS files were compared: the five released layouts matched
``release_hashes.sha256``, and ECO 2's matched K3's layout (below).

``make signoff`` ran from 15:51 to 19:39. It found the layouts up to date and
signed off the first five configurations in turn, each with the project's
own checks, and compared the memories' places (the final drop's against the
base's, the grade's against the final drop's). Its first run, S9, began
while ECO 1's and ECO 2's stages were writing their last files in their own
folders. ECO 2's run K4 then failed, and ``make signoff`` stopped with exit
2:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/coypu_demod_rolloff_175_eco2/synth/coypu_demod.v
   ERROR equiv        0 of 1 items passed, 59 s
   ERROR gatesim      12 of 13 items passed, 1234 s
           error synth/build: files.synth: there is no file build/coypu_demod_rolloff_175_eco2/synth/coypu_demod.v
   PASS  frozen       15 of 15 items passed, 497 s
   PASS  goals        17 of 17 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL coypu_demod_rolloff_175_eco2 (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt, levels, faults

Sign-off reads ECO 2's synthesized netlist, the synthesis of its patched RTL,
but ECO 2's metal-only stage reaches its GDS from the grade's routed database
without synthesis, and ``signoff-revision`` did not name the netlist. In the
working copy, K3 had found it left by targets run there before, so only a
fresh clone showed the gap. Every other check of K4 passed, the
frozen check and the goals among them. Commit 78b5a17 adds the synthesized
netlist to the prerequisites of ``signoff-revision``; it changes nothing
else. The clone was moved to 78b5a17 (``git pull --ff-only``), where ``make
-n`` showed that the five signed-off configurations would build nothing
more for their sign-off runs, and ECO 2's was run again there (L11, below).
S9 to G4 were not repeated at 78b5a17.

=====  ==========================================  ===========  ==============================
run    what                                        wall time    verdict
=====  ==========================================  ===========  ==============================
S9     base, whole sign-off                        25.9 min     SIGNOFF PASS, 30 passed
F7     final drop, whole sign-off                  27.9 min     SIGNOFF PASS, 31 passed
E5     ECO 1, whole sign-off                       31.0 min     SIGNOFF PASS, 31 passed
C4     derivative, whole sign-off                  27.5 min     SIGNOFF PASS, 31 passed
G4     speed grade, whole sign-off                 26.6 min     SIGNOFF PASS, 31 passed
K4     ECO 2, whole sign-off                       23.3 min     SIGNOFF FAIL, 27 passed
L11    ECO 2, whole sign-off at 78b5a17, with      23.8 min     SIGNOFF PASS, 31 passed
       ``--release``
=====  ==========================================  ===========  ==============================

Wall times are those of each run's last check, at ``-j 8``, one whole run at
a time. Run X8 (the kit's extra DRC rules on ECO 2's GDS, in another working
copy, on one core) ran beside S9, F7 and E5 and beside C4 until 18:02, when
the kernel ended it for want of memory (below). Each run compared the lock
and the record (``signoff.csv``), and nothing was pending. ::

    SIGNOFF PASS coypu_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coypu_demod_rolloff_175: 31 passed; not applicable: rebuilt, levels, faults

S9, F7, E5, C4 and G4 gave the figures of S8, F6, E4, C3 and G3 (setup
+0.460, +0.340, +0.029, +0.415 and +0.121 ns; hold +0.123, +0.097, +0.097,
+0.091 and +0.092 ns). The largest process of a whole run was sign-off's
own: 15,314 MB in G4, and 15,357 MB in L11 (sampled every 5 s). The
machine's memory in use peaked at 48,095 MB of its 48,327 MB during C4, with
X8 beside it, which is why the kernel ended X8; two whole runs at a time
would not fit, so none ran side by side.

The project's own checks passed on all six layouts (ECO 2's in L11): the
reset X-check on RTL, netlist and routed netlist; the chain trace and shift
through all 16 chains; the clock-gating check with its three mutants caught;
flat timing within 0.020 ns of sign-off in all four mode and corner pairs;
the clock targets at both corners (the grade's and ECO 2's memory lead
0.890 ns in its window of 0.7 to 0.9 ns); the floorplan check (ECO 2's with its 13 used
spares); the timing models against the abstract; the memories' places; ECO
1's chains against release 1.0's and ECO 2's against the grade's of release
1.3; ECO 2's own test on its RTL and its routed netlist; the register run
from random power-up states on the grade and on ECO 2; and for ECO 1, the
derivative, the grade and ECO 2 the routed netlist's equivalence with their
RTL.

Release run
-----------

L11 is ECO 2's sign-off rule at 78b5a17 with the release bars (``make
REVISION=rolloff_175_eco2 signoff-revision SIGNOFF_FLAGS=--release``, run in
the clone from 19:43): it built ECO 2's synthesized netlist, ran the whole
``signoff run signoff/coypu_demod_rolloff_175_eco2.toml --release -j 8`` on
K3's layout, rebuilt byte for byte, alone on the machine, and then the
project's own checks. It stands for both ECO 2's entry of ``make signoff``
and its release run, since it is the same run with the release bars
applied. The lock and the record (K3's row) were compared, and nothing was
pending.

=====  ===========  ===========  ======  ======  ============================
run    layout       wall time    setup   hold    verdict
=====  ===========  ===========  ======  ======  ============================
L11    ECO 2        23.8 min     +0.121  +0.092  SIGNOFF PASS, 31 passed
=====  ===========  ===========  ======  ======  ============================

Slack is in ns, setup at the slow corner and hold at the fast one, and
equals K3's, as do its shift slack (+6.132 ns), power (440.1 mW), drop
(0.23% at most), cells (149,228 synthesized, 168,708 placed), area
(2.698 mm²) and wire length (6.68 m). Its frozen check passed all 15 items
against the grade's routed DEF of release 1.3 (outline, ports, pins, pin
order, placement, base layers, clock tree, and each layer from Via3 to
TopMetal2), its goals all 17 (0 cells added, removed, moved and resized, 34
nets rerouted of at most 34, and the latency of exactly 302 cycles), and its
record check all 23 items against K3's row. From its report::

    PASS  equiv        6 of 6 items passed, 358 s
    PASS  frozen       15 of 15 items passed, 523 s
    PASS  lvs          11 of 11 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1257 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1431 s
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS coypu_demod_rolloff_175_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its rtl check rests 1,573 of 63,135 compare points on random cycles, as K3's
did, and its mutant survivors are 94, 100 and 104, as in the grade.

The five released configurations had their release runs in release 1.2 (L6
to L9) and release 1.3 (L10) on layouts that this release rebuilt byte for
byte; they were not run with ``--release`` again.

Hand-off
--------

``make handoff`` ran in the clone at 78b5a17 after L11 and its own checks
(20:35, exit 0). It wrote six sets of 16 files with a ``MANIFEST`` each,
under ``build/handoff/base``, ``rolloff``, ``rolloff_eco1``,
``rolloff_compact``, ``rolloff_175`` and ``rolloff_175_eco2``, each manifest
naming commit 78b5a17 and its sign-off verdict (ECO 2's: "SIGNOFF PASS
coypu_demod_rolloff_175_eco2, signoff 1.6d, release run"), and each set's
four timing models agreeing with its abstract. ECO 2's set holds its own LEF
abstract, whose lines are the grade's in another order (the supply pins come
first), its netlists, both SPEF files of
L11, its GDS (the hash below), its Liberty models and its SDC with ``clk``
at 5.714 ns. That SDC equals the grade's but for the register to which the
``clk`` port delays refer, the one at the mean clock arrival of each layout:
``u_fft.u_lane[0].u_stages.u_stage5.line[0][18]`` in ECO 2's, in place of
``u_iq.acc_g_lane[3][18]`` in the grade's, with the same delays. The other
five sets are written from the same layouts as release 1.3's. They had also
been written once at 668e1e6, each as soon as its sign-off was done (the
first four at 18:25, the grade's at 19:14), and ``make handoff`` overwrote
them.

Layouts
-------

=============  ====================================================================
configuration  routed DEF and GDS, SHA-256
=============  ====================================================================
base           DEF 0ecbeb25dc6b6e03fea416d79119b25d690d45c4f7f7fe54603be7648ba5271e
               GDS d3d4d40dac595a3701071200b4acf61a499ba8f5dfd16acfd6fc18febc9549d0
final drop     DEF 60c906d593a6b071120471944285b52c9df9317baa3293c902a6b99f53242b17
               GDS ee45bd43791759c9c23f0b1d63b3075ca48873dcbcfddb48a584f0f70d483d6c
ECO 1          DEF 07a4d71d2cb09975794941573239a7af390d16e3c37676b051a1174228233845
               GDS 10aaeee0ccbf62e51ef5d675626b4f9fc83000900f72040781f8052a3e342ee1
derivative     DEF c1c1edb6818b22adb71a799e4ee484bec2ca71ade6caa65f27dfa9e9f3226be6
               GDS 29d1d46ddae5a634dc1e03183bf3a42e5cc4ed3a2f220ee07e747bc66a32c4b5
speed grade    DEF 7eadae3685f553c65a497e0bd6b9ef2323116462afbdb0aefcf125784ecef7fd
               GDS d19ce53a5e0431665c3295fb9bced2570c0f33290b125b6b8da0715ae61c4579
ECO 2          DEF e96f8455e1d4248c5d62a4bff9482b38d9310a4a91817598e260d014b619d9ea
               GDS 2c34e519d89555d3dbbac071df8c00dd945f628b39364345979ea7a2118ce0a9
=============  ====================================================================

The first five are release 1.3's byte for byte, and ``sha256sum -c
runs/release_hashes.sha256`` (``make check-release-hashes``) passed in the
clone. ECO 2's are those of K3's layout in the working copy (commit dcdc116
on), which the clone rebuilt byte for byte, as CI's clean clones of 6f392c0
and 83ce118 had. ECO 2's two hashes join ``release_hashes.sha256`` with this
record, since CI builds its GDS.

The kit's extra DRC rules
-------------------------

Run X8, the drc check alone with the kit's extra rules on ECO 2's GDS
(``signoff run signoff/coypu_demod_rolloff_175_eco2_extra_rules.toml --only
drc -j 2``, with its own ``--out``, in the working copy at 668e1e6), was
started again at 15:42, beside this release, after its first attempt had
stopped unfinished with the session that ran it. Its front, wells and back
decks ran to the end, the wells report with the same 516 NW.b1 items as
every other layout's (``releases.rst``) and the others with none; the extra
rules' deck ran on one core and grew to 13.4 GB, and at 18:02, with the
derivative's run C4 at its peak, the kernel ended it for want of memory. At
16:18, when the machine's use had first come near its limit, X8's processes
had been given the highest OOM score, so that the kernel would end them
first, and no sign-off run of the release lost a process. The check
reported::

    ERROR drc          2 of 3 items passed, 8389 s
            error run: klayout exited with -9: no output; see .../drc/extra.log
    SIGNOFF FAIL coypu_demod_rolloff_175_eco2_extra_rules (not signed off): 0 passed; failed: drc; ...

So the extra rules are unchecked on ECO 2's GDS. ECO 2 changes Metal1 to
Metal3, Via1 and Via2 on 34 nets of the grade's GDS, where X7 found no
marker that the command counts; sign-off's main deck passed on ECO 2's
merged layout in K3, K4 and L11.

After this record first landed, run X9 ran the same command alone on the
machine (commit 2b7048c) and was stopped after 2 h 4 min without an answer.
Its command lines show that with ``-j 2`` the drc check runs the extra rules
as the kit's one maximal deck, flat, on one core, and with ``-j 4`` in six
parts, four at a time, as in X6 and X7. Run X10 then ran it with ``-j 4``
alone on the machine (commit 60a8ea5, on the GDS of the hash above) and
passed: 3 of 3 items in 4,973 s (1 h 23 min), no marker that the command
counts, the same 516 NW.b1 items in the wells report as X7's on the grade,
and a largest process of 8.0 GB. ``eco2.rst`` gives the report's lines.

What failed or went unchecked
-----------------------------

- X8 (above): the kit's extra DRC rules on ECO 2's GDS gave no answer
  within the release; X10 checked them after it.
- The grade's and ECO 2's memory lead of 0.890 ns stands 0.010 ns under the
  top of its window of 0.7 to 0.9 ns.
- Of the RTL-to-layout compare points in sign-off's equivalence check, the
  grade rests 1,571 of 63,132 and ECO 2 1,573 of 63,135 on random cycles rather than
  a proof, all of them registers, as listed in the check's points file; ECO
  1 has 2,198 of 59,360 such points and the derivative 2,191. The project's
  routed equivalence against each one's RTL passed.
- ECO 1's setup slack at sign-off stays +0.029 ns.
- ECO 2's read paths of ``core_rdata[2]`` and ``core_rdata[4]`` keep +0.43 ns
  and +0.66 ns in the flow's extraction, against +1.16 ns and +1.36 ns in the
  grade; they are not the design's worst paths.
- Density was not checked, since the blocks carry no fill. The SRAM macros
  are black boxes to DRC and LVS.
- Mutant survivors: 94, 99 and 109 in ECO 1's and the derivative's runs; 94,
  100 and 104 in the grade's and ECO 2's. 94, 99 and 100 hold a unit's clock
  gate open while the block is idle, which ``make check-gating`` catches; 104
  leaves a register of the grade's register file unreset, which ``make
  check-grade-power-up`` catches; 109 is caught by ``make
  check-survivor-109``.
- Locked limits: no item misstates the requirements.
