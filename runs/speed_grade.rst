The 175 MHz speed grade
=======================

The speed grade is ECO 1's function closed at 175 MHz (``clk`` period
5.714 ns) in the final drop's outline and pin positions of release 1.0, for a
part that drops into the same chip floorplan and the same scan converter
setting. ``make REVISION=rolloff_175`` builds it into
``build/coypu_demod_rolloff_175/``. Its requirement and budget are in the
specification's section "Speed grade"; this record gives the runs behind them.

Trial at 5.714 ns, runs T1 and T2
---------------------------------

Run T1 synthesized ECO 1's patched RTL unchanged (``rtl/files_rolloff_175.f``
at commit 8f843fe names ECO 1's patched copy of every module) with the
grade's constraints: ``clk`` at 5.714 ns, 190/50 ps of uncertainty, 5% OCV,
the port budgets in nanoseconds and the crossing bounds at one period. It
then took the netlist through the floorplan, the scan swap, the grid and
placement in the final drop's floorplan (the same macros, channels, pins and
grid; the zones measured from the netlist). Synthesis kept the released aim
of 88% of the period.

==================================  ==============  ==============
figure                              ECO 1 (6.25)    T1 (5.714)
==================================  ==============  ==============
synthesized cells                   148,134         151,206
  of them buffers                   2,198           2,132
synthesized cell area               2.166 mm²       2.198 mm²
synthesis estimate of the layout    +0.07 ns        -0.47 ns
cells entering placement (scan)     2.448 mm²       2.468 mm²
utilization entering placement      63.2%           63.8%
placed setup, ideal clocks          n/a             -0.56 ns
  (slow corner), total negative                     -167.3 ns
==================================  ==============  ==============

Against ECO 1 the tighter clock cost 3,072 cells (2.1%), mostly in the
transform (86,332 cells against 84,297), so the count stands 1,206 above the
150,000 that the sign-off command fits on this machine (design review G4).

``scripts/report_paths.tcl``, run by the router on the placed database with
``REPORT_STAGE=4_place``, lists the failing endpoints by unit, with ideal
clocks at the slow corner:

==========  =========  ======  =================================================
unit        endpoints  worst   worst path
==========  =========  ======  =================================================
u_fft       184        -0.556  ``u_lane[2].u_stages.u_twiddle3.scaled_re[7]`` to
                               ``y_re[3]``, the third stage's twiddle multiplier
u_phase     185        -0.401  ``coef[42]`` to ``g_lane[1].u_cmul.re_hi[22]``, the
                               phase rotation's product stage
u_unwrap    128        -0.364  bank 3's memory output to ``captured[127]``
u_iq        57         -0.291  ``g_lane[1].u_lane.one_q[4]`` to ``y_q[9]``, the
                               correction tree from the sample side
u_bridge    14         -0.272  ``hold_addr[2]`` to ``core_rdata[18]``, the
                               register-port crossing through the read
                               multiplexer
u_window    68         -0.253  the window memory's output to ``coef[17]``
u_rolloff   13         -0.187  ``u_gain.g_lane[1].i_low[9]`` to ``r_i[18]``, the
                               gain's product stage
u_regs      2          -0.022  ``hold_addr[2]`` to ``coef_wdata[0]``, the crossing
==========  =========  ======  =================================================

The four stages of the calibration loop, worst path of each:

======================================  ==========  ==========
loop stage                              T1 placed   T2 tree
======================================  ==========  ==========
1, coefficient to corrected sample      -0.178      +0.283
2, corrected sample to error product    +0.091      +0.431
3, error product to four-lane sum       +0.465      +0.485
4, four-lane sum to coefficient         +1.098      +0.856
======================================  ==========  ==========

Every memory read fails with ideal clocks, by 0.25 ns (single-port window
and phase memories) to 0.36 ns (two-port lane and unwrap memories), and
every memory input has time to spare: the least are the unwrap banks' write
data (+0.40 ns), address (+0.41 ns) and the window memory's write enable
(+0.69 ns). The register port's read data paths back to ``reg_clk`` keep
23.7 ns.

Run T2 took T1's placement through the clock tree and global routing. With
the flops' buffer list the memories' own tree reached a lead of only
0.731 ns on the flops' mean (the memories at 1.32 to 1.35 ns, the flops at
2.063 ns), since its wires run up to 1.6 mm from the clock port, and the
slowest lane memory read kept +0.017 ns after repair. Built with
``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone (commit 552ea5b), the tree gave
0.856 ns, inside the plan's 0.7 to 0.9 ns, and every check of the report
passed:

==============================================  ==============
figure (slow corner setup, fast corner hold)    T2
==============================================  ==============
memory clock pins, flops' mean                  1.173 to 1.261,
                                                2.063 ns
memory lead                                     0.856 ns
after the tree and repair: setup, hold          +0.146, +0.095
memory reads, least                             +0.146 (lane 3)
memory inputs at the period less the lead,      +0.739 (unwrap
least                                           bank 3 data)
register-port crossing, least                   +0.522
global routes after repair: setup, hold         +0.131, +0.084
detailed routing: violations                    0
wire length                                     6.65 m
==============================================  ==============

So repair closes ECO 1's RTL at the tree with +0.146 ns, but the placed
report shows the loop's first stage, the crossing and the multipliers short
by 0.18 to 0.56 ns with ideal clocks, which leaves the grade resting on
sizing and buffering alone. The RTL changes below take those paths by
design.

RTL changes
-----------

Each change answers a path of run T1's placed report. The grade's modules
are in ``rtl/grade_175/``; the figures below are placed slack at the slow
corner with ideal clocks, before from T1 and after from the placement of the
grade's whole RTL in run G1.

.. list-table::
   :header-rows: 1
   :widths: 24 10 46 10 10

   * - Module, commit
     - Unit
     - Path of T1 that called for it
     - T1
     - G1
   * - ``reg_file``, ``reg_bridge`` (4890838)
     - u_regs
     - ``u_bridge.hold_addr[2]`` to ``core_rdata[18]`` through decode and read multiplexer (crossing)
     - -0.272
     - +1.088
   * - 
     - 
     - the same, least path into ``core_rdata``
     - -0.272
     - +0.795
   * - 
     - 
     - ``hold_addr`` to ``u_regs.coef_wdata[0]``
     - -0.022
     - gone
   * - ``cmul16`` (6aaea08)
     - u_phase
     - ``coef[42]`` to ``g_lane[1].u_cmul.re_hi[22]``
     - -0.401
     - +0.379
   * - ``fft_twiddle8`` (6aaea08)
     - u_fft
     - ``u_twiddle3.scaled_re[7]`` to ``y_re[3]``
     - -0.556
     - +0.379
   * - ``fft_cmul`` (6aaea08)
     - u_fft
     - ``u_cmul1.held_w_sum[2]`` to ``re_term[25]``
     - -0.115
     - +0.379
   * - ``rolloff`` (6aaea08)
     - u_rolloff
     - ``u_gain.g_lane[1].i_low[9]`` to ``r_i[18]``
     - -0.187
     - +0.379
   * - ``iq_lane``, ``iq_correct`` (c51e732)
     - u_iq
     - stage 1, ``acc_g[16]`` to ``y_i[9]``
     - -0.178
     - +0.418
   * - 
     - 
     - sample side, ``one_q[4]`` to ``y_q[9]``
     - -0.291
     - +0.379
   * - 
     - 
     - stage 2, ``y_i[7]`` to ``d_p[14]``
     - +0.091
     - +0.550
   * - 
     - 
     - stage 3, ``d_g[1]`` to ``sum_g[16]``
     - +0.465
     - +0.722
   * - 
     - 
     - stage 4, ``sum_g[0]`` to ``acc_g[2]``
     - +1.098
     - +0.965

Where G1 gives +0.379 ns, the path no longer shows among the worst, and the
figure is the placed layout's worst slack (the sample side of u_iq), which
bounds it. Two of T1's
misses were not in the multipliers' trees: the start flops
``u_twiddle3.scaled_re[7]`` and ``u_gain.g_lane[1].i_low[9]`` drove scan
hops of 761 µm and 817 µm on their outputs, which slowed their functional
loads by up to 1 ns, and ``hold_addr[2]`` one of 693 µm. The flow's buffers
on such hops (below) take that part, and the RTL changes the rest.

The register read path. The grade's register file copies the bridge's
payload into an access register (one-hot selects, write data and the
coefficient that a read of ``CAL_G`` or ``CAL_P`` returns) while no access is
presented, and holds it while ``acc_valid`` is high. The read multiplexer and
every write then start from that register, ``clk`` to ``clk``. The payload
keeps its bound of one period, and the path into the access register has
4.714 ns, which keeps 1 ns whatever the phase of the clocks. The bridge's
``core_rdata`` follows the read data until ``ack`` rises, which takes the
path ``ack`` to ``acc_valid`` to ``answer`` to 33 enables (-0.012 ns in an
intermediate build) off the read data. Accesses keep their cycles. In all
twelve bench runs the waits for ``reg_ack`` were those of ECO 1's RTL (9
``reg_clk`` cycles at most, in the resets run, against the bound of 10), and
a trace of ``reg_ack``, ``reg_rdata`` and the output stream on every edge was
the same as ECO 1's.

The multipliers. ``cmul16`` and ``fft_cmul`` recode the data operand rather
than the late coefficient, so the product stage starts at the
partial-product selects; ``fft_twiddle8`` adds its fraction bits in its first
stage and holds their carries; the roll-off gain reduces its products to two
rows and adds them in the output stage. The four changes took 6,139 cells out
of the netlist (151,206 to 145,067), since synthesis spends less on the
shorter product stages.

The calibration loop. The accumulator stage also loads two copies of ``g``
and ``p`` for each lane, one for each of the lane's sums, so a coefficient
bit drives 12 selects in place of 96; per-lane copies alone left stage 1
between -0.16 and +0.20 ns across builds. The sample side registers one-hot
radix-4 digits and the +1 of each negative digit, so stage 1 only selects.
Stage 2 registers the error products in four parts and stage 3 adds them.
u_iq grew from 13,256 cells (T1) to 15,690, and from 529 to 969 flops.

Every change was checked with all twelve runs of the locked bench on the
grade's RTL, each ending ``BENCH PASS`` with a latency of 302 cycles, and
the grade's function checks (lock, design, bench, coverage and mutants of
the sign-off command) passed on it.

Flow changes
------------

Three findings of T1 and T2 changed the grade's flow, each behind a setting
that the released revisions leave off, so their floorplan, placement and
tree rebuild unchanged (compared on the final drop's DEF after each change):

- Placement timed every memory read as failing with ideal clocks, and every
  memory input with time that the tree's lead would take away. Placement and
  the path report now give the memories' clock pins the grade's lead of
  0.85 ns (``place_sram_lead``).
- The serpentine chains left 155 hops over 100 µm on flops' outputs. Each
  gets an ``sg13g2_buf_2`` beside its driver (``scan_hop_buffer_min``).
- The memories' tree with the flops' buffer list reached 0.73 ns of lead
  (T1's placement), and with the two largest buffers 0.86 ns (T2). With the
  grade's whole RTL the flops' tree came out faster and, under the flops'
  skew bound of 0.15 ns, the memories' tree delayed its nearer memories: lead
  0.799 ns and the lane 3 read at +0.065 ns after repair. A bound of 0.4 ns
  for the memories' tree alone gave 0.891 ns and +0.208 ns
  (``sram_tree_buffers``, ``sram_tree_skew``). Each memory is timed against
  its own clock pin, so their balance needs no tighter bound.

A lower lead costs the reads directly. On G1's placement, aimed at 0.80 ns
with an ``sg13g2_buf_4`` or an ``sg13g2_buf_1`` as the delay step, the tree
reached 0.817 and 0.762 ns of lead and setup after repair fell to +0.104 and
+0.049 ns, against +0.219 ns with no delay buffer at 0.980 ns.

Layout run G1
-------------

Run G1 took the grade's whole RTL (commit c51e732, with the settings of
commit f1ecf25) through every stage to GDS.

==============================================  ==============
figure (slow corner setup, fast corner hold)    G1
==============================================  ==============
synthesized cells, of them buffers              147,949, 2,205
synthesized cell area                           2.225 mm²
cells entering placement (scan twins)           2.512 mm²
utilization entering placement                  64.9%
zones entering, placed                          64.1%, 66.4 to
                                                66.8%
placed, ideal clocks with the memory lead       +0.379 ns, no
                                                failing endpoint
after the tree and repair: setup, hold          +0.219, +0.100
memory lead at the tree's estimate              0.980 ns
global routes, before repair: setup, hold       +0.200, +0.022
gcell edges over the adjusted capacity (all     26, 31 after
with free tracks), first route                  repair
cells added by repair on the global routes      1,376
global routes after repair: setup, hold         +0.159, +0.080
detailed routing: violations                    0
flow's extraction: setup, hold                  +0.190, +0.061
routed memory lead (``make check-clocks``)      0.890 ns
wire length                                     6.68 m
==============================================  ==============

Synthesis kept the released aim of 88% of the period for every unit: with
the RTL changes no unit needed a tighter aim, and the count stands at
147,949, within the 150,000 that the sign-off command fits here (review row
G4). The floorplan was decided at this first layout: it routed globally
without overflow and met setup and hold before detailed routing.

The sign-off run, G2
--------------------

``make REVISION=rolloff_175 signoff-revision SIGNOFF_FLAGS=--record`` on the
layout of G1 (commit f1ecf25) gave SIGNOFF PASS with 30 checks passed and
none pending. The command ran 32 min with ``-j 8``, the whole make run 38 min;
its largest process was not measured. ``runs/signoff.csv`` holds its figures.
Excerpts of its report:

::

   PASS  crossings    7 of 7 items passed, 250 s
   PASS  slack        36 of 36 items passed, 459 s
   PASS  frozen       4 of 4 items passed, 605 s
   PASS  lvs          11 of 11 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  mutants      2 of 2 items passed, 1739 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS coypu_demod_rolloff_175: 30 passed; not applicable: rebuilt, levels, faults, record

================================  =================  =================
figure                            ECO 1 (E2)         speed grade (G2)
================================  =================  =================
``clk`` period                    6.25 ns            5.714 ns
setup, clk, slow corner           +0.029 ns          +0.121 ns
hold, fast corner                 +0.097 ns          +0.092 ns
scan shift setup, slow            +6.034 ns          +6.132 ns
placed cells                      167,423            168,708
cell area as placed               2.597 mm²          2.698 mm²
wire length                       6.67 m             6.68 m
static drop, VDD and VSS          0.16%, 0.17%       0.23%, 0.20%
power, typical, roll-off          396.6 mW           440.1 mW
clock skew at the flops           0.166 ns           0.209 ns
memory lead (routed)              0.367 ns           0.890 ns
router markers, deck markers      0, 0               0, 0
coverage, lines and branches      100%, 99.8%        100%, 99.8%
mutants, all and control          100%, 85%          100%, 85%
latency, cycles per A-line        302, 128           302, 128
================================  =================  =================

The worst setup path is in the transform's exchange, from the phase counter
``u_fft.u_exchange_phase.count[5]`` to the twiddle multiplier's first stage
``u_fft.u_exchange.g_twiddle[1].u_cmul.held_w_difference[3]`` (+0.121 ns);
the flow's extraction had it at +0.19 ns. The frozen check compared the
outline, ports, pin shapes and pin order with the final drop's routed DEF of
release 1.0, and ``scripts/compare_macros.py`` finds every memory at the
final drop's place and orientation. Power rose with the clock by 11%, and the
drop is a tenth of the 2% limit.

The project's own checks then passed on the same layout: the reset X-check
on the RTL, the synthesized and the routed netlist; the chain trace and shift
through all 16 chains, the spare flops among them; the clock-gating check
with its three mutants caught; the clock targets at both corners (memory
lead 0.890 ns within 0.7 to 0.9 ns, skew 0.209 ns, every port register
within its bound); the floorplan check (47 items on the placed layout, every
zone under its ceiling, every placed cell within 249 µm of a spare cluster);
the unit benches against ECO 1's modules and their nine faults; and the
routed netlist's equivalence with the grade's RTL. Flat timing first failed
in this make run, by exactly 0.536 ns of setup, because it read the released
functional constraints by the mode's name; the timing models had the same
fault and came out at 6.25 ns. Both now read the configuration's constraints
(commit b69e92c), and flat timing then agreed with G2 within 0.020 ns in all
four mode and corner pairs, with the models at 5.714 ns.

Mutants 94, 100 and 104 survived the bench. 94 and 100 hold the window's and
the phase correction's clock gate open while the block is idle, which the
bench cannot see from the ports, and ``make check-gating`` catches them (as
for the released revisions). 104 leaves the grade's ``u_regs.wait_window``
without its reset: the bench starts every flop at 0, so it passes. The new
test ``make check-grade-power-up`` runs the bench's register run from random
power-up states; the grade passes it from four seeds, and it catches the
mutant from seed 2 (``ID read 0x00000000``).

The kit's extra DRC rules, run X7
---------------------------------

Run X7 ran the drc check alone with the kit's extra rules on G2's GDS,
outside CI and ``make signoff`` (``signoff run
signoff/coypu_demod_rolloff_175_extra_rules.toml --only drc -j 4``, commit
f31c826, the GDS unchanged since G2). It passed all 3 items in 1 h 29 min
(5,354 s) with no marker that the command counts:

::

   PASS  drc          3 of 3 items passed, 5354 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Its wells report holds the same 516 NW.b1 items as the released layouts'
runs X4 to X6: the phase memories stand back to back at the final drop's
place, and the checked GDS keeps their n-well strips without taps in its
black-box form of the memories (``runs/release_1_2.rst`` gives the
diagnosis). Its other reports hold no item.

What is open
------------

- Nothing of release 1.3 is open: ``release_1_3.rst`` records the fresh
  clone's ``make signoff`` of all five configurations (the grade's G3 gave
  G2's figures), ``make handoff`` with the grade's views, and its release
  run L10.
- Of sign-off's RTL-to-layout compare points, 1,571 of 63,132 rest on random
  cycles rather than a proof (G3); ``release_1_3.rst`` lists where.
- The routed memory lead of 0.890 ns stands 0.010 ns under the top of its
  window. Aimed lower, the tree cost the memory reads more than that (see
  the flow changes above), so the aim stays.
- Density is unchecked, since the block carries no fill, and the memories
  are black boxes to DRC and LVS, as in the released configurations.

