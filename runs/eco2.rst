ECO 2 of the speed grade
========================

ECO 2 adds ``ERROR`` bit 4, ``START_DISABLED``, and ``ID`` 0x434F_4407 to the
speed grade, as a metal-only change on the grade's routed layout of release
1.3 (commit 7a17863, run G3). The requirement, the cells and the derivation of
the timing are in the specification's section "ECO 2 of the speed grade".
The RTL, model, bench, case and xcheck patches are in ``eco/eco2/``, the
connections in ``eco/eco2/connections.tcl`` and the used spares in
``eco/eco2/spares.txt``. ``make REVISION=rolloff_175_eco2`` builds it in
three sessions of the router (``flow/eco2.tcl`` joins the spares,
``flow/eco2_route.tcl`` routes the change's nets with every other net held,
``flow/eco2_finish.tcl`` writes the final views and times them) and one
script (``scripts/splice_def.py``) between the last two.

Runs
----

===  =======  ====================================  ======================================
run  commit   what ran                              result
===  =======  ====================================  ======================================
K1   0cc8485  the stage, first connections          routed, 0 markers; setup +0.190 ns,
                                                    hold +0.061 ns in the flow's extraction
K2   0cc8485  whole sign-off on K1's layout         SIGNOFF FAIL: frozen layers Via3,
                                                    Metal4, Via4 and Metal5; 29 checks
                                                    passed
K3   dcdc116  the stage, second connections,        routed, 0 markers; setup +0.190 ns,
              and whole sign-off                    hold +0.061 ns in the flow's
                                                    extraction; sign-off in the table below
X8   668e1e6  drc alone with the kit's extra        no answer, twice: stopped with its
              rules on K3's GDS, ``-j 2``           session, then ended by the kernel for
                                                    want of memory
X9   2b7048c  the same, alone on the machine        stopped after 2 h 4 min without an
                                                    answer (below)
X10  60a8ea5  the same with ``-j 4``, alone         drc passed, 3 of 3 items, 4,973 s; no
                                                    marker that the command counts
===  =======  ====================================  ======================================

K1 took 11 spares of clusters 32 and 33 and joined them to the nets nearest
them, among them ``pin_start``, ``select_id``, the read multiplexer's gate and
the read data nets of bits 2 and 4 ahead of the bridge. Every net whose pins
changed, 19 of them, was routed again in full in Metal2 and Metal3, with the
10 new ones. The router and the finish found nothing, and K2 passed every
check but one: the frozen layers. Seven of those nets had wires on Metal4,
and three on Metal5 as well, which routing them again within Metal3 took
away:

.. code-block:: text

   FAIL  frozen       11 of 15 items passed, 1010 s
         fail layer/Via3: 7 changes: _016357_ (Via3_XY gone from 1731.84 1096.62),
              _045849_ (...), _070596_ (...), _071352_ (...), net8475 (...) and 2 more
         fail layer/Via4: 3 changes: _016357_, _071352_, u_regs.select_id
   SIGNOFF FAIL coypu_demod_rolloff_175_eco2 (not signed off): 29 passed; failed: frozen

A net that the change routes again must therefore lie within Metal3 already.
K3 joins the spares to other nets of the same functions that the grade routes
within Metal3: ``access_wdata[4]`` from an inverter beside the register file,
the write strobe from ``write_access`` and a buffered ``select_error``, the
read-enable net behind the multiplexer's gate, and the read terms ahead of the
last inverter of the bridge's next-state cone of bits 2 and 4 instead of at
the multiplexer's output. Two nets have no such copy: ``pin_start`` (Metal4)
and ``select_id`` (Metal5). They only gain a pin, so they keep every wire, and
the router draws a branch from their driver to the new pin in a net of its
own, which the splice appends to the net's wiring. At the driver's pin the
branch touches the held wires of its own net, which the router counts as 2
shorts and 2 minimum-area markers since it sees two nets there; the route
stage excuses exactly those markers and fails on any other.

K3 uses 13 spares of clusters 32, 33 and 34 and routes 34 nets: 12 new, 20
whose pins changed and whose wires lay within Metal3 (9 of them tie nets that
lose loads), and the 2 branches. The splice found the 168,287 other nets equal
to the grade's, and the router stayed within Metal1 to Metal3 with Via1 and
Via2. Masks that change: Metal1, Via1, Metal2, Via2 and Metal3.

The 34 nets that K3 routes:

======================  ==============================================================
kind                    nets
======================  ==============================================================
new (12)                ``eco2_start_disabled_n``, ``eco2_clear_strobe_n``,
                        ``eco2_clear_data_n``, ``eco2_error_kept_n``,
                        ``eco2_error_next``, ``eco2_error_read_n``, ``eco2_id_read_n``,
                        ``eco2_read_open_n``, ``eco2_rdata4``, ``eco2_rdata4_n``,
                        ``eco2_rdata2``, ``eco2_rdata2_n``
routed again (11)       ``_044519_`` (the framer's gate), ``_045751_``
                        (``write_access``), ``net24649`` and ``u_regs.select_error``,
                        ``_017533_`` (``access_wdata[4]``), ``net14206`` (core reset),
                        ``net12497`` (read enable), ``net9312`` (the bridge's load
                        condition), ``_071356_`` and ``_070597_`` (bits 4 and 2 of the
                        bridge's next state), the spare flop's output
tie nets (9)            ``spare_32_tielow_0``, ``spare_33_tiehigh_0``,
                        ``spare_33_tielow_0``, ``_2``, ``_3``, ``_5``,
                        ``spare_34_tielow_0``, ``_2``, ``_5``
branch added (2)        ``pin_start``, ``u_regs.select_id``
======================  ==============================================================

The used cells are in ``eco/eco2/spares.txt`` and, with their functions, in
the specification's table.

Sign-off of K3
--------------

K3 gave SIGNOFF PASS with 30 checks passed and none pending, in 40.5 minutes
at ``-j 8``, recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 877 s
   PASS  frozen       15 of 15 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 2157 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF PASS coypu_demod_rolloff_175_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===================  ===================
figure                                 grade (G3)           ECO 2 (K3)
=====================================  ===================  ===================
setup, slow corner, ``clk``            +0.121 ns            +0.121 ns
hold, fast corner                      +0.092 ns            +0.092 ns
scan shift setup, slow corner          +6.132 ns            +6.132 ns
frozen items                           4 of 4               15 of 15
cells added, removed, moved, resized   n/a                  0, 0, 0, 0
nets rerouted                          n/a                  34 (at most 34)
synthesized cells                      147,949              149,228
placed cells, cell area                168,708, 2.698 mm²   168,708, 2.698 mm²
power, typical corner                  440.1 mW             440.1 mW
static drop, VDD and VSS               0.23%, 0.20%         0.23%, 0.20%
wire length                            6.68 m               6.68 m
coverage, lines and branches           100%, 99.8%          100%, 99.8%
mutants, all and control               100%, 85%            100%, 85%
compare points on random cycles        1,571 of 63,132      1,573 of 63,135
=====================================  ===================  ===================

The worst setup path is still the grade's, from the exchange's phase counter
into its twiddle multiplier, and the worst hold path still a spare flop's scan
hop into ``u_fft.u_lane[2]``, so the change sets neither. Sign-off's equivalence proved every one of the 19,750
registers of the synthesized netlist of ECO 2's RTL, ``u_regs.error[4]``
among them. The spare flop keeps its name, and the check pairs it with that
register by its next-state function, as it pairs renamed and cloned
registers. Its rtl check rests 1,573 compare points on random cycles, all of
them in the multipliers as in the grade. The frozen check found the outline,
ports, pins and pin order, the placement, the base layers with the fill, the
clock tree and every layer from Via3 to TopMetal2 equal to the grade's routed
DEF of release 1.3. The survivors of the mutants are 94, 100 and 104, those
of the grade: ``make check-gating`` catches 94 and 100, and ``make
check-grade-power-up``, which now also runs on ECO 2's copy, catches 104
(``mutant104_wait_window_reset caught from seed 2``).

The largest process of the whole run was sign-off's own, at 15.3 GB, with
34.4 GB in use on the machine at the peak while the routed equivalence ran
beside it.

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, in the flow's
extraction of the grade (G1's layout, release 1.3) and of K3's layout, on the
read paths and the paths through every net that the change touches:

==========================================  ==============  ==============
endpoint                                    grade           ECO 2 (K3)
==========================================  ==============  ==============
``core_rdata[2]`` setup                     +1.16 ns        +0.43 ns
``core_rdata[4]`` setup                     +1.36 ns        +0.66 ns
``buffer_data[53]`` setup (write strobe)    +1.34 ns        +1.15 ns
the sticky bit's flop, setup                (spare)         +2.32 ns
the sticky bit's flop, hold                 (spare)         +0.42 ns
``core_rdata[4]`` hold                      +0.25 ns        +0.44 ns
``access_write`` hold                       +0.37 ns        +0.43 ns
the design's worst setup and hold           +0.190, +0.061  +0.190, +0.061
==========================================  ==============  ==============

The read paths lose 0.7 ns to the two gates and the wires to cluster 34 and
back, and keep more than 0.4 ns.

Checks that the stages make, seen to fail
-----------------------------------------

- The finish stops on a layout with one cell moved. ``_199529_`` moved by
  one site in a copy of the spliced DEF gave::

     eco2 finish: 1 cells differ from the start, first: {_199529_ -> _199529_:
       sg13g2_a22oi_1 1686720 1239840 MX PLACED -> sg13g2_a22oi_1 1687200 1239840 MX PLACED}
     Error: eco2_finish.tcl, 50 eco2 finish: cells changed

- The splice stops on a route outside its layers. Told to allow Metal1 and
  Metal2 alone on K1's routes, it gave ``splice: net spare_32_tielow_0 uses
  Metal3`` and ``splice: FAIL, 56 faults``.
- The floorplan check fails on a used spare that the list leaves out. With
  ``spare_33_inv_4_0`` left out of K1's list it gave::

     check_floorplan: MISS  spare ties: 1 inputs untied, 1 outputs driving logic, ...
     check_floorplan:   spare_33_inv_4_0/A untied

Own checks
----------

The project's own checks ran on K3's layout, with ``REVISION=rolloff_175_eco2``:

================================  =====================================================
check                             result
================================  =====================================================
``check-floorplan``               48 passed, 0 failed; the 13 listed spares in use and
                                  excused, every other spare tied and open
``check-eco-chains``              19,989 scan flops in the same chains and order as the
                                  grade's routed layout
``xcheck``                        no unknown output after reset, on the RTL, the
                                  synthesized and the routed netlist
``scan-routed``                   16 chains, longest 1,328 flops, shift with their traced
                                  lengths
``check-eco2-test``               306 checks passed on the RTL, and the same on the routed
                                  netlist (``check-eco2-test-routed``)
``check-clocks``                  5 targets met at the slow corner and 4 at the fast; the
                                  memories' lead 0.890 ns (window 0.7 to 0.9 ns), skew
                                  0.208 ns
``check-gating``                  4 clean runs, 3 mutants caught
``check-grade-power-up``          4 clean runs from random power-up states, mutant 104
                                  caught from seed 2
``flat-timing``                   func and shift at the slow and fast corners agree with
                                  sign-off within 0.020 ns
``equivalence-routed``            the routed netlist equals ECO 2's RTL, after two
                                  runs without an answer (see below)
================================  =====================================================

``make equivalence-routed`` failed twice without an answer before it passed.
Its first step proves the synthesized netlist against ECO 2's patched RTL,
and it ran out of its 3,600 s budget both times, once at 4 threads beside
run K3 with 81 compare points undecided, and once at 8 threads, with a CI
rehearsal beside it for its last half hour, with 206. All of them were
product registers of the transform's multipliers, such as
``u_fft.u_exchange.g_twiddle[2].u_cmul.shared_term``, and the search kept
only about three cores busy. With 12 threads and nothing but a single-core
DRC run beside it, both steps passed in 8 minutes, the synthesized netlist
against the RTL and the routed netlist against the synthesized one, each
with a proof and nothing left to random cycles. The Makefile now gives ECO 2's equivalence 12 threads
(``EQUIVALENCE_THREADS``), and a second run with that setting and the usual
budget passed in the same 8 minutes. The other configurations keep 8.

``check-eco2-sees-change`` runs the same test on the grade's RTL of release 1.3,
where it must fail: it reads the old ``ID`` once, finds both starts while
disabled left unflagged, and finds starts of the enabling write's sweep that
are neither accepted nor flagged.

The kit's extra DRC rules
-------------------------

The drc check with the kit's extra rules ran on K3's GDS (the GDS that
release 1.4 rebuilt byte for byte, hash in ``release_hashes.sha256``) with
``signoff run signoff/coypu_demod_rolloff_175_eco2_extra_rules.toml --only
drc -j N`` and its own ``--out``, outside CI and ``make signoff``, three
times:

- X8, with ``-j 2`` at commit 668e1e6, ended twice without an answer. The
  first attempt had not ended after two hours and stopped with the session
  that ran it. The second, started again from the beginning beside release
  1.4's ``make signoff``, was ended by the kernel for want of memory after
  2 h 20 min (8,389 s), while the derivative's whole run C4 stood at its
  peak: the extra rules' deck had grown to 13.4 GB, and the drc check
  reported ``klayout exited with -9: no output`` for it (2 of 3 items
  passed, the extra rules' item in error). X8 was set to be the first
  process that the kernel ends, so the release runs went on unharmed
  (``release_1_4.rst``).
- X9, the same command alone on the machine at commit 2b7048c, was stopped
  after 2 h 4 min. Its front, wells and back decks had ended within
  half an hour, and the extra rules had run for 2 h 0 min at 14.5 GB. Its
  command lines show why X8 and X9 took so long: with ``-j 2`` the drc check
  ran the extra rules as the kit's one maximal deck, flat, on one core,
  whereas with ``-j 4``, as in X6 and X7, it runs them in six parts, with
  the short distance checks on tiles, four at a time.
- X10, with ``-j 4`` alone on the machine at commit 60a8ea5 (the
  configuration is that of c5f4c3c), passed in 1 h 23 min with no marker
  that the command counts; its largest process took 8.0 GB:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 4973 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
             note: density was not checked

  Its wells report holds the same 516 NW.b1 items as X7's on the grade,
  item for item, from the black-box form of the phase memories
  (``release_1_2.rst`` gives the diagnosis), and the six parts of the extra
  rules and the front and back decks hold none.

Open
----

- The read paths of ``core_rdata[2]`` and ``core_rdata[4]`` keep +0.43 ns and
  +0.66 ns in the flow's extraction, against +1.16 ns and +1.36 ns in the
  grade. They are not the design's worst paths.
- ``pin_start`` and ``select_id`` keep their wires and gain a branch from their
  driver. Where the branch meets the held wires at the driver's pin the router
  reports 4 markers between two names of one net, which the stage excuses by
  rule; sign-off's routing, LVS and DRC on the merged layout found nothing.
- Sign-off's equivalence to the RTL rests 1,573 compare points on random
  cycles, as in the grade.
- The memories' clock lead stays 0.890 ns, 0.010 ns under the top of its
  window, since the tree is the grade's.
- Density is unchecked, and the SRAMs are black boxes to DRC and LVS.
- The kit's extra DRC rules were checked on ECO 2's GDS only after its
  release, by X10 (above); X8 and X9 gave no answer.
- The new test times the enabling write from the register port's fixed 4:1
  clock ratio and no internal probe, so it would not see both directions of
  the ``ENABLE`` boundary move by the same cycle.
- ECO 2's routed equivalence needs 12 threads to finish within its budget;
  at 8 or fewer it twice gave no answer.
- ECO 2 is released in release 1.4, commit 78b5a17, whose release run L11
  gave SIGNOFF PASS (``release_1_4.rst``). A fresh clone's first run of it,
  K4, failed there, since the Makefile did not build the synthesized netlist
  that sign-off reads; 78b5a17 mends that.
