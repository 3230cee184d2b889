Trial netlist through placement
===============================

This record covers the first synthesis of the base revision at full size and
the placements that followed, until placed timing at the slow corner came
within 5% of the 6.25 ns period. Every figure below is from the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5% derates and 0.19 ns of setup
uncertainty in. Placement uses ideal clocks.

First synthesis and the lane count
----------------------------------

The first synthesis of all six units with all eleven memories gave these
counts (``make synth``, ``build/coypu_demod/synth/unit_area.txt``).

==========  ========  ===============  ============
unit        cells     cell area (um2)  plan (cells)
==========  ========  ===============  ============
u_iq        12,399    144,724          9k
u_window    8,214     106,218          5k
u_fft       80,913    1,309,062        52k
u_unwrap    3,004     52,800           6k
u_phase     20,881    239,176          9k
u_rolloff   522       25,520           1k
u_bridge    642       10,509           5k (with u_regs)
u_regs      984       18,670
top         553       15,936           2k
total       128,112   1,922,614        92k
==========  ========  ===============  ============

The transform holds 8,064 delay-line flops that its format fixes, and it
builds eleven general complex multipliers across its lanes and exchange. The
phase correction needs sixteen real 16 by 16 products. So the block is about
40% above the plan's estimate of cells, while its cell area of 1.92 mm2 is the
requirement's 1.9 mm2. ``LANES`` stays at 4: the specification's throughput of
one A-line every 128 cycles needs four lanes, and two lanes
would halve the multipliers but keep the delay-line flops, which leaves the
block about 25 to 30% smaller rather than 40%. Nothing was padded or cut. The
block as placed is off the planned 106,000 instances, as the figures below
show.

Placement runs
--------------

=====  ========================================================  =========  ========
run    change                                                    WNS (ns)   TNS (ns)
=====  ========================================================  =========  ========
1      first floorplan, pins free on their edges                 -1.29      -83.3
2      depth-bus pins split by lane around the phase memories    -0.58      -7.0
3      newer netlist, same scripts                               -0.57      -26.1
4      memory read capture flops held at their memory pins       -0.03      -0.04
5      roll-off room's density limit lifted before legalizing    -0.02      -0.03
6      synthesis aimed at 88% of the period                      +0.08      0.00
=====  ========================================================  =========  ========

In run 1 the pin placer put every depth-bus pin on the upper half of the east
edge. That pulled phase lanes 0 and 1 north of their memory, whose pins face
south, and timing-driven placement drew the memory read capture flops towards
their loads. The worst path ran from a phase coefficient flop through 0.29 pF
of wire (1.33 ns clock-to-output) into a product stage::

    u_phase.coef[34]$_DFF_P_/Q (sg13g2_sdfrbpq_1)     1.33    1.33 v
    ...
    u_phase.g_lane[1].u_cmul.im_lo[24]$_DFF_P_/D              6.98 v
    slack (VIOLATED)                                          -1.29

Runs 2 and 4 fixed the floorplan: the depth-bus pins leave lanes 0 and 1
below the phase spine and lanes 2 and 3 above it, and the 448 read capture
flops are placed on legal sites at their memory's pins and held there through
global placement.

Run 3 on the second netlist still missed by 0.57 ns, now on the product stages
of the phase and window multipliers (160 endpoints). Synthesis had met the
period by its own estimate and spent every spare picosecond on area, building
ripple adders there. Aiming synthesis at 88% of the period (run 6) cost 4.6%
of cell area (134,565 cells, 2.01 mm2) and left no negative slack after
placement.

Placed result
-------------

Run 6 (``make synth gds check-floorplan`` on commit 4028b73):

==============================================  =====================
figure                                          value
==============================================  =====================
cells after synthesis                           134,565 (1,713 buffers)
standard cells placed (scan, repair, scan_en)   146,295
core                                            3275.04 x 1640.52 um
aspect                                          1.996
utilization entering placement (plan's def.)    58.4%
utilization placed                              59.6%
zones west, lanes, exchange, east (placed)      62.9, 62.5, 61.9, 45.2%
placed WNS, TNS (slow, ideal clocks)            +0.08 ns, 0.00 ns
==============================================  =====================

The floorplan check (``scripts/check_floorplan.tcl``) passed 24 items entering
placement and 42 placed.

Calibration loop and memory read paths
--------------------------------------

``scripts/report_paths.tcl`` reports the worst setup path of each of the
loop's four stages and the read path of every memory. At placement the clocks
are ideal. After the clock tree (``4_cts``, propagated clocks, the memories on
their early branch) the same report reads as follows.

==================================  =============  ===========
loop stage                          placed (ns)    tree (ns)
==================================  =============  ===========
coefficient to corrected sample     +0.331         +0.307
corrected sample to error product   +0.446         +0.510
error product to four-lane sum      +1.056         +0.970
four-lane sum to coefficient        +1.138         +1.121
==================================  =============  ===========

==================================  ==============  ================  ===========
memory                              placed (ns)     clock at (ns)     tree (ns)
==================================  ==============  ================  ===========
u_fft.u_lane[0].u_delay             +0.177          1.697             +0.291
u_fft.u_lane[1].u_delay             +0.177          1.748             +0.242
u_fft.u_lane[2].u_delay             +0.177          1.680             +0.272
u_fft.u_lane[3].u_delay             +0.177          1.720             +0.205
u_phase.u_mem[0]                    +0.282          1.689             +0.389
u_phase.u_mem[1]                    +0.282          1.691             +0.357
u_unwrap.u_bank[0]                  +0.177          1.692             +0.299
u_unwrap.u_bank[1]                  +0.172          1.692             +0.297
u_unwrap.u_bank[2]                  +0.177          1.670             +0.312
u_unwrap.u_bank[3]                  +0.172          1.684             +0.301
u_window.u_mem                      +0.283          1.719             +0.350
==================================  ==============  ================  ===========

The flops' mean clock arrival after the tree is 2.091 ns, so the memories'
branch leads it by 0.34 to 0.42 ns.

What was not checked here: hold (judged after the tree), the shift mode, and
routing; the following records cover them.
