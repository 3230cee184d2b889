First full pass of the base revision
====================================

This record covers the first flow from the netlist to GDS and the first whole
``signoff run signoff/coypu_demod.toml`` on it, in both modes at the slow,
typical and fast corners with extracted parasitics and 5% derates.

Routing
-------

The first detailed route (run R1, on the netlist of 128,112 cells) left 1,448
router markers, 1,272 on Metal5 and 176 on Metal1, all but one on VDD and VSS.
Each Metal1-to-TopMetal1 via stack landed on Metal5 0.19 um from a Metal5
strap, against a 0.21 um rule, and the rows ran up to the sides of the spine
memories, whose Metal1 their rails shorted. Moving the Metal5 straps midway
between rails (offset 20.79 um) and keeping rows 2 um off the memories' sides
left 0 markers in run R2, in 10 s of detailed routing.

======================================  ===========  ===========
figure (flow's own extraction, R2)      before ECO   after ECO
======================================  ===========  ===========
slow corner setup WNS                   +0.279 ns    +0.279 ns
fast corner hold WNS                    +0.040 ns    +0.082 ns
router markers                          0            0
antenna violations                      0            0
======================================  ===========  ===========

The clock tree reached the flops at 2.036 to 2.131 ns (mean 2.091 ns) and
the memories' clock pins at 1.670 to 1.748 ns, 0.39 ns ahead of the flops,
as the memory read paths need. The whole flow from the netlist to the GDS
took under five minutes on eight threads.

Sign-off
--------

Run S1 (commit 7f0a99f, ``signoff run signoff/coypu_demod.toml -j 8``,
131 minutes, most of them in the kit's extra DRC rules) ended::

    SIGNOFF FAIL coypu_demod (not signed off): 25 passed; failed: crossings,
    drc, electrical, sdc, record; not applicable: frozen, rebuilt, levels, faults

Lines of the report that decided the next work::

    PASS  slack        36 of 36 items passed, 458 s
    PASS  lvs          11 of 11 items passed, 2179 s
    PASS  ir           2 of 2 items passed, 2339 s
    FAIL  crossings    1 of 2 items passed, 268 s
            fail unlisted/func: 2074 crossings with no [[crossing]] entry
    FAIL  electrical   18 of 19 items passed, 426 s
            fail port_buffers: 59 ports meet logic with no buffer or pad between
    FAIL  sdc          19 of 21 items passed, 1068 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
            [0, 0] ns against the mean clock arrival at slow_1p08V_125C (max above 0)

The DRC deck (main rules) gave 2,325 markers of M2.b and 262 of NW.b1, every
one on the centre line between x = 865 um and 3,061 um, where each spine
pair's two memories abutted back to back. The extra rules' first deck had not
ended after 100 minutes on one core and was stopped, so the drc check failed
as a crash.

=========================  ==================================  ===========
figure                     value                               limit
=========================  ==================================  ===========
setup slack, func slow     +0.180 ns                           >= 0
hold slack, func fast      +0.081 ns                           >= 0
setup slack, shift slow    +6.348 ns                           >= 0
clock skew, port skew      0.188 ns, 0.091 ns
clock slew (typical)       68.8 ps                             150 ps
static IR drop             0.22% (2.68 mV)                     2%
power (workload)           387.7 mW (macros 90.7 mW)
cycles per A-line          128                                 128
latency                    302 cycles, spread 0                340, 0
mutants                    90% of 30, control 85% of 20        85%, 70%
coverage                   99.4% lines, 98.5% branches         90%, 90%
placed cells               150,762 (synthesized 134,565)       212,000
die                        3295.2 x 1663.2 um (5.48 mm2)       7 mm2
router markers             0
=========================  ==================================  ===========

Fixes that followed
-------------------

* ``buffer_ports`` after the chains are stitched, for port_buffers
  (commit c69e3d9). The same commit gates each scan output with scan_en, since
  the four-state check of the routed netlist found 15 scan outputs unknown
  after reset.
* Crossing entries for the bridge and both reset synchronizers, and budgets
  for the scan ports in func (commit 80f96bd).
* A 2 um gap between the backs of each spine pair (commit 6043e0c).
* ``[decks] extra_rules = false``, as a release of over 10,000 cells runs.

The second whole run, S3, confirmed all four and passed. It is recorded in
``second_signoff.rst``.
