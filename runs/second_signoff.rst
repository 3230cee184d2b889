Second whole sign-off of the base revision
==========================================

Run S3 is the whole ``signoff run signoff/coypu_demod.toml -j 8 --record`` of
commit 7df7c8f, on the layout that the flow built from that commit (run R3).
It took 46 minutes and ended::

    SIGNOFF PASS coypu_demod: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The base revision is signed off at its targets by this run. ``record`` is not
applicable because the run wrote ``runs/signoff.csv`` rather than comparing
with it; later runs compare with that file.

What changed since S1
---------------------

S1 failed crossings, drc, electrical, sdc and record. A second run (S2, on the
layout of commit f5285c3) was stopped after 20 minutes, once it had passed
crossings and sdc and shown the last electrical miss::

    OPEN  electrical   18 of 19 items passed, 572 s
            fail port_buffers: 10 ports meet logic with no buffer or pad between:
            scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[15] and 5 more

``buffer_ports`` skips an output that case analysis holds constant, which
``scan_en`` does to every scan output in func. Six scan outputs had a buffer
from slew repair and ten had none. The stitch now places a buffer between each
scan-out gate and its port, at the port's edge (commit 4462828). S3 then ran
on that layout.

=====================  ====================================  ======================
check                  S1 (commit 7f0a99f)                   S3 (commit 7df7c8f)
=====================  ====================================  ======================
crossings              2,074 crossings without an entry      pass, 7 of 7
drc                    2,325 M2.b, 262 NW.b1 at spine pairs  pass, 590 rules, 0
electrical             59 ports without a buffer             pass, 19 of 19
sdc                    scan ports without a func budget      pass, 21 of 21
record                 no runs/signoff.csv                   written (18 figures)
=====================  ====================================  ======================

Figures
-------

Lines of the report::

    PASS  slack        36 of 36 items passed, 587 s
    PASS  drc          3 of 3 items passed, 2616 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 2159 s
    PASS  ir           2 of 2 items passed, 2773 s
    PASS  mutants      2 of 2 items passed, 2484 s

=================================  ==============================================  ==============
figure                             S3                                              limit
=================================  ==============================================  ==============
setup slack, func slow             +0.348 ns, SRAM read into u_unwrap.captured     >= 0
hold slack, func fast              +0.121 ns                                       >= 0
setup slack, shift slow            +6.920 ns                                       >= 0
hold slack, shift fast             +0.121 ns                                       >= 0
port register skew, clk            0.065 ns (slow)                                 0.5 ns
clock slew (typical)               56.9 ps                                         150 ps
static IR drop                     0.20% VDD (2.43 mV), 0.16% VSS                  2%
power (workload, typical)          400.7 mW                                        (recorded)
coverage                           100% lines, 99.8% branches                      90%, 90%
mutants                            96.7% of 30, control 85% of 20                  85%, 70%
routing                            0 opens of 152,557 nets, 0 shorts, 0 rules      0
LVS                                308,720 instances, 152,555 nets, 343 ports      clean
cells (size check)                 132,850, buffers and ties aside                 318,000
cycles per A-line, latency         128, 302 with a spread of 0                     128, 340
=================================  ==============================================  ==============

The project's own checks ran on the same layout after S3. Flat timing of the
routed netlist from sign-off's parasitics equalled sign-off's WNS and TNS in
all four mode and corner pairs (func setup +0.3483 ns and hold +0.1214 ns).
The clock check gave, at the slow corner, an insertion delay of 1.850 to
1.997 ns over 17,672 flops (skew 0.147 ns, inside the tree's 0.150 ns bound),
the memories 0.349 ns ahead of the flops' mean, port registers within 0.074 ns
of the mean and no clock cell driving more than 8 loads. The reset X-check and
the shift through all 16 chains (17,752 flops) passed on the routed netlist.

What is left unchecked
----------------------

* The kit's extra DRC rules are off (``[decks] extra_rules = false``). Their
  first deck had not ended after 100 minutes in S1.
* The drc check did not check density.
* The rtl check's equivalence is not a full proof: 1,850 of 56,729 compare
  points (in the exchange's twiddle multipliers) rest on 20,000 random cycles.
* Mutant survivors 22, 94 and 99 change only a unit's gated clock while the
  block is idle. The bench cannot observe that, since it may not reach inside
  the design, so they stay survivors in the sign-off's count. ``make
  check-gating`` watches every gate under the unchanged bench and catches all
  three from patched copies of the RTL::

      CLOCK GATING FAIL at 65.7 ns: clock_gating_tb.u_bench.dut.u_fft.u_lane[2].u_stages.u_clock_gate pulsed in core cycle 1 of an idle period
      CLOCK GATING FAIL at 65.7 ns: clock_gating_tb.u_bench.dut.u_window.u_gate pulsed in core cycle 1 of an idle period
      CLOCK GATING FAIL at 65.7 ns: clock_gating_tb.u_bench.dut.u_phase.u_gate pulsed in core cycle 1 of an idle period
      CHECK-GATING PASS: 4 clean runs, 3 mutants caught

  All three are caught while reset is held, which the check counts as idle.
  With reset left out of the idle count they are caught at 103.3 ns, just
  after its release. No mutant shows a gate that closes late after an A-line.
* Survivor 108 keeps lane 1's last phase counter running in the gaps between
  A-lines. Every accepted start resets it, its extra start pulses only restart
  the two following counters before the next window, and lane 1's own start
  output is never read, so it is equivalent at every port and register.
  (Corrected later: it is lane 1's sixth counter, not the last, and the
  counter and the two that it restarts do differ as registers, so it is
  equivalent at the ports alone. ``make check-survivor-109`` catches it.)
* The SRAM macros are black boxes to DRC and LVS, as the kit ships them.

Reproducibility and CI
----------------------

CI (``make check``) ran on a clean clone of commit da16c10 with an empty home
folder and passed in 24.8 minutes, including the clock-gating check, the
timing views and the routed equivalence. Its flow rebuilt the routed DEF
byte for byte: the SHA-256 of its ``6_final.def`` begins f03856cb, the same
as the DEF that S3 signed off.
