=========================
Coypu-DEMOD Design Review
=========================

Before design work started, the plan was reviewed by engineers who had no part
in it and who received only the requirements and the plan. They worked
concrete cases through it by reading and arithmetic and reported only faults
that they could show. Rows R1 to R10 come from that review, and rows R11 to
R14 from a second reading of the plan. Every fix is in the *Coypu-DEMOD
Specification* and the *Coypu-DEMOD Interface*. Testbench runs are named by the
testbench's ``+test=`` argument, and a later change to the architecture gets
the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With A-lines back to back a single-port table has no free cycle, so a
       register access to it waited for ever. ``reg_ack`` never came, and the
       port hung because clearing ``CTRL.ENABLE`` needs another transfer.
       After a register-side reset the stale write completed later, and its
       ``ack`` was taken for the next read.
     - high
     - Table writes are posted into a one-word buffer and acknowledged at
       once, with ``STATUS.TABLE_BUSY``. A write into a full buffer is dropped
       and sets ``ERROR.TABLE_DROP``. Table reads are served only with the
       stream disabled and idle and otherwise return a busy code. The core
       drops an access whose request falls before it is performed.
     - Testbench run ``tables``, with posted writes under gapped and
       back-to-back traffic, ``STATUS`` and ``CTRL`` accesses in between, a
       dropped write, refused reads and a register-side reset with a word
       pending. Every run checks each access against the acknowledge bound.
   * - R2
     - Each unit sampled the page selects and the fold offset at its own
       A-line start, up to 290 cycles apart, so a ``CTRL`` write mixed old and
       new tables in one or two A-lines. A page reload could also change a
       page under an A-line that still read it.
     - high
     - The settings are captured once at the accepted start and travel with
       the start flag as a tag. The ``*_IN_USE`` status bits show when the
       last A-line that uses a page has left its unit.
     - Testbench run ``settings``, with page and fold-offset writes in every
       phase of an A-line and each output A-line compared with the model for
       one set of settings.
   * - R3
     - A restarted counter cut the unwrap's reads short. With a gap of 20
       cycles the next start restarted the reads, so twenty depth groups of
       the earlier A-line were repeated and twenty were lost.
     - medium
     - The read sequence is started by its own delayed start and always runs
       128 cycles. Delay-line pointers run freely.
     - Testbench run ``gaps``, with gaps of 0, 1, 20, 64, 127, 128 and 129
       cycles and every gap from 0 to 160.
   * - R4
     - Phase correction sat before the unwrap and read its table per folded
       bin, so a table held for one fold offset only. An offset of 100 moves
       every entry.
     - medium
     - Phase correction follows the unwrap and is indexed by depth. The phase
       memories move to the east end.
     - Testbench run ``fold``, with one phase table under fold offsets 0, 100
       and 3.
   * - R5
     - ``out_valid`` copied the delayed ``in_valid``. A hole at input beat 37
       removed output beat 37 (depths 148 to 151), which holds valid data, so
       the east side counted 127 beats and misframed the next A-line.
     - high
     - An output frame raises ``out_valid`` for exactly 128 beats of every
       accepted A-line. Holes are only flagged and counted.
     - Testbench run ``holes``, with holes at beats 0, 5, 37 and 127,
       misplaced starts and stray beats, every output A-line 128 beats long.
   * - R6
     - The calibration loop's error-product stage (pre-add, multiply and
       carry-propagate add) came to about 6.4 to 6.7 ns at the slow corner
       against a budget of 6.06 ns. The correction stage was within 0.5 ns of
       the budget, with each coefficient bit driving about 96 inputs.
     - high
     - The loop keeps its four registers with balanced boundaries. The
       samples are recoded before the loop, ``yi² - yq²`` comes from two
       squarers in one tree, the widths are as narrow as the correction range
       allows, and the four lanes' correction logic is to be placed as one
       cluster.
     - Trial placement record (planned), with placed timing of the loop's
       four stages at the slow corner in the trial netlist. Run record
       *Calibration loop in the reference model*, and testbench run
       ``calibration``.
   * - R7
     - A core reset after the core raised ``ack`` but before the register side
       sampled it either pulsed ``reg_ack`` during the reset with reset data,
       or repeated the access after the reset.
     - medium
     - The core side's ``ack`` and read data have no core reset and fall with
       the request. A performed transfer completes with its own data, and an
       unperformed one is performed after the reset. The specification gives
       the outcome in every phase of a transfer.
     - Testbench run ``resets``, with a core reset, a register-side reset and
       both together at minimum length, in mid-traffic and swept over every
       ``reg_clk`` cycle of a transfer, each followed by an access.
   * - R8
     - The first floorplan placed the lane exchange after zones of equal
       width. That left 72k of 92k cells west of it at 79 to 86% local
       utilization, with the east at about 40%.
     - high
     - Zones are sized from each unit's cell area, with about two thirds of
       the placeable area west of the exchange. The phase memories move to the
       east end.
     - Floorplan check (planned), reporting utilization per zone at the start
       of placement, judged at global route. The floorplan stage already
       reports each zone's share and cell area.
   * - R9
     - With the requirement's 1.9 mm² of cells the 58% core without halos was
       2.94 mm wide, narrower than the 2.89 mm south row with its channels.
       The fallback of a third spine pair left no room for the west and east
       zones.
     - high
     - The outline counts the halos and channels, which gives a core about
       3.06 mm wide at 1.9 mm². The fallback is gone, and the channels and the
       pin window shrink before any macro moves.
     - Outline derivation in the *Coypu-DEMOD Specification*, section "Outline".
       The floorplan stage stops when a south-row channel is narrower than
       20 µm.
   * - R10
     - Utilization counted the halos as placeable, so 58% was really 63.6%
       and the final drop's 63% was 68.7%. Sign-off's ``utilisation_pct``
       counts the macros too and read about 67%.
     - medium
     - Utilization is the standard-cell area over the core less macros, halos
       and channel blockages, measured by the project's own check and named
       as such.
     - Floorplan check (planned), in CI on the placed base and final-drop
       layouts.
   * - R11
     - The calibration loop added the error to the coefficient. That is
       positive feedback, and the imbalance grew until g saturated.
     - high
     - The update subtracts the four-lane sum.
     - Model tests ``test_calibration_converges`` and
       ``test_calibration_wrong_sign_diverges`` in ``model/test_model.py``,
       and testbench run ``calibration``.
   * - R12
     - A register-side reset during a transfer cleared the address, write flag
       and data asynchronously while the core was sampling them, so a write to
       0x24 could land at 0x04.
     - high
     - The payload registers have no reset, and they load only after the
       register side has seen ``ack`` low.
     - Testbench run ``resets``, with the reset swept over every ``reg_clk``
       cycle of a transfer.
   * - R13
     - A short gap between A-lines restarted the transform's phase counter,
       so the last stage-2 differences of the earlier A-line took wrong
       twiddles.
     - high
     - Each stage's counter is started by the start flag delayed to that
       stage and runs for 128 cycles.
     - Testbench run ``gaps``, with every gap from 0 to 160.
   * - R14
     - A roll-off curve written during streaming could mix two curves in one
       A-line.
     - medium
     - The roll-off is not built in the base. The curve may be written only
       with the roll-off disabled and no roll-off A-line in flight, which
       ``STATUS.ROLLOFF_IN_USE`` shows.
     - Testbench run ``rolloff`` on the final drop, which loads a new curve
       while A-lines without the roll-off stream and follows
       ``STATUS.ROLLOFF_IN_USE`` until the last roll-off A-line has left.

The review also found these parts sound: the macro sizes and pin edges, the pin
counts per edge, the unwrap's bank and address map with its page alternation,
the split of the transform into four lanes, the latency sum of 302 cycles
against 340, the port budgets with the port flops at the pins, the routing
capacity of the exchange gap and the grid's IR margin. The SRAM read paths
close at about +0.3 ns only with the early SRAM clock branch and at about
-0.06 ns without it.

The compact derivative
======================

Before the derivative's layout, a review worked its budgets from the
requirements and the plan's section on the compact derivative, against the
released design. Rows C1 to C4 come from that review, and their fixes are
in the specification's section on the compact derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The outline was derived at exactly 72% with no margin: 2.47 mm² of
       cells gives a 4.997 mm² die against the 5.0 mm² cap, so a synthesis
       1.2% larger or 0.02 mm² more channel blockage breaks the cap, and one
       2% smaller gives an aspect over 2.2.
     - high
     - The die cap is the target. The outline is fixed once at the
       derivative's first synthesis a little under the cap (4.970 mm², 393
       rows), and utilization is its result (72.5% in run C0).
     - The derivation in the specification from run C0; sign-off's
       ``die_area_um2`` and ``die_aspect_ratio`` goals in run C1; the
       floorplan check's utilization and outline in ``make
       REVISION=rolloff_compact check-floorplan``, in CI.
   * - C2
     - The requirements fix one outline and pin placement for both
       revisions, so the derivative, with a shorter outline and moved pins,
       had no requirement of its own.
     - high
     - The specification states the derivative's requirement: die at most
       5.0 mm², aspect 1.8 to 2.2, pins on the same edges in the same order
       with positions free, every other target unchanged. The two revisions
       keep theirs.
     - The derivative's ``[frozen]`` table keeps ``ports`` and
       ``pin_order`` against the final drop's release DEF (sign-off's frozen
       check, run C1); the floorplan check's pin edges.
   * - C3
     - The height lost is uneven: under the transform's macro stack the
       bands lose about 16% of their height against 10% in the west, so lane
       logic at 63% reaches about 75% there.
     - medium
     - Zone shares come from each zone's placeable area at the new height
       and the netlist's measured cell area, and each zone has its own
       utilization ceiling, lowest for the lanes and exchange zones.
     - The floorplan check's per-zone utilization, entering placement and
       placed, in CI (71.5% entering and 72.4 to 74.2% placed in run C0);
       the congestion picture of run C0 at global routing.
   * - C4
     - Sizing the channels inside the shared floorplan scripts would change
       the released DEF, and the south row has only about 55 µm to spare at
       3.275 mm.
     - medium
     - The channels start at the released widths and widen only on measured
       overflow (none in run C0). The derivative's outline, zones, room and
       pins are in ``flow/settings_compact.tcl``; the shared scripts take
       new branches only when those settings ask.
     - ``make check-release-hashes`` in CI and in the release run, which
       compares the released DEF and GDS with release 1.1's hashes.

The review also found sound the east edge's 130 pins at about 11.5 µm
pitch, the north pin window, the north-south routing supply against demand,
the east roll-off room, and the memories' clock lead, without which the
slowest two-port read keeps only about 0.2 ns.

The 175 MHz speed grade
=======================

Before the grade's design work, a review recomputed its budgets from the
requirements and the plan's section on the speed grade, against the released
design and the kit's SRAM views. Rows G1 to G4 come from that review, and
their fixes are in the specification's section "Speed grade".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The grade's expected 65 to 68% entry utilization fails the released
       settings, which hold any revision other than the base to 63% within
       one point. The final drop's three western zones entered at 67.5%, so
       scaled to the grade they reach about 69 to 73% against the 71% zone
       limit, and the spare cells add about 0.6 points.
     - high
     - The grade has its own settings file (``flow/settings_175.tcl``).
       Utilization entering placement is its result in the fixed core
       (64.9%), 63% stays the final drop's, the zones are sized from the
       grade's netlist with the east zone giving room westward, and each
       zone has its own ceiling.
     - The floorplan check's overall and per-zone utilization on the grade
       in CI (every zone 64.1% entering, 66.4 to 66.8% placed, run G1); the
       released DEF and GDS against their hashes in CI.
   * - G2
     - The budget started from the final drop and missed ECO 1's worst
       path: the register port's crossing into ``core_rdata[1]`` (+0.029 ns
       at 6.25 ns), held to one ``clk`` period, becomes about -0.51 ns at
       5.714 ns, and about -0.12 ns even laid out afresh.
     - high
     - The budget starts from ECO 1's figures. The crossing's and
       ``rst_n``'s bounds are 5.714 ns, and the core's read path is split by
       an access register, so that the decode and the read multiplexer each
       have a period; the path into the access register is bounded to
       4.714 ns. Accesses keep their cycles at the ports.
     - Sign-off's setup on the crossing's paths in the grade's whole runs
       (G2, and G3 and L10 of release 1.3); the locked bench's register-port runs on the grade's RTL and
       netlists; ``make check-grade-units`` (the register file and bridge
       against ECO 1's, cycle by cycle).
   * - G3
     - Spare scan flops with tied inputs fail the project's scan checks: the
       chain script flags every scan flop without a clock from a port,
       without ``scan_en``, or off the chains, and the floorplan check's
       scan coverage wants every scan flop on the 16 chains.
     - high
     - The spare scan flops are clocked from the tree, take ``scan_en`` and
       are stitched into the core chains with only their data input tied.
     - The floorplan check's scan coverage and spare-cell items on the
       grade's placed layout in CI; the chain trace and shift through all
       16 chains on its routed netlist (``make scan-routed``, on the layout
       of run G2, again in release 1.3).
   * - G4
     - The synthesized count is likely to pass about 150,000 cells: ECO 1
       has 148,134, and the trial added 5% cells when the synthesis aim was
       tightened by 12%, so the grade's 8.6% tighter aim gives about 153,500
       before any new register.
     - medium
     - Synthesis keeps the released aim of 88% of the period, and the RTL
       changes shorten the paths that failed; no unit needed a tighter aim.
     - The first synthesis of ECO 1's RTL at 5.714 ns gave 151,206 cells
       (run T1), and the grade's RTL 147,949 (run G1); the whole run's time
       and largest process are in the run record.


ECO 2 of the speed grade
========================

Before ECO 2 was made, a review worked its cases through the grade's register
file, bridge, framer, spare clusters, the ECO flow and the sign-off
configuration, from the requirements and the plan's section on ECO 2. Rows M1
to M5 come from that review, and their fixes are in the specification's
section "ECO 2 of the speed grade".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Read terms on the read data register's input, outside the register
       file's ``read_enable`` gate, return ``reg_rdata`` = 0x0000_0010 for a
       write of 0x10 to ``ERROR`` with bit 4 set, since the bit clears only at
       the end of the write's cycle, and 0x4 for a write to ``ID``. They
       also bypass the bridge's hold and clear of ``core_rdata``.
     - high
     - The terms are ``select_error & read_enable & error[4]`` into bit 4 and
       ``select_id & read_enable`` into bit 2. The netlist merges the
       multiplexer, its ``read_enable`` gate and the bridge's hold and clear
       into one cone a bit, so the terms take its read-enable net and the
       bridge's load condition and join that cone ahead of its last
       inverter.
     - ECO 2's test (a clearing write and a write to ``ID``, both returning
       0) on the patched RTL and on the routed netlist (``make
       check-eco2-test``, ``check-eco2-test-routed``); the locked bench's
       register runs on ECO 2's RTL and netlists (runs K3 and, in release
       1.4, L11); sign-off's equivalence of the routed netlist (K3, L11).
   * - M2
     - Nothing kept the reroute to the ECO's nets: ECO 1's stage rerouted
       185 nets for 127 changed ones, the router also moves clock trunks
       that the frozen clock tree item does not compare, and a ``layers``
       item on TopVia1 and TopMetal1 could never fail.
     - high
     - Only the ECO's 34 nets are routed, every other net held as special
       wiring in a scratch session, and the routes are spliced into the
       patched DEF. Two nets that the grade routes above Metal3 only gain a
       pin, keep their wires and get a branch. The router is capped at
       Metal3, the frozen ``layers`` keep Via3 to TopMetal2, and a goal
       bounds the rerouted nets by 34.
     - Sign-off's frozen check (layers, placement, base layers, clock tree)
       and its nets-rerouted goal in K3 and L11 (K2's frozen check failed
       on Via3 to Metal5, which led to K3's connections); the splice's own
       check that every other net equals the grade's; ``make check-clocks``
       on ECO 2's layout.
   * - M3
     - The ECO make chain runs the flow's repair, which adds or resizes cells
       at the grade's hold of +0.061 ns in the flow's extraction, removes and
       re-places the fill and mends antennas with diodes, so the 0-cell goals
       fail.
     - medium
     - ECO 2's stage has no repair, fill or diode step. It reports timing and
       stops on any violation and on any change of a cell's master or place.
     - Sign-off's goals of 0 cells added, removed, moved and resized in K2,
       K3 and L11; the stage stopped on a layout with one cell moved
       (``runs/eco2.rst``).
   * - M4
     - ECO 2's patches in ``eco/`` would join ECO 1's patch list, so ECO 1's
       bench would expect 0x434F_4407 and a framer patch would change three
       released netlists.
     - high
     - ECO 2's patches are in ``eco/eco2/``, applied by their own rule after
       ECO 1's, to a copy of the grade's sources.
     - ``make check-release-hashes`` (the base, the final drop, ECO 1, the
       derivative and the grade against their release hashes) in CI.
   * - M5
     - The floorplan check fails on every untied spare input and every spare
       output that drives logic, and the spare cell page would list the used
       cells as free.
     - medium
     - ``eco/eco2/spares.txt`` lists the used spares. The floorplan check
       excuses exactly those, fails on a listed spare that is not in use, and
       still fails on any other spare with an untied input or a loaded
       output. The spare page and the integration notes mark the used cells.
     - The floorplan check on ECO 2's layout, and its failure on a list
       without one used spare (``runs/eco2.rst``); ``make
       check-spare-table``.

The review also found sound that the event cannot coincide with ``accept``
and takes ``ENABLE``'s boundary, the write-1-to-clear next state with the set
winning, the register-side reset leaving the bit, the tie-high cell of each
cluster as the flops' reset, the spare clusters' reach, scan shift and the
chains, hold repair with spare buffers, latency and pins. In the grade's
layout the framer and the register file lie within 170 µm, so the second
flop that the plan allowed for a far event is not needed.
