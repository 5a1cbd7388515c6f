r18: release 1.3, ``ogu_fast`` closed on the layout of run r17
=================================================================

r18 takes ``ogu_fast`` from the database of its fourth ECO round in run r17
(``10_eco4.odb`` and its extraction, copied from r17's build at ``cc47752``)
to sign-off, in a clone of ``8247b2e`` with an empty HOME that was
fast-forwarded to ``6457245``, ``77cd6bb`` and ``53f9ff4``. Its ECO rounds and every stage
before them are r17's: their stamps match the clone's files, and make ran
none of them again. Three new stages follow the fourth round, then the finish,
GDS, views, package (``RUN=r18``) and pair stages, and the sign-off steps of
``scripts/signoff_all.sh`` for ``ogu_fast`` with ``--record``. ``ogu`` and
``ogu_pair`` keep run r17's layout and sign-off: none of the commits changes
an input of their stages.

The setup miss of r17
---------------------

r17's fourth round ended at -3.0 ps of setup at SS (TNS -8.4 ps) on six
endpoints: the entry registers of ``u_egress.g_entry[5]`` and the clock-gate
enables of entries 4 and 11, all from ``u_datapath.g_lane[3].u_lane.hold``.
On the round's extraction the path loses most at one cell:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        3    2.0   12.1    9.8  374.3 v _44863_/Y (INVx4_ASAP7_75t_L)
                   12.1    0.1  374.5 v _44865_/A (OR3x2_ASAP7_75t_L)
        2   14.9   85.4   65.1  439.6 v _44865_/Y (OR3x2_ASAP7_75t_L)
                   98.7   18.3  457.9 v _44866_/B (NAND2x2_ASAP7_75t_L)
   ...
                               909.6   data arrival time
                               906.7   data required time
                                -3.0   slack (VIOLATED)

The third and fourth rounds met these paths on the repair's own timing by
swapping the pins of ``_44865_`` and ``_44866_``. The repair times the nets
that it changes without parasitics (EST-0027), so a swapped net read as
having no wire until the round's new extraction (-9.0 and -3.0 ps). Timed on
the fourth round's extraction in a session of its own, ``OR3x4`` in LVT read
-3.3 ps, because its larger inputs load ``_44863_``, and ``OR3x2`` in SLVT
read +4.0 ps.

The new stage ``vt`` (``flow/vt_swap.tcl``, ``8247b2e``) changes no net, pin
or wire. On the paths still short of 3 ps at SS it tries each cell in the
next faster flavour with the same footprint and pins, RVT to LVT or LVT to
SLVT, timed on its input's extraction, and keeps the best swap of each pass
where hold at FF keeps its margin (5 ps, or its input's worst) and no slew or
capacitance limit is broken. It swapped one cell:

.. code-block:: text

   cell      from                 to                    worst_ss  tns_ss
   _44865_   OR3x2_ASAP7_75t_L    OR3x2_ASAP7_75t_SL        3.98    0.00

The clock-pin slew of r18's first sign-off
------------------------------------------

With ``vt`` read directly after the fourth round, the finish stage read
+4.0 ps of setup at SS and +5.0 ps of hold at FF, and the package and pair
were built from it. The grade's sign-off passed every check but one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1944 s
         fail slew/func/TT: 69.855 ps (at most 60), u_datapath.g_lane[3].u_lane.fetch_valid$_SDFFE_PP0P_/CLK; 3 of 7091 pins over
         fail slew/shift/TT: 69.855 ps (at most 60), u_datapath.g_lane[3].u_lane.fetch_valid$_SDFFE_PP0P_/CLK; 3 of 7091 pins over

Three lane-3 registers (``fetch_valid``, ``request_full`` and
``request_bank[2]``) lie at x = 142.8 to 144.3 um, and the other 27 sinks of
their leaf ``clknet_leaf_32_core_clk_regs`` and its ``BUFx12f`` driver at
120 to 125 um. Their clock pins read 75.6 ps at SS against 40 to 52 ps for
the rest of the leaf. Every ECO round of r17 reported it ("1 clock leaves
over 50 ps at SS") and upsized nothing, since the driver is the largest
buffer. The project's ``make clock-figures`` passed on the same layout,
because it judges insertion, skew and the port registers, not slew. The
sign-off was stopped at the pair's.

The new stage ``leaf`` (``flow/leaf_split.tcl``) gives the clock pins over
60 ps at SS of a leaf a ``BUFx4`` at their median, fed from the leaf, and
routes the leaf and the new net again. Its first form put a twin of the leaf
driver on the parent net, as the clock stage splits: that rerouted the
parent, moved its other leaves, and the extraction read -20.4 ps of setup at
SS and -4.5 ps of hold at FF (``u_datapath.g_bank[0]`` regfile write
address). The buffer fed from the leaf (``6457245``) left setup and hold at
-3.0 and +5.0 ps, as before, with no clock pin over 60 ps. Its new net had
taken its buffer's name, which the ``vt`` stage refused before timing
(``vt: net clock_far_1 is named like an instance``), so ``77cd6bb`` names it
apart and both stages ran again.

The second sign-off, and the chain inputs of the pair
-----------------------------------------------------

With ``leaf`` and ``vt`` the grade passed sign-off (28 checks) and every
project check, and ``ogu_fast_pair`` failed one:

.. code-block:: text

   FAIL  slack        23 of 24 items passed, 29 s
         fail setup/func/SS: -0.020362 ns (at least 0), west_data[88] to u_west/west_data[88]; 27 of 380 endpoints miss, by 0.3264 ns in all

The pair's flat timing read the same (setup -20.74 ps at SS). The pair times
a chain input from a neighbour whose registers are clocked as late as the
pair allows (400 ps after the pin, plus the 440 ps that the neighbour leaves),
so that a west input of the macro has about 28 ps less than the macro's own
480 ps budget from its mean clock arrival: ``west_data[88]`` had +7.6 ps of
setup at SS in ``ogu_fast`` and -20.4 ps in the pair. Its path in the macro
is a chain of six hold buffers and one input buffer, 31 ps each at SS, and
it had +48.1 ps of hold at FF in the macro and +45.8 ps in the pair; every
input that missed had 36 to 48 ps of hold in the pair. The macro's own figures
were the same on r17's layout (its models' check arcs differ by under
0.01 ps), so r17's pair would have missed too.

The new stage ``trim`` (``flow/trim_hold.tcl``), between ``leaf`` and ``vt``,
takes one hold buffer out of each west input with less than 30 ps of setup at
SS and more than 30 ps of hold at FF, choosing the buffer of the chain whose
driver and load lie closest, and routes the joined net again. It took 40
hold buffers out. On its extraction every west input had at least 30 ps of
setup at SS, hold at FF stayed at +5.0 ps overall, and the router left no
violation.

=====================  =================  =================
Flow stage (ps)        ``ogu_fast`` SS    ``ogu_fast`` FF
                       setup              hold
=====================  =================  =================
ECO round 4 (r17)      -3.0               +5.0
leaf                   -3.0               +5.0
trim                   -3.0               +5.0
vt                     +4.0               +5.0
finish                 +4.0               +5.0
=====================  =================  =================

The trim leaves the worst setup path inside the macro, so the table does not
show it; every west input had at least 30 ps of setup at SS after it.

Verdicts
--------

``build/signoff/summary.txt`` of the final pass, in the clone at
``53f9ff4``::

   ogu_fast_checks/scan_flush exit 0    80 s
   ogu_fast_checks/reset_four_state exit 0     0 s
   ogu_fast_checks/bench_clocks exit 0    52 s
   ogu_fast_checks/check_layout exit 0     8 s
   ogu_fast_checks/clock_figures exit 0   115 s
   ogu_fast_checks/liberty_vs_extracted exit 0    75 s
   ogu_fast                 exit 0  2205 s  SIGNOFF PASS ogu_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   ogu_fast_pair            exit 0   804 s  SIGNOFF PASS ogu_fast_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
   ogu_fast_checks/pair_flat_timing exit 0    46 s

The pair's figures, run r18:

==========================  ===================================
Figure, sign-off            ``ogu_fast_pair``
==========================  ===================================
setup at SS                 +2.3 ps
hold at SS, TT, FF          +8.4, +3.6, +0.7 ps
power at TT                 70.8 mW
static IR drop (limit)      0.86% on VDD (0.9%)
tile cycles at 0.800 ns     2,073 and 2,097
mutants caught              27 of 30
==========================  ===================================

The pair's flat timing (``make pair-flat-timing``): setup +1.93 ps and hold +7.89 ps at SS, hold +0.39 ps at FF; the link +303.7 ps of setup, +165.3 ps of hold at SS and +70.5 ps at FF.

The grade's figures and the project checks are in the README and in
``doc/release.rst`` (Release 1.3).

Release
-------

Commit ``e07651c`` adds the figures of ``ogu_fast`` and ``ogu_fast_pair`` that
``--record`` wrote in the clone to ``runs/signoff.csv``, and is release 1.3.

What was not run
----------------

- ``make signoff`` as one command, and a clean rebuild of both grades at one
  commit. ``ogu`` keeps run r17's layout and sign-off at ``98e448b``.
- ``signoff run --release`` on any level.
- The first pass's sign-off was stopped at the pair, once the macro had
  failed. The second pass ran to its end: ``ogu_fast`` passed and
  ``ogu_fast_pair`` and its flat timing failed on setup at SS.
