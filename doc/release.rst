Release 1.0
===========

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
--------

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
-------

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
----------------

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
----------

None. Every target of the specification is met in run r12, and the release
bars pass on both levels.
