r19: release 1.3 signed off by one ``make signoff`` from a clean clone
=======================================================================

r19 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
``9d71cbf``, with an empty HOME (``env -i`` with ``HOME``, ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` only) and an empty build folder. It builds
both grades and both pairs from synthesis to GDS, with every ECO round and
the ``leaf``, ``trim`` and ``vt`` stages, and signs off all four levels under
the release bars, with the project's own checks of both grades, in one
command. The clone lies beside the project's lock, so the ``lock`` check
compared the locked limits, and the ``record`` check compared each level's
main figures with ``runs/signoff.csv``.

Two commits ahead of the run:

- ``35ad06f``: ``make signoff`` signs off each grade as soon as it is built,
  beside the other grade's build, with 12 cores for sign-off (6 a grade, and
  2 more for the grade's own checks). It had waited for both grades.
- ``9d71cbf``: ``ogu`` ends with the ``leaf`` stage and the ``vt`` swap too,
  so that a rebuilt layout that lands a few ps short of setup at SS, or over
  the clock-pin slew limit, is mended in the same run. Run on r17's
  ``10_eco3.odb`` of ``ogu`` beforehand, both stages found nothing to do and
  wrote their input unchanged.

A first start at ``35ad06f`` was stopped after 12 minutes, in the clock-tree
stages, to take ``9d71cbf`` in; the run below started again from an empty
clone.

Build
-----

The two grades built side by side at 8 and 7 threads. Stage times (s):

==========================  ========  ============
Stage                       ``ogu``   ``ogu_fast``
==========================  ========  ============
synthesis to scan           454       484
clock tree and clock stage  633       815
global route                626       1,884
detailed route              1,264     1,470
ECO rounds 1 to 4           2,389     4,703
``leaf``                    47        621
``trim``                    n/a       616
``vt``                      46        129
finish                      80        93
whole build, to the pair    6,398     11,697
==========================  ========  ============

``ogu_fast``'s global route took the stage's second session: the incremental
route of its first repair round overflowed (GRT-0116), and the round routed
every net again and handed over to a new session, as ``flow/groute.sh``
provides. ``ogu``'s did not.

Slacks at each stage's end, on the flow's own timing (ps):

=====================  ============  ============  =================  =================
Flow stage (ps)        ``ogu`` SS    ``ogu`` FF    ``ogu_fast`` SS    ``ogu_fast`` FF
                       setup         hold          setup              hold
=====================  ============  ============  =================  =================
global route, end      -11.9         -5.3          -13.5              -4.7
detailed route         -44.8         -6.4          -25.9              -15.4
ECO round 1            +2.5          -5.8          -9.7               +1.2
ECO round 2            +3.5          +5.1          -3.1               +5.0
ECO round 3            +3.5          +5.1          -9.0               +5.0
ECO round 4            n/a           n/a           -3.0               +5.0
``leaf``               +3.5          +5.1          -3.0               +5.0
``trim``               n/a           n/a           -3.0               +5.0
``vt``                 +3.5          +5.1          +4.0               +5.0
=====================  ============  ============  =================  =================

What the last stages did:

- ``ogu``: ``leaf`` found no clock pin over 60 ps at SS, and ``vt`` no path
  under 3 ps of setup; both wrote their input unchanged.
- ``ogu_fast``: ``leaf`` moved the three lane-3 clock pins of
  ``clknet_leaf_32_core_clk_regs`` (75.4 to 75.6 ps at SS) to a new
  ``BUFx4``; ``trim`` took 40 hold buffers out of west chain inputs; ``vt``
  swapped ``_44865_`` from ``OR3x2_ASAP7_75t_L`` to ``OR3x2_ASAP7_75t_SL``,
  from -2.96 to +3.98 ps of setup at SS.

The final DEF and netlist of ``ogu`` equal run r17's, and those of
``ogu_fast`` equal run r18's, byte for byte; so do the DEFs of both pairs.
The GDS files differ from those runs' only in the time stamps of their
library and structure records. The packages' Liberty, LEF, netlist, SDC and
pin-order files equal those of runs r17 and r18, and their SPEF differs only
in its date line. The manifests name commit ``9d71cbf`` with a clean tree
and "run unrecorded", since ``make signoff`` sets no run name.

Verdicts
--------

``build/signoff/summary.txt`` in the clone:

.. code-block:: text

   build                    exit 0  6398 s
   scan_flush               exit 0    58 s
   reset_four_state         exit 0     1 s
   bench_clocks             exit 0   917 s
   check_layout             exit 0     6 s
   clock_figures            exit 0   116 s
   liberty_vs_extracted     exit 0    76 s
   ogu                      exit 0  3462 s  SIGNOFF PASS ogu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ogu_pair                 exit 0  1251 s  SIGNOFF PASS ogu_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   pair_flat_timing         exit 0    43 s
   ogu_fast_checks/build    exit 0  11697 s
   ogu_fast_checks/scan_flush exit 0    89 s
   ogu_fast_checks/reset_four_state exit 0     1 s
   ogu_fast_checks/bench_clocks exit 0  1060 s
   ogu_fast_checks/check_layout exit 0     6 s
   ogu_fast_checks/clock_figures exit 0   136 s
   ogu_fast_checks/liberty_vs_extracted exit 0    99 s
   ogu_fast                 exit 0  4628 s  SIGNOFF PASS ogu_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ogu_fast_pair            exit 0  1385 s  SIGNOFF PASS ogu_fast_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   ogu_fast_checks/pair_flat_timing exit 0    56 s

Every level passed with ``--release``, which applies the release bars: no
open item may stand, and the ``record`` check compares the figures with
``runs/signoff.csv`` instead of writing them. The whole command took 4 h
59 min. The ``record``
check passed 18 of 18 items at each level, so ``runs/signoff.csv`` keeps the
figures of runs r17 and r18, which r19's equal.

==========================  =====================  ========================  =====================  ========================
Figure, sign-off            ``ogu``                ``ogu_pair``              ``ogu_fast``           ``ogu_fast_pair``
==========================  =====================  ========================  =====================  ========================
period                      889 ps                 889 ps                    800 ps                 800 ps
setup at SS                 +3.5 ps                +13.1 ps                  +4.0 ps                +2.3 ps
hold at SS, TT, FF          +27.0, +13.7, +5.1 ps  +11.1, +16.1, +12.5 ps    +23.6, +13.7, +5.0 ps  +8.4, +3.6, +0.7 ps
hold at FF, shift mode      +4.8 ps                n/a                       +5.0 ps                n/a
``scan_en``, worst slack    +1,402.7 ps at SS      n/a                       +1,418.6 ps at SS      n/a
power at TT                 31.7 mW                63.7 mW                   35.3 mW                70.8 mW
static IR drop (limit)      1.05% on VSS (1.2%)    0.77% on VDD (0.8%)       0.88% on VDD (1.1%)    0.86% on VDD (0.9%)
mutants caught              29 of 30               27 of 30                  29 of 30               27 of 30
clock-pin slew at TT        38.2 ps                n/a                       36.0 ps                n/a
==========================  =====================  ========================  =====================  ========================

Project checks
--------------

=====================================  =============================================  =============================================
Check                                  ``ogu``                                        ``ogu_fast``
=====================================  =============================================  =============================================
layout                                 pass, SLVT 2.58% of 44,976 cells               pass, SLVT 2.51% of 46,172 cells; abstract
                                                                                      pins and pin order equal to ``ogu``'s
clock figures, SS                      skew 70.7 ps, ports 22.4 ps apart,             skew 70.2 ps, ports 18.2 ps apart,
                                       insertion 211.2 to 281.9 ps                    insertion 219.4 to 289.6 ps
model comparison, two drives           worst 1.11 ps (SS)                             worst 2.79 ps (SS)
flat timing of the pair                setup +3.59 ps, hold +10.27 ps at SS,          setup +1.93 ps, hold +7.89 ps at SS,
                                       hold +5.08 ps at FF                            hold +0.39 ps at FF
scan flush                             8 chains, 7,087 flops                          8 chains, 7,087 flops
four-state reset                       pass                                           pass
bench clocks                           489 and 321 runs pass                          489 and 321 runs pass
=====================================  =============================================  =============================================

What was not run
----------------

- CI at commit ``9d71cbf``: the commits since CI last passed (``c6b3bed``)
  change ``make signoff``, the last stages of ``ogu`` and documents, none of
  which CI runs.
