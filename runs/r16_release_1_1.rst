r16: release 1.1, both grades from a clean clone
================================================

r16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty
HOME (``env -i`` with ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` only). It
builds both grades side by side, ``ogu`` at eight threads and ``ogu_fast``
at seven, each up to its pair, and then signs off the four levels and runs
every project check of both grades, the two grades side by side (five
sign-off threads and two check threads each).

A stop and its fix
------------------

The clone was taken at ``f12a4df``. Once ``ogu_fast`` had reached GDS, its
make stopped at the views, while the make of ``ogu`` went on to its pair::

   make[1]: *** No rule to make target 'build/ogu/final.odb', needed by 'build/ogu/views/ogu.lef'.  Stop.

Cause: ``flow/views.mk`` and ``flow/pair.mk`` export ``VIEWS_DB``,
``VIEWS_DIR`` and ``OGU_VIEWS`` for their recipes. ``make signoff`` runs at
``GRADE=ogu``, so the make of ``ogu_fast`` that it starts inherited release
1.0's paths and, by ``?=``, kept them. Had they existed in its makefile, the
grade's views, package, pair and checks would have read release 1.0's
database and package without an error. Fix (``320b9dd``): each grade's make,
CI's second grade and ``scripts/signoff_all.sh`` start without these
variables. The clone was fast-forwarded to ``320b9dd`` and the same command
started again. Every stage that had run was up to date by the content of its
inputs (``make[1]: Nothing to be done for 'views'`` for ``ogu``), and the run
went on with the grade's views, package and pair and then all sign-off.

Flow
----

Stage times in seconds, both grades at once on the 15 cores:

========================  =======  ============
Stage                     ``ogu``  ``ogu_fast``
========================  =======  ============
placement                 259      268
clock tree (cts, clock)   743      1,094
global route              823      905
detailed route            1,545    1,640
ECO rounds 1, 2 and 3     2,873    1,608
finish                    98       120
========================  =======  ============

Side by side the stages took up to 1.6 times as long as alone (``ogu_fast``'s
detailed route took 1,036 s in run r14).

What the run rebuilt:

- ``ogu``: every database up to ``8_clock.odb``, and ``final.def`` and
  ``final.v``, are byte-identical to run r12's. From ``9_groute.odb`` on the
  databases differ in the order of database lists, as in run r14, which they
  equal at every stage.
- ``ogu_pair``: every database (``2_floorplan.odb`` to ``final.odb``),
  ``final.def`` and ``final.v`` are byte-identical to run r12's.
- ``ogu_fast``: every database up to ``8_cts.odb``, and ``final.def`` and
  ``final.v``, are byte-identical to run r14's; ``8_clock.odb`` and later
  differ in a few hundred bytes from byte 511,264 on, in the same way. The
  package's LEF, Liberty models, netlist and pin-order file equal r14's.
- ``ogu_fast_pair``: ``final.def`` is byte-identical to run r15's kept
  attempt.

Verdicts
--------

``build/signoff/summary.txt`` of the run::

   ogu_fast                 exit 0  3210 s  SIGNOFF PASS ogu_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   ogu                      exit 0  3260 s  SIGNOFF PASS ogu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   ogu_fast_pair            exit 0  1110 s  SIGNOFF PASS ogu_fast_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
   ogu_fast_checks/pair_flat_timing exit 0    34 s
   ogu_pair                 exit 0  1158 s  SIGNOFF PASS ogu_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
   pair_flat_timing         exit 0    32 s

With ``--record`` the record check wrote each level's figures into
``runs/signoff.csv`` and compared none; ``ogu``'s and ``ogu_pair``'s rows
came out unchanged, and those of ``ogu_fast`` and ``ogu_fast_pair`` are new
(commit ``dbbe346``).

==========================  ============  ============  ============  ==============
Figure                      ``ogu``       ``ogu_pair``  ``ogu_fast``  ``ogu_fast_pair``
==========================  ============  ============  ============  ==============
period                      889 ps        889 ps        800 ps        800 ps
setup at SS                 +6.6 ps       +20.4 ps      +3.4 ps       +9.0 ps
hold at SS                  +17.4 ps      +8.7 ps       +9.8 ps       +4.6 ps
hold at TT                  +11.6 ps      +17.0 ps      +10.2 ps      +3.3 ps
hold at FF                  +5.0 ps       +12.2 ps      +0.7 ps       +1.5 ps
power at TT                 31.8 mW       63.8 mW       35.3 mW       70.8 mW
static IR drop (limit)      0.81% (1.2%)  0.77% (0.8%)  0.80% (1.1%)  0.857% (0.9%)
mutants caught              29 of 30      27 of 30      29 of 30      27 of 30
clock-pin slew at TT        42.2 ps       n/a           39.1 ps       n/a
==========================  ============  ============  ============  ==============

Project checks
--------------

=====================================  ===================================  ===================================
Check                                  ``ogu``                              ``ogu_fast``
=====================================  ===================================  ===================================
layout                                 pass, SLVT 2.65% of 44,938 cells     pass, SLVT 2.62% of 45,769 cells;
                                                                            abstract (413 pins) and pin order
                                                                            (466 lines) equal to ``ogu``'s
clock figures, SS                      skew 62.1 ps, ports 21.6 ps apart,   skew 56.7 ps, ports 19.5 ps apart,
                                       insertion up to 298.1 ps             insertion 241.4 to 298.1 ps
model comparison, two drives           worst 1.07 ps (SS)                   worst 1.12 ps (SS)
flat timing of the pair, SS            setup +6.63 ps, hold +8.14 ps        setup +3.45 ps, hold +3.90 ps
flat timing of the pair, FF            hold +5.02 ps                        hold +0.70 ps
scan flush                             8 chains, 7,088 flops                8 chains, 7,088 flops
four-state reset                       pass                                 pass
bench clocks                           489 and 321 runs pass                489 and 321 runs pass
=====================================  ===================================  ===================================

Release
-------

At ``dbbe346``, which adds only the figures above, ``make handoff RUN=r16``
and ``make handoff GRADE=ogu_fast RUN=r16`` wrote both manifests in the
clone, each naming run r16 and that commit with a clean tree. ``signoff run
--release`` then ran on each level in its own folder
(``build/signoff/release/<level>``), the four side by side:

==================  ==========================================  ========
Level               ``signoff run --release``, ``dbbe346``      Time
==================  ==========================================  ========
``ogu``             SIGNOFF PASS ogu: 29 passed                 76 min
``ogu_pair``        SIGNOFF PASS ogu_pair: 28 passed            31 min
``ogu_fast``        SIGNOFF PASS ogu_fast: 29 passed            76 min
``ogu_fast_pair``   SIGNOFF PASS ogu_fast_pair: 28 passed       30 min
==================  ==========================================  ========

Each passes one check more than in the recorded run: the record check, which
now compares the figures with ``runs/signoff.csv``. Not applicable are lock
(no locked limits in the clone), frozen, antenna and rebuilt, and
``levels`` on the macros and ``goals`` and ``faults`` on the pairs.

``signoff run --only lock`` passes on all four levels in the working
checkout (3 of 3 items each); in the clone the locked limits lie outside the
repository, so lock is not applicable there. The routed picture of the grade,
``runs/ogu_fast_routed.png``, is run r14's, whose ``final.def`` this run
repeats.

CI
--

CI (``.ci/run`` with an empty HOME) passed in 1,495 s on a clean clone of
``320b9dd``, on seven cores (``taskset -c 8-14``) beside this run's views,
pairs and the start of its sign-off.
