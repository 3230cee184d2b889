Both revisions at sign-off
==========================

The final drop adds the roll-off unit (``rtl/rolloff.sv``), its registers and
a revision package that the file list selects. The base revision's RTL took
the same package, which moved its roll-off slot cells from ``u_rolloff.*`` to
``u_rolloff.u_delay.*`` and changed nothing else: 134,565 cells and
2,007,519 um2 as before. Both revisions now come from one flow, which sizes
the floorplan from the base's signed-off cell area by zone and places the
pins from ``flow/pin_order.tcl``, written from the base's routed DEF.

Runs
----

S4 is the whole ``signoff run signoff/coypu_demod.toml -j 8 --record`` of the
base at commit 8b07ae9 (its DEF hash begins edaa5c0a). It ended SIGNOFF PASS,
29 checks passed, with every figure equal to S3's. The bench then changed for
the final drop (the revision is read from ``ID`` at run time), so the checks
that run it were repeated on the base at commit 964c147 as B4
(``--only lock,design,bench,coverage,mutants,gatesim,power --record``): all
seven passed, and mutants now catch 30 of 30 (survivor 22 is caught).

F1 is the whole ``signoff run signoff/coypu_demod_rolloff.toml -j 8 --record``
of the final drop at commit 964c147. It ended::

    SIGNOFF FAIL coypu_demod_rolloff (not signed off): 28 passed; failed: drc;
    not applicable: frozen, rebuilt, levels, faults, record

    FAIL  drc          3 of 4 items passed, 2916 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
            at (1243.49, 693.97) in coypu_demod

The marker is a 0.175 um gap between two Metal2 shapes on the bottom edge of
``u_fft.u_lane[1].u_delay.u_macro`` (R0 at 865.44, 693.63), where the
memory's pins are. The router's checker reported no violation, since it works
from the memory's LEF abstract. The next step is an ECO stage that reroutes
the net on that pin, followed by the drc check. The item stands in
``signoff/pending``, and the final drop is not signed off.

=================================  ===================  =====================  ==============
figure                             base (S4, B4)        final drop (F1)        limit
=================================  ===================  =====================  ==============
setup slack, func slow             +0.348 ns            +0.222 ns              >= 0
hold slack, func fast              +0.121 ns            +0.097 ns              >= 0
setup slack, shift slow            +6.920 ns            +5.712 ns              >= 0
static IR drop, VDD and VSS        0.20%, 0.16%         0.16%, 0.15%           2%
power (typical corner)             400.7 mW, workload   395.8 mW, roll-off     (recorded)
cells synthesized, placed          134,565, 151,697     149,419, 166,432       212,000 planned
cell area as placed                2.408 mm2            2.582 mm2
utilization entering placement     58.5%                63.2%                  58%, 63%
coverage, lines and branches       100%, 99.8%          100%, 99.8%            90%, 90%
mutants, all and control           100%, 85%            100%, 85%              85%, 70%
cycles per A-line, latency         128, 302             128, 302               128, 340
kit DRC deck (main rules)          0                    1 (M2.b)               0
LVS, routing                       clean                clean                  clean
=================================  ===================  =====================  ==============

In F1 the three western zones stood at 67.5% entering placement and 63.7% to
64.6% once placed, with the east zone, which holds the roll-off, at 47.2% and
63.4%. The floorplan check's bounds for the final drop stand as far above its
63% target as the base's stand above 58% (71% entering, 80% per zone placed).
The roll-off added 8.5% of cell area, against the plan's 8%.

Checks outside sign-off
-----------------------

On the base after S4: flat timing equalled sign-off in all four mode and
corner pairs, and the clock check passed (skew 0.147 ns, memory lead
0.349 ns). On both revisions the reset X-check, the shift through all 16
chains (17,752 and 18,629 flops) and the clock-gating check passed.
``scripts/compare_revisions.py`` found the final drop's die, 341 signal pins
in order and 11 macros equal to the base's. (Sign-off's frozen check has since
taken over the die and pins, and the script is now
``scripts/compare_macros.py``, which compares the memories alone.) Flat timing and the clock check
were not run on the final drop.

CI (``make check``, both revisions side by side) passed on a clean clone of
commit f9e8cec with an empty home folder in 22.3 minutes. It rebuilt both
routed DEF files byte for byte: the base's SHA-256 begins edaa5c0a, as in S4,
and the final drop's begins e5ba87d8, as in F1.
