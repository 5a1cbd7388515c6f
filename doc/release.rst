Releases
========

Release 1.3
-----------

Release 1.3 holds both grades, and both pairs, on the RTL of release 1.2
(commit ``3f1c881``). It is signed off by run r19
(``runs/r19_clean_release.rst``): one ``make signoff SIGNOFF_ARGS=--release``
in a clean clone of commit ``9d71cbf`` with an empty HOME, which built both
grades and both pairs from synthesis to GDS and signed off all four levels
under the release bars, with every check of the project's own.

What changed since release 1.2:

- Both grades end with a stage ``leaf`` (``flow/leaf_split.tcl``), which gives
  the clock pins of a leaf that are over 60 ps of slew at SS a ``BUFx4`` at
  their median, fed from the leaf, and a stage ``vt`` (``flow/vt_swap.tcl``),
  which swaps cells on the paths still short of 3 ps of setup at SS to the
  next faster flavour with the same footprint and pins, timed on the last
  extraction, since no wire changes. Each writes its input unchanged where
  nothing misses. The finish stage reads the ``vt`` stage's database.
- ``ogu_fast`` takes a stage ``trim`` (``flow/trim_hold.tcl``) between them,
  which takes one hold buffer out of each west chain input with less than
  30 ps of setup at SS and more than 30 ps of hold at FF. ``ogu_fast_pair``
  times those inputs from the latest neighbour clock that it allows.
- ``make signoff`` signs off each grade as soon as it is built, beside the
  other grade's build.

In run r19 the stages did the following:

==========  ==========================================  ==================================================
Stage       ``ogu``                                     ``ogu_fast``
==========  ==========================================  ==================================================
``leaf``    no clock pin over 60 ps at SS; unchanged    3 lane-3 clock pins (75.6 ps at SS) on a new
                                                        ``BUFx4``
``trim``    not in the grade's flow                     40 hold buffers taken out of west chain inputs
``vt``      +3.5 ps at SS, no swap; unchanged           one ``OR3x2`` to SLVT, -3.0 to +4.0 ps at SS
==========  ==========================================  ==================================================

Verdicts
~~~~~~~~

==================  ==============================================================
Level               ``make signoff SIGNOFF_ARGS=--release``, run r19, ``9d71cbf``
==================  ==============================================================
``ogu``             SIGNOFF PASS, 30 checks
``ogu_pair``        SIGNOFF PASS, 29 checks
``ogu_fast``        SIGNOFF PASS, 30 checks
``ogu_fast_pair``   SIGNOFF PASS, 29 checks
==================  ==============================================================

The release run compares the project's copies of the locked limits with the
lock, and each level's main figures with ``runs/signoff.csv``: both passed at
all four levels. The layouts have the same DEF and netlist as run r17's
(``ogu``) and run r18's (``ogu_fast``), and every figure of sign-off equals
those runs', so ``runs/signoff.csv`` is unchanged.

The checks of the project's own pass on both grades in the same run. On
``ogu``: the layout (SLVT 2.58% of 44,976 cells), the clock figures (skew
70.7 ps and port registers 22.4 ps apart at SS, insertion at most 281.9 ps),
the model comparison (worst 1.11 ps at SS), the scan flush (8 chains, 7,087
flops), the four-state reset, the bench clocks (489 and 321 runs) and the
flat timing of the pair (setup +3.59 ps and hold +10.27 ps at SS, hold
+5.08 ps at FF). On ``ogu_fast``: the layout (SLVT 2.51% of 46,172 cells; abstract pins and pin
order equal to ``ogu``'s), the clock figures (skew 70.2 ps and port registers
18.2 ps apart at SS, insertion at most 289.6 ps), the model comparison
(worst 2.79 ps at SS), the scan flush, the four-state reset, the bench
clocks and the flat timing of the pair (setup +1.93 ps and hold +7.89 ps at
SS, hold +0.39 ps at FF; the link +303.7 ps of setup, +165.3 ps of hold at SS
and +70.5 ps at FF). Sign-off times the ``scan_en`` bound in shift mode: its
7,176 paths end at most 597.3 ps after the pin at SS on ``ogu`` and 581.4 ps
on ``ogu_fast``.

========================  ======================  =======================  ======================  ====================
Figure, run r19           ``ogu``                 ``ogu_pair``             ``ogu_fast``            ``ogu_fast_pair``
========================  ======================  =======================  ======================  ====================
period                    889 ps                  889 ps                   800 ps                  800 ps
setup at SS               +3.5 ps                 +13.1 ps                 +4.0 ps                 +2.3 ps
hold at SS, TT and FF     +27.0, +13.7, +5.1 ps   +11.1, +16.1, +12.5 ps   +23.6, +13.7, +5.0 ps   +8.4, +3.6, +0.7 ps
hold at FF, shift mode    +4.8 ps                 n/a                      +5.0 ps                 n/a
power at TT               31.7 mW                 63.7 mW                  35.3 mW                 70.8 mW
static IR drop (limit)    1.05% on VSS (1.2%)     0.77% on VDD (0.8%)      0.88% on VDD (1.1%)     0.86% on VDD (0.9%)
tile cycles               2,073 of 2,400          2,074 and 2,098          2,073 of 2,400          2,073 and 2,097
mutants caught            29 of 30                27 of 30                 29 of 30                27 of 30
clock-pin slew at TT      38.2 ps                 n/a                      36.0 ps                 n/a
========================  ======================  =======================  ======================  ====================

The packages are ``build/handoff/ogu`` and ``build/handoff/ogu_fast`` of run
r19. Their manifests name commit ``9d71cbf`` with a clean tree, and "run
unrecorded", since ``make signoff`` sets no run name. Their Liberty, LEF,
netlist, SDC and pin-order files equal those of runs r17 and r18; their SPEF
differs only in its date line, and their GDS only in the time stamps of its
library and structure records.

Open items
~~~~~~~~~~

- The SRAM views are characterised at the typical corner only (see the
  README), so every SRAM path's timing and every IR figure is an estimate.
- Two mutants survive (``doc/verification.rst``, Known weaknesses).

Release 1.2
-----------

Release 1.2 is ``ogu`` at 889 ps laid out again from RTL that mends one fault,
with sign-off timing the ``scan_en`` bound. It is commit ``de79638``, which adds run r17's sign-off figures to ``runs/signoff.csv``. The
speed grade ``ogu_fast`` was laid out from the same RTL in the same run, and
it is open (see Open items); release 1.1's package of the grade holds the
RTL before the mend.

What changed:

- ``rtl/ogu_sequencer.sv`` clears the evidence count on the edge at which
  send ends. The count had been cleared one cycle after the phase turned
  idle, so an evidence beat in the slot right after the status beat's slot
  was refused as a 129th beat (``ERRORS.EVIDENCE``) and lost. The
  testbench's ``test_evidence_turn`` runs as part of ``test=cases``.
- The shift modes leave ``scan_en`` free, so that sign-off times the 2,000 ps
  bound from ``scan_en`` on the final layout, and list ``test_mode`` as a
  static input in shift mode (``signoff/ogu.toml``, ``signoff/ogu_fast.toml``).
- The global-route stage runs the second repair round in a new session when
  the first round's incremental route overflows, and an ECO round that only
  swaps pins routes the swapped nets again (runs/r17_release_1_2.rst).

The release rests on run r17 (``runs/r17_release_1_2.rst``).

Verdicts
~~~~~~~~

==================  ===================================================
Level               Run r17, the steps of ``make signoff``
==================  ===================================================
``ogu``             SIGNOFF PASS, 28 checks
``ogu_pair``        SIGNOFF PASS, 27 checks
``ogu_fast``        not signed off: slack fails at SS (-3.0 ps)
``ogu_fast_pair``   not signed off
==================  ===================================================

The checks of the project's own on ``ogu`` pass in the same run: the layout
(SLVT 2.58% of 44,976 cells), the clock figures (skew 70.7 ps and port
registers 22.4 ps apart at SS, insertion at most 281.9 ps), the model
comparison (worst 1.11 ps at SS, fast drive), the scan flush (8 chains, 7,087
flops), the four-state reset, the bench clocks (489 and 321 runs) and the
flat timing of the pair (setup +3.59 ps and hold +10.27 ps at SS, hold +5.08 ps at FF; the link +340.8 ps of setup, +175.7 ps of hold at SS and +75.0 ps at FF). Sign-off times the ``scan_en`` bound in
shift mode: its 7,176 paths end at most 597.3 ps after the pin at SS, with
+1,402.7 ps of slack.

``runs/signoff.csv`` holds run r17's figures of ``ogu`` and ``ogu_pair``, and
release 1.1's (run r16) of ``ogu_fast`` and ``ogu_fast_pair``. The package of
release 1.2 is ``build/handoff/ogu`` of run r17. Its manifest names commit
``6f07197``, at which the clone built it, with a clean tree, and no run name,
because ``make signoff`` sets none. The later commits change the ECO and
finish scripts only in paths that none of ``ogu``'s rounds takes (see Open
items).

Open items
~~~~~~~~~~

- ``ogu_fast`` misses setup at SS by 3.0 ps on six endpoints in run r17's
  sign-off (``u_egress`` entry registers and clock-gate enables, from
  ``u_datapath.g_lane[3].u_lane.hold``). Its last two ECO rounds met those
  paths on the wire load models of the ECO's repair by swapping the pins of
  two cells, and the extraction of the rerouted nets read -9.0 ps after the
  third round and -3.0 ps after the fourth. The grade's views, package and
  pair were built on that layout, but the pair and the grade's own checks
  were not signed off, and the grade has no release on the current RTL.
- A clean rebuild at the release commit has not been run. The ECO stages of
  ``ogu`` and the first two of ``ogu_fast`` were kept from before
  ``3c6212e``, whose change to ``flow/eco.tcl`` runs only in a round that
  changes no cell; their stamps were rewritten for it (run record, section
  Sign-off of the first layouts).
- ``signoff run --release`` was not run on release 1.2.

Release 1.1
-----------

Release 1.1 adds the speed grade ``ogu_fast``: the RTL of release 1.0
(commit ``527f125``) hardened for a ``core_clk`` of 800 ps (1.25 GHz) at SS,
0.63 V, 100 C with 5% OCV, as a drop-in for the slot of ``ogu`` with the same
outline, abstract pins, pin-order file and M7 supply straps. Release 1.0.1's
``ogu`` and ``ogu_pair`` build and sign off unchanged beside it. It is commit
``dbbe346``, whose only change after ``320b9dd`` is the run's sign-off
figures (``runs/signoff.csv``); the commits after it change documents and
run records, and no input of the flow or of sign-off.

The release rests on run r16, ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone with an empty HOME (``runs/r16_release_1_1.rst``). It built both
grades side by side, each at its pinned thread count (eight for ``ogu``,
seven for ``ogu_fast``), and signed off the four levels, the two grades side
by side. The clone was taken at ``f12a4df``; the run stopped at the views of
``ogu_fast`` on a fault of ``make signoff`` itself, which ``320b9dd`` fixes,
and the same command then went on from the databases it had written.

Verdicts
~~~~~~~~

==================  ================================  =========================================
Level               ``make signoff``, run r16         ``signoff run --release``, ``dbbe346``
==================  ================================  =========================================
``ogu``             SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``ogu_pair``        SIGNOFF PASS, 27 checks           SIGNOFF PASS, 28 checks
``ogu_fast``        SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``ogu_fast_pair``   SIGNOFF PASS, 27 checks           SIGNOFF PASS, 28 checks
==================  ================================  =========================================

With ``--release`` the record check runs too and compares each level's
figures with ``runs/signoff.csv``, which is the one check more on each level.
``signoff run --only lock`` passes on all four levels in the working checkout
(3 of 3 items each). Release 1.0's levels come out of run r16 with run r12's
figures: the macro's
``final.def`` and ``final.v`` and every database of the pair are
byte-identical to r12's. The grade's figures:

=============================  =====================  =====================
Figure, run r16                ``ogu_fast``           ``ogu_fast_pair``
=============================  =====================  =====================
setup at SS                    +3.4 ps                +9.0 ps
hold at SS, TT and FF          +9.8, +10.2, +0.7 ps   +4.6, +3.3, +1.5 ps
power at TT                    35.3 mW                70.8 mW
static IR drop (limit)         0.80% (1.1%)           0.857% (0.9%)
tile cycles at 0.800 ns        2,073 of 2,400         2,073 and 2,097
mutants caught                 29 of 30               27 of 30
SLVT cells                     2.62% of 45,769        n/a
=============================  =====================  =====================

The checks of the project's own, in the same run r16:

=====================================  =============================================
Check                                  ``ogu_fast`` (``ogu`` as in run r12)
=====================================  =============================================
layout (outline, pins, supplies, Vt,   pass, SLVT 2.62% of 45,769 cells; abstract
abstract and pin order against 1.0)    (413 pins) and pin order (466 lines) equal
clock figures at SS, TT and FF         pass, skew 56.7 ps and port registers 19.5 ps
                                       apart at SS, insertion at most 298.1 ps
model comparison, two drives           pass, worst 1.12 ps (SS, fast drive)
flat timing of the pair                pass, setup +3.45 ps and hold +3.90 ps at SS,
                                       hold +0.70 ps at FF
scan flush                             pass, 8 chains, 7,088 flops
four-state reset                       pass
bench clocks                           pass, 489 and 321 runs
=====================================  =============================================

What changed for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The grade is the make variable ``GRADE=ogu_fast`` of the same flow
  scripts, with its own constraints (800 ps, ``west_*`` at 480 ps,
  ``east_*`` at 440 ps), thread count, build folders and package.
- Its ECO closes the chain port registers by resizing their leaf clock
  buffers, and pads inputs whose FF hold falls short (``flow/eco.tcl``, run
  r14). Release 1.0's ECO keeps its steps.
- Its pair ``ogu_fast_pair`` gives each corner least input delays of its own
  and reads them in a mode a corner (run r15).
- ``make signoff`` builds and signs off both grades, and the layout check
  holds the grade's abstract pins and pin-order file to release 1.0's
  package.

Package
~~~~~~~

``make handoff GRADE=ogu_fast RUN=r16`` wrote the grade's package into
``build/handoff/ogu_fast`` from the final database of run r16. Its manifest
names the run and commit ``dbbe346`` with a clean tree.

====================  ===========================  ====================
File                  Contents                     SHA-256, first 16
====================  ===========================  ====================
``ogu.gds``           routed macro                 ``3821a2f1b8e8d6be``
``ogu.lef``           abstract                     ``94e5a50faf36ea80``
``ogu_ss.lib``        late model at SS             ``842969e643f0bb4f``
``ogu_tt.lib``        late model at TT             ``9b6839bd42ebc268``
``ogu_ff.lib``        late model at FF             ``507094e4cd12a6ee``
``ogu_ss_early.lib``  early model at SS            ``2da11d88f89fa104``
``ogu_tt_early.lib``  early model at TT            ``d746b1e8f0bc3a78``
``ogu_ff_early.lib``  early model at FF            ``1eafa823a85f798c``
``ogu.v``             final netlist                ``baff2a709a9f08f0``
``ogu.spef``          extraction                   ``b46a46abb95fdea2``
``ogu_func.sdc``      functional constraints       ``2d40ab28071a5cc7``
``ogu_shift.sdc``     scan shift constraints       ``cb4d9865c47387be``
``ogu.pins``          pin order and supply straps  ``3e41d1b0e569ed3d``
====================  ===========================  ====================

The LEF differs from release 1.0's only in the lower edge of its 13
obstructions (the six threshold layers and M1 to M7), which lies at 0.133 um
above the south edge instead of 0.175 um; its outline and every pin are equal,
and the pin-order file is the same file. The layout check compares the
outline and the pins, not the obstructions. ``make handoff RUN=r16`` wrote release
1.0's package in the same run: its LEF, Liberty models, netlist and pin-order
file are release 1.0's files. Its GDS carries the time of writing, its SPEF
the date, and its two SDC files list two SRAM derates in the other order.

:doc:`integration`, section Speed grade ``ogu_fast``, gives what differs
between the grades and what does not.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of release 1.0 below stand for both grades. The grade adds these:

- Setup at SS inside the macro is +3.4 ps and hold at FF +0.7 ps, and the flat
  pair reads the same figures, so the grade keeps less margin than release
  1.0 for a chip that times it flat.
- The pair meets hold at FF with +1.5 ps on the models, at the FF least
  delays of release 1.0; a chip that drives ``scan_in[0..6]`` of the westmost
  instance earlier than 170 ps after its clock pin at FF must pad it.
- The sign-off configuration holds a port to one least input delay at every
  corner, so ``signoff/ogu_fast_pair.toml`` states the SS figures (0.32 and
  0.26 ns), and sign-off's port check does not hold the FF and TT figures,
  which stand in the constraints alone.
- Release 1.0's ``final.odb`` and the grade's differ from earlier builds in a
  few hundred to about 1,400 bytes from ``8_clock.odb`` or ``9_groute.odb``
  on, in the order of database lists, while their DEF and netlist are
  identical. The cause was not traced.
- The grade's abstract blocks M1 to M7 from 0.133 um above the south edge,
  release 1.0's from 0.175 um, so the free strip along the south edge is
  42 nm narrower. Nothing of the pair's floorplan uses that strip, and the
  layout check does not compare obstructions.
- OpenROAD's ``find_timing_paths -path_delay max`` crashed inside the
  grade's ECO session; the ECO reads pin slacks instead. Not traced.

Open items
~~~~~~~~~~

None. Every target of the specification is met for both grades in run r16,
and the release bars pass on all four levels.

Release 1.0.1
-------------

Release 1.0.1 keeps the layout of release 1.0 and changes the testbenches and
CI. It is commit ``ac6c0b5``, whose commits after ``5eb1ae5`` change only
the run record and documents.

- Both testbenches take the ``ctrl_clk`` period from ``+ctrl_period_ns``
  (1.778 ns by default) instead of deriving it as twice the ``core_clk``
  period, and ``+ctrl_phase_ns`` can fix its phase. Resets, snapshot waits
  and watchdogs count cycles of both clocks, so every test holds at any ratio
  and where the edges of the two clocks meet.
- A new ``drift`` test in each testbench rotates resets, applies and snapshots
  until the phase has moved through two ``core_clk`` periods. The sign-off
  runs add ``drift`` at a ``ctrl_clk`` of 1.779 ns and a run at a ``core_clk``
  of 0.800 ns on each level. ``make bench-clocks`` runs every test of both
  testbenches at fourteen clock settings.
- CI runs the early sign-off of ``ogu_pair`` as well, on a netlist with each
  macro as a black box.
- :doc:`interface` states that an apply is judged in the cycle after it is
  taken, which a ``STATUS`` read in that cycle shows.

The release rests on run r13, ``make signoff`` at commit ``5eb1ae5`` on a copy
of run r12's build (``runs/r13_release_1_0_1.rst``). No stage of either flow
ran again, and both ``final.odb`` files are r12's.

=============  ================================  ==========================================
Level          ``make signoff``, run r13         ``signoff run --release``, ``ac6c0b5``
=============  ================================  ==========================================
``ogu``        SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``ogu_pair``   SIGNOFF PASS, 27 checks           SIGNOFF PASS, 28 checks
=============  ================================  ==========================================

Every figure of release 1.0 stands, and the checks of the project's own pass
in run r13 with r12's figures. The pair catches one mutant more (27 of 30).
With ``--release`` the record check runs too, which is the one check more.
The package of release 1.0.1 is written by ``make handoff RUN=r13`` from the
same ``final.odb``. Its files are those of release 1.0, listed below, except
``ogu.spef``, whose ``*DATE`` line holds the time of writing, and the
manifest. CI passed in 1,276 s on a clean clone of ``31749af`` on an idle
machine.

The weaknesses of release 1.0 below still stand, and one is added. No
drifting run is arranged to put a change of ``ctrl_rst_n`` exactly on a
``ctrl_clk`` edge. The fixed phases of ``make bench-clocks`` put the edges of
the two clocks on each other and on the drive points for whole runs at 2:1,
and the drift visits every phase in steps of 1 ps. Nothing is open.

Release 1.0
-----------

Release 1.0 of HORTENSIA-OGU is the hard ASAP7 macro ``ogu`` at a 1.125 GHz
core clock, with its hand-off package and the abutted pair ``ogu_pair`` that
proves the package. It is commit ``f199836``. The release rests on run r12,
``make signoff`` from a clean clone with an empty HOME at commit ``f65803d``
(see ``runs/r12_release_candidate.rst``), which took 6,817 s at eight
threads. Commit ``f199836`` adds only the
run's sign-off figures (``runs/signoff.csv``) and removes the list of open
items, which had no row left that failed. The commits after it change
documents, run records, the layout picture and a make target for that
picture, and no input of the flow or of sign-off.

Verdicts
~~~~~~~~

=============  ================================  =====================================
Level          ``make signoff``, run r12         ``signoff run --release``, ``f199836``
=============  ================================  =====================================
``ogu``        SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
``ogu_pair``   SIGNOFF PASS, 27 checks           SIGNOFF PASS, 28 checks
=============  ================================  =====================================

With ``--release`` the record check runs too (18 of 18 items on each level),
which is the one check more. The checks that are not applicable are the same
in both runs: lock (the limits lie outside the clone), frozen (nothing is
frozen), antenna (the kit has no antenna rules) and rebuilt (no rebuilt view),
and at ``ogu`` levels (no hardened block inside), at ``ogu_pair`` goals (no
goal of its own) and faults (the faults of the project's checks belong to
``ogu``).

The checks of the project's own, in the same run r12:

=====================================  =============================================
Check                                  Result
=====================================  =============================================
layout (outline, pins, supplies, Vt)   pass, SLVT 2.65% of 44,938 cells
clock figures at SS, TT and FF         pass, skew 62.1 ps and port registers 21.6 ps
                                       apart at SS, insertion at most 298.1 ps
model comparison, two drives           pass, worst 1.07 ps (SS, fast drive)
flat timing of the pair                pass, hold +8.14 ps at SS and +5.02 ps at FF,
                                       setup +6.63 ps at SS
scan flush                             pass, 8 chains, 7,088 flops
four-state reset                       pass
=====================================  =============================================

``signoff run --only lock`` passes on both levels in the working checkout
(2 of 2 items each). In a clone the lock check is not applicable, because the
locked limits lie outside the repository.

Package
~~~~~~~

``make handoff RUN=r12`` wrote the package into ``build/handoff/ogu`` from the
final database of run r12 (``final.odb``, SHA-256 ``2a36732e...``). Its
manifest names the run and commit ``f199836`` with a clean tree.

====================  ===========================  ====================
File                  Contents                     SHA-256, first 16
====================  ===========================  ====================
``ogu.gds``           routed macro                 ``7f67727a7aeedfe2``
``ogu.lef``           abstract                     ``b0061123b5613bdd``
``ogu_ss.lib``        late model at SS             ``16110151280be92b``
``ogu_tt.lib``        late model at TT             ``84c34465b821ca84``
``ogu_ff.lib``        late model at FF             ``1e6823546e3d5f13``
``ogu_ss_early.lib``  early model at SS            ``9de54b020312b3a2``
``ogu_tt_early.lib``  early model at TT            ``20d8638412c083bb``
``ogu_ff_early.lib``  early model at FF            ``3fd61024125afc90``
``ogu.v``             final netlist                ``6909f4a2ec64928c``
``ogu.spef``          extraction                   ``1f46fbb3890e2ba6``
``ogu_func.sdc``      functional constraints       ``f6a9fe91a51c4fb5``
``ogu_shift.sdc``     scan shift constraints       ``25150936eec6ce80``
``ogu.pins``          pin order and supply straps  ``3e41d1b0e569ed3d``
====================  ===========================  ====================

A rebuild from the same commit repeats every file but the GDS, whose library
and structure headers carry the time of writing. :doc:`integration` tells you
how to use the package.

Known weaknesses
~~~~~~~~~~~~~~~~

None of these hides a miss, and no target was relaxed for any of them.

- Two mutants survive, and the ports cannot show either of them. With the
  select of particle SRAM 3 stuck at 1, the SRAM makes extra reads while its
  gated clock runs during a core reset, and the next real read overwrites
  their data before anything uses it. With the read-select condition of
  ``lane_read_sram`` inverted, the register is only ever loaded with the
  lane's own SRAM number at four lanes, so the mutant differs only from a
  power-up state in which lane 3's register does not already hold 3.
- The step of a lane to its next particle SRAM (the ``next_sram_loaded``
  branch of ``ogu_predict_lane``) is reached only at two or three lanes, so no
  run at four lanes covers it.
- The throughput figure (2,073 of 2,400 cycles) rests on one workload tile.
- The SRAM views exist at the typical corner only and have no layout. Every
  timing figure at SS and FF through an SRAM, the SS and FF models, the power
  and the IR drop are therefore estimates, and the GDS holds each SRAM as an
  empty cell.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
- The models' tables reach 80 ps at the clock pins and 160 ps at the data
  pins. A slower edge is extrapolated. Their clock tree paths state the
  arrival from an ideal edge.
- The pair's hold repair relies on a 20 ps margin on its global routes, which
  read hold 9.5 ps better than the extraction. The pair leaves +8.7 ps at SS
  on the models and +8.1 ps flat.
- Hold at FF inside the macro is +5.0 ps, and setup at SS +6.6 ps. The flat
  pair reads the same figures, so the macro keeps no more margin than that for
  a chip that times it flat.

Open items
~~~~~~~~~~

None. Every target of the specification is met in run r12, and the release
bars pass on both levels.
