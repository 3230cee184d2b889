ECO 1 of the final drop
=======================

ECO 1 makes every ``ROLLOFF_CURVE`` register of the final drop reset to the
unity curve (``BASE`` = 16384, ``SLOPE`` = 0) in place of 0, and the ``ID``
register read 0x434F_4403. It was taken as a functional ECO on the final
drop's routed database of release 1.0 (commit 76f11f8): the released sources,
scripts and layouts stay as they are, the change is a set of patches in
``eco/``, and ``flow/eco1.tcl`` is the stage that changes the layout.

The cone
--------

Synthesis of the patched RTL holds a register that resets to 1 the way it
already holds the 11 such registers of release 1.0. The kit's flops have a
clear pin only, so the register is an ``sg13g2_dfrbpq_1`` that resets to 0
and stores the complement. Its name carries the reset value
(``u_regs.rolloff_curve[14]$_DFFE_PP1P_`` in place of ``..._PP0P_``), an
inverter behind Q gives the true value to the register's readers, and the D
cone computes the complement of the next state.

``scripts/eco_patch.py`` compares the routed netlist of release 1.0 with that
synthesis on every register's next state and reset value, every memory input
and every output, 22,118 endpoints in all. It simulates both netlists on the
same biased random states of the registers, inputs and memory outputs, and
found 17 changed registers:

================================  ==============  ===========================
register                          change          what the script did
================================  ==============  ===========================
16 curve bits                     reset value     the register keeps its cell
``rolloff_curve[32s+14]``                         and place and holds the
                                                  complement; an inverter
                                                  behind Q drives the old Q
                                                  net for the functional
                                                  readers, and the scan input
                                                  of the next flop stays on Q
15 of them                        next state      D moves to the net ahead of
                                                  the old inverter, which
                                                  already carries the
                                                  complement; the inverter
                                                  goes
``rolloff_curve[462]``            next state      its two next-state gates are
                                                  replaced by two copied cells
``core_rdata[1]``                 next state      bit 1 of the read
                                                  multiplexer, which reads the
                                                  ID, is copied in (24 cells)
================================  ==============  ===========================

In all, 41 cells are added (16 inverters and 25 copied cells, one of which
serves both cones) and 35 removed, all ``sg13g2`` logic of the old cones left
without loads. No register, clock-tree cell or memory changes, and no cell of
the start moves. The changes are written as plain netlist commands
(``make_net``, ``connect_pin``, ``disconnect_pin``, ``make_instance``,
``delete_instance``, ``delete_net``) to
``build/coypu_demod_rolloff_eco1/eco1/changes.tcl``, with the reasoning in
``cone.txt`` beside it.

Choices of the script
---------------------

- A net of the patched netlist is replaced by a net of the routed netlist
  only when the two agree on all states of their joint support, enumerated
  in full up to 24 inputs. Random agreement is never enough: on the first
  trial, ``rolloff_curve[462]``'s new next state agreed with a release net
  on 16,384 random states but not on all 32,768 states of its support (a
  write enable of low probability), and the check on a second random state
  caught it.
- Of several equal nets, those of the cones being replaced come first,
  nearest their endpoint first, and a net already at the fanout limit of 8 is
  skipped.
- After the edits, the script compares all 22,118 endpoints of the edited
  netlist with synthesis again on a second random state, and stops if any
  differs. Sign-off's ``equiv`` and ``rtl`` checks and ``make
  equivalence-routed`` then prove the result.

Choices of the stage
--------------------

``flow/eco1.tcl`` reads the final drop's ``6_final.odb`` of release 1.0 and
notes every cell's master and place and every net's pins. It applies the
changes, starts each new cell at the mean place of the cells that it connects
to (20 rounds, so that the copied chain of the read multiplexer draws
together), and legalizes with every other cell locked; it stops if any start
cell has moved. It takes up the wires of the nets whose pins changed (86)
and routes them and the 41 new nets with the memories' Metal2 pin strips
blocked, as the route stage does, then fills the rows again. The timing ECO
(``flow/eco.tcl``), the finishing stage and the views then run unchanged on
its database. The timing ECO found nothing to repair.

Failed attempts
---------------

================  ===========================================  =====================================
attempt           what happened                                cause and fix
================  ===========================================  =====================================
A1, uniform       16 changes found, ``core_rdata[1]`` missed;  states of probability 1/2 rarely
random states     ``rolloff_curve[462]`` wrong after the       reach the ID's address; biased
                  edits                                        states, and proofs over the support
A2, registers     setup -0.025 ns at the slow corner on a      the copied read multiplexer read
found by name     ``u_iq`` path; the timing ECO then resized   ``u_iq.acc_g[13]`` at its register,
                  or added 678 cells                           1.3 mm away; equal nets of the old
                                                               cone are now preferred
A3                one reused net at fanout 9 (limit 8), so     the fanout bound, and placement that
                  the timing ECO resized or added 676 cells;   draws the copied chain together;
                  the crossing path into ``core_rdata[1]``     then +0.232 ns and nothing to repair
                  at +0.034 ns
================  ===========================================  =====================================

Slack figures in this table are the flow's own timing after routing.

Sign-off
--------

Run E1 (commit 9d413a5, ``signoff run signoff/coypu_demod_rolloff_eco1.toml
-j 8 --record`` on the layout that ``make`` builds) gave SIGNOFF PASS with 30
checks passed. The frozen check passed all 7 items against the final drop's
DEF of release 1.0, and the goals held the change to what the cones need:

================  =====  =====================================================
figure            E1     bound and reason
================  =====  =====================================================
cells_added       41     48: 16 inverters and 25 copied cells, a few left for
                         the timing ECO
cells_removed     35     35: the cells of the old cones, each listed under
                         ``frozen.except``
cells_resized     0      0
cells_moved       0      0
nets_rerouted     185    220: 86 nets whose pins changed, 41 new nets, and
                         neighbours that the router moved to make room
================  =====  =====================================================

Against the final drop of release 1.0 (run F3), every figure but one stayed
within 0.1%: hold +0.097 ns, scan shift +6.034 ns, power 396.6 mW, IR drop
0.17%, and the same clock tree (memory lead 0.367 ns, skew 0.166 ns in
``make check-clocks``). Setup slack fell from +0.340 ns to +0.029 ns, on the
register port's crossing into ``core_rdata[1]`` under its 6.25 ns
``set_max_delay``::

  4   98.7926  1.2680  1.1021  2.5214 ^ _134335_/Y (sg13g2_nor2_1)
  ...
  1   18.8549  0.5815  0.6107  5.1114 ^ eco1_cell51/Y (sg13g2_nor4_1)
  ...
                                0.0288   slack (MET)

The address decode gate ``_134335_`` of release 1.0 now also drives a copied
gate of the read multiplexer, and its load rose to 99 fF, which slows every
read path through it (``core_rdata[21]`` has +0.278 ns). A buffer at that
gate for the new load alone, or an upsized copy of the decode, would restore
the margin; ECO 1 leaves this as it is, since the path meets its bound at
sign-off with the 5% derate.

The project's own checks passed on the same layout: ``make
REVISION=rolloff_eco1 xcheck scan-routed check-gating check-clocks
check-floorplan check-eco-chains equivalence-routed``, the chains with all
18,629 flops in release 1.0's order.

Run E2, ``make signoff`` on a fresh clone of release 1.1 (commit 0ed436c),
rebuilt the same layout byte for byte and gave the same figures, with the
lock and the record compared (``release_1_1.rst``).
