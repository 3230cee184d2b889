The compact derivative
======================

The compact derivative is ECO 1's netlist (the synthesis of ECO 1's patched
RTL, 148,134 cells) laid out afresh in a die of at most 5.0 mm², for a chip
that takes only the final drop. Its requirement and derivation are in the
specification's floorplan section, on the compact derivative; this record
gives the runs behind them. ``make REVISION=rolloff_compact`` builds it into
``build/coypu_demod_rolloff_compact/`` through the same stages as the
released revisions, with its own settings in ``flow/settings_compact.tcl``.

Derivation, run C0
------------------

Run C0 is the derivative's first floorplan, taken through placement, the
clock tree and global routing, and then, since it met the bar for detailed
routing, through to GDS (commit 1645f9b holds its scripts and settings).

The core keeps the released width (3275.04 µm), so the south row keeps its
2.89 mm of macros and its three channels at the released width. Measured by
``scripts/check_floorplan.tcl`` on the floorplan entering placement:

==========================================  ==============  ==============
quantity                                    final drop      derivative C0
==========================================  ==============  ==============
standard cells entering placement           2.448 mm²       2.437 mm²
macros, halos, channel blockages            1.456 mm²       1.456 mm²
core                                        3275.04 ×       3275.04 ×
                                            1640.52 µm      1485.54 µm
placeable area                              3.873 mm²       3.364 mm²
utilization entering placement              63.2%           72.5%
die                                         5.480 mm²       4.970 mm²
die aspect                                  1.98            2.185
==========================================  ==============  ==============

The outline was fixed once, at 393 rows, which puts the die at 4,969,887 µm²,
30,113 µm² under the cap. Utilization is its result. A core of 392 rows
(4.957 mm²) would have left more margin under the cap and given 72.7%; 394
rows (4.982 mm²) less margin for 72.2%. The aspect of 2.185 leaves 0.015
under the limit of 2.2; it is fixed with the outline, whatever the netlist.

The zones were sized from the netlist in hand at the new height, with the
roll-off's cells (0.170 mm²) measured apart for the east room:

=========  ================  ====================  ================
zone       final drop x      derivative C0 x       C0 entering,
           (µm, core)        (µm, core)            placed
=========  ================  ====================  ================
west       0 to 350          0 to 394              71.5%, 74.2%
lanes      350 to 2064       394 to 2113           71.5%, 72.5%
exchange   2064 to 2521      2113 to 2586          71.5%, 72.4%
east       2521 to 3275      2586 to 3275          71.5%, 73.7%
=========  ================  ====================  ================

The final drop's zones came from the base's cell shares with the roll-off
room added, so its west zone was sized for the base's west logic; the
derivative's west zone is 44 µm wider because the netlist's own west share
(15.4%) is larger. The room narrows from 223.7 µm to 207.4 µm, and the phase
spine moves 16 µm east; the lane spine moves 47 µm east to stay centred in
its zone.

Judged at each stage against the final drop's run of the same scripts:

==============================================  ==============  ==============
figure (slow corner setup, fast corner hold)    final drop      derivative C0
==============================================  ==============  ==============
placement, ideal clocks: worst setup            +0.13 ns        -0.14 ns
after the tree and repair: setup, hold          +0.298, +0.100  +0.235, +0.100
global routes, before repair: setup, hold       +0.289, -0.010  +0.294, -0.039
global routing: overflow                        none            none
gcell edges over the adjusted capacity          8               14
  (all with free tracks), first route
the same after the repair's incremental route   10              24
cells added by repair on the global routes      1,324           1,000
detailed routing: violations                    0               0
flow's extraction: setup, hold                  +0.264, +0.072  +0.370, +0.081
==============================================  ==============  ==============

The placement miss of -0.14 ns was on lane 2's third twiddle multiplier
(``u_fft.u_lane[2].u_stages.u_twiddle3.y_im``) with ideal clocks and
placement wires; the tree stage's repair closed it, and the clock tree
stayed as in the final drop (18,549 flops at 2.05 to 2.13 ns, memories
0.454 ns ahead of the flops' mean).

The congestion picture (``runs/coypu_demod_rolloff_compact_congestion.png``,
``make REVISION=rolloff_compact congestion``) shades each 7.2 µm gcell by the
global routes' demand over the tracks that the route stage's layer
adjustments leave. It counts every guide that runs across two gcells or
more, which overstates the router's own usage, so its figures compare
layouts rather than predict overflow. Against the final drop's map of the
same kind, the share of gcells at 85% or more rose from 5.4% to 7.4%, and the
highest demand from 150% to 161%. The router's own report places the 24
edges over the adjusted capacity in three spots: 14 at the east end of the
lower lane band, where it meets the exchange (core x 1977 to 2056 µm, y 406
to 449 µm), 7 at the west corners of the phase spine's halos, and 3 beside
the east pins at the height of the spine. All had free tracks and none
overflowed, so the channels stay at their released widths and no second
floorplan was needed.

The sign-off run, C1
--------------------

``make REVISION=rolloff_compact signoff-revision SIGNOFF_FLAGS=--record`` on
the layout of C0 gave SIGNOFF PASS with 30 checks passed and none pending, in
34 min of wall time with ``-j 8``; ``runs/signoff.csv`` holds its figures.
Excerpts of its report:

::

   PASS  frozen       2 of 2 items passed, 672 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  lvs          11 of 11 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1575 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS coypu_demod_rolloff_compact: 30 passed; not applicable: rebuilt, levels, faults, record

================================  =================  =================
figure                            final drop (F3)    derivative (C1)
================================  =================  =================
die                               5.480 mm², 1.98    4.970 mm², 2.185
setup, clk, slow corner           +0.340 ns          +0.415 ns
hold, fast corner                 +0.097 ns          +0.091 ns
scan shift setup, slow            +6.034 ns          +6.455 ns
placed cells                      167,417            165,434
cell area as placed               2.597 mm²          2.565 mm²
wire length                       6.67 m             6.38 m
static drop, VDD and VSS          0.16%, 0.17%       0.22%, 0.19%
power, typical, roll-off          396.6 mW           385.5 mW
clock skew at the flops           0.166 ns           0.174 ns
router markers, deck markers      0, 0               0, 0
coverage, lines and branches      100%, 99.8%        100%, 99.8%
mutants, all and control          100%, 85%          100%, 85%
================================  =================  =================

The project's own checks then passed on the same layout, in the same make
run (45 min in all, its largest process 16.1 GB): the reset X-check on RTL,
netlist and routed netlist, the chain trace and shift through all 16 chains,
the clock-gating check with its three mutants caught, flat timing within
0.020 ns of sign-off in all four mode and corner pairs, the clock targets at
both corners (memory lead 0.432 ns within 0.3 to 0.5 ns, skew 0.161 ns at
the slow corner, every port register within its bound), the floorplan check
(43 items on the placed layout, every zone under its ceiling) and the routed
netlist's equivalence with ECO 1's patched RTL.

The frozen check compared the derivative's ports and their order along each
edge with the final drop's routed DEF of release 1.0. The wire length fell by
4% with the height, and the drop rose with the rows' current density and the
fewer feed points (seven crossings a strap for VDD and VSS, against eight in
the released outline), still a tenth of the 2% limit.

The surviving mutants are ECO 1's: 94 and 99 hold a unit's clock gate open
while the block is idle, which ``make check-gating`` catches, and 109 holds
lane 1's sixth phase counter's start at 1 while the counter is idle, which
the bench does not tell apart. The bench is fixed for this release, so no
test was added for it.

What failed or stays open
-------------------------

- Nothing failed. Only one floorplan was tried: C0 met the bar for detailed
  routing at global route (no overflow, setup and hold met), so the
  channels and zones were not changed.
- Pin positions are spread by rule rather than placed for the logic: the
  east pins move up to 154 µm from their released heights. The ports'
  paths kept their budgets: the worst setup path, at +0.415 ns, is unwrap
  bank 1's memory read into its capture flop.
- The congestion picture is the project's estimate from route guides, not
  the router's own usage map.
- Sign-off's rtl check rests 2,191 of 59,360 compare points on 20,000 random
  cycles rather than a proof, as it did 2,198 for ECO 1.
- The kit's extra DRC rules, run alone on the derivative's GDS (X6,
  ``release_1_2.rst``), found no counted marker; its wells report holds the
  516 NW.b1 items at the phase spine that every configuration's holds,
  which come from the black-box form of the kit's memories in the GDS that
  the command checks (``release_1_2.rst``).
  Density is unchecked (no fill) and the SRAMs are black boxes, as in the
  released revisions.
