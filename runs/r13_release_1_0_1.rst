r13: release 1.0 layout signed off again with drifting bench clocks
===================================================================

r13 is ``make signoff SIGNOFF_ARGS=--record`` at commit ``5eb1ae5``, in a
fresh clone with an empty HOME, at eight threads on eight cores (``taskset -c
0-7``). Its ``build/`` is a copy of run r12's, so the layout is release 1.0's.
The stages of both flows hash their inputs, and none of them ran again, except
for these:

- the views, which follow file dates and are written again from the same
  ``final.odb``. They come out byte-identical to r12's, except the ``*DATE``
  line of ``ogu.spef``.
- the pair's synthesis, whose script gained a branch for CI. Its netlist is
  byte-identical to r12's.

``final.odb`` of ``ogu`` (SHA-256 ``2a36732e...``) and of ``ogu_pair``
(``a2419db9...``) are r12's. The run took 4,071 s, beside a CI run on the other cores. A first pass of the
same run at ``d802498``, which lacked only the phase plusarg of the
testbenches, gave the same verdicts and figures.

Cause
-----

Both testbenches derived ``ctrl_clk`` as twice the ``core_clk`` period. At a
``core_clk`` of 0.800 ns the control clock would have run at 1.600 ns, faster
than its constraint of 1.778 ns, and at 0.889 ns every run saw one phase
relation of the two clocks, which the specification makes asynchronous.

Fix
---

The ``ctrl_clk`` period now comes from ``+ctrl_period_ns`` (1.778 ns by
default), and ``+ctrl_phase_ns`` can fix its phase. Reset pulses are held until
16 ``core_clk`` and 8 ``ctrl_clk`` cycles have both passed, snapshot waits
cover both clocks and the sweep after a core reset, and the watchdog counts in
the slower clock. Both testbenches gained a ``drift`` test, which rotates
resets, applies and snapshots until the phase has moved through two
``core_clk`` periods. ``make bench-clocks`` runs every test of both
testbenches at fourteen clock settings with three seeds.

Findings
--------

Every finding lay in the testbenches. No run showed a fault of the design,
and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Failing case
     - Cause and fix
   * - ``axi`` at a ``ctrl_clk`` of 0.9 or 1.2 ns, ``joint_reset`` at a
       ``core_clk`` of 1.1 ns: ``PHASE reads 0, expected 1``
     - Snapshot waits counted 48 ``ctrl_clk`` cycles only, and PHASE still
       read the 128-cycle sweep after a core reset. The waits now also cover
       48 ``core_clk`` cycles and the end of the sweep.
   * - ``joint_reset`` at a ``ctrl_clk`` of 1.2 ns: ``the first read after
       the ctrl reset comes too late``
     - The beats after a joint release were queued on two ``core_clk`` edges
       before the read was presented. They are now queued in the background.
   * - ``axi`` at a ``core_clk`` of 0.7 ns or a ``ctrl_clk`` of 2.5 or
       3.3 ns: ``apply taken with APPLY_BUSY at 1 answered 00``
     - A STATUS read taken at the edge of the write was compared with the
       refusal, but the write is judged one edge later. The check now reads
       STATUS at that edge, and ``doc/interface.rst`` (Requests that meet)
       states the case.
   * - pair, with a ``ctrl_clk`` edge forced onto the fall of ``ctrl_rst_n``:
       ``ready high at ctrl edge 32``
     - The monitor sampled ``ctrl_rst_n`` at the edge on which it changed.
       Both monitors now work from the times of the changes and leave out an
       edge at that instant.
   * - ``ctrl_clk`` of 0.9 or 3.3 ns, with no failure
     - Reset pulses were shorter than 8 ``ctrl_clk`` or 16 ``core_clk``
       cycles. Both counts are now held.

Runs
----

===========================  ==================================  ======================================================
Item                         r12 (``f65803d``)                    r13 (``5eb1ae5``)
===========================  ==================================  ======================================================
``ogu`` sign-off runs        12, all at 0.889 / 1.778 ns          12: ``cases`` (smoke, edges, reload), 9 others at
                                                                  0.889 / 1.778 ns, ``drift`` at 1.779 ns, ``axi`` at
                                                                  a ``core_clk`` of 0.800 ns
``ogu_pair`` sign-off runs   7                                    9: ``drift`` at 1.779 ns, ``resets`` at 0.800 ns
RTL simulation, ``ogu``      1.517 s                              1.282 s
``make bench-clocks``        none                                 489 runs of ``ogu_tb`` and 321 of
                                                                  ``ogu_pair_tb``, all pass
tile cycles                  2,073                                2,073
``ogu`` coverage             99.7% lines, 99.83% branches         99.7% lines, 99.83% branches
``ogu`` mutants              29 of 30, 19 of 20                   29 of 30, 19 of 20, the same two survivors
``ogu_pair`` mutants         26 of 30, 19 of 20                   27 of 30, 19 of 20
===========================  ==================================  ======================================================

The pair's mutant 9 (bit 1 of ``particle_limit_q`` stuck at 1) is now caught
by ``test=drift``, which applies a particle limit one beat above the loaded
count. At 0.889 / 1.778 ns the logs of the old runs are unchanged, except the
reset tests, whose snapshot waits now wait for the sweep. Their reset pulses
and figures are as before.

Sign-off
--------

=============  ==================================  =====================================
Level          r12                                 r13
=============  ==================================  =====================================
``ogu``        SIGNOFF PASS, 28 checks             SIGNOFF PASS, 28 checks
``ogu_pair``   SIGNOFF PASS, 27 checks             SIGNOFF PASS, 27 checks
=============  ==================================  =====================================

Every recorded figure equals r12's, so ``runs/signoff.csv`` is unchanged. Of
the figures that are not recorded, only the simulation time and the pair's
mutant share differ. The
project's own checks give r12's figures: layout, clock figures at SS, TT and
FF, the model comparison (worst 1.07 ps), the pair's flat timing (hold +8.14
ps at SS, +5.02 ps at FF), scan flush (8 chains, 7,088 flops) and four-state
reset. ``make bench-clocks`` fails on an unknown test name, which was run once
to see it fail.

What was not checked
--------------------

No committed run at a drifting ratio is arranged to put a change of
``ctrl_rst_n`` exactly on a ``ctrl_clk`` edge. The fixed phases of ``make
bench-clocks`` put the edges of the two clocks on each other and on the drive
points for whole runs at 2:1, and the drift visits every phase in steps of
1 ps. ``test=drift`` fails at once at a whole ratio, so it runs only where
the clocks drift.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``5eb1ae5`` in
1,894 s, on seven cores beside this run. Most of it is the Verilator build of
the macro's testbench, whose top-level evaluation compiles as one file of
about 150,000 lines (9 minutes in the bench check of this run). On an
idle machine CI passed on a clean clone of ``31749af`` in 1,276 s, about a
minute over its 20-minute aim.

At commit ``ac6c0b5``, which adds only this record and documents, ``make
handoff RUN=r13`` wrote the package again. Its files are release 1.0's except
the ``*DATE`` line of ``ogu.spef`` and the manifest. ``signoff run --release``
then gave ``SIGNOFF PASS ogu`` (29 checks) and ``SIGNOFF PASS ogu_pair`` (28
checks), the record check included. ``signoff run --only lock`` passes on both
levels in the working checkout.
