r14: first build of the speed grade ogu_fast
============================================

r14 is the first build of ``ogu_fast`` (``core_clk`` at 800 ps) in the
working checkout, ``make GRADE=ogu_fast gds`` at seven threads on seven cores
(``taskset -c 0-6``), from synthesis at ``26772ac`` to the ECO stages at
``21f0743``. Only ``flow/eco.tcl`` changed in between, so the ECO stages ran
again from ``10_route.odb`` and every earlier database is the first pass's.
The views, the package, the pair ``ogu_fast_pair`` and the project checks
followed at ``21f0743`` with the working tree's documents. It is not a
recorded run: the release run of the grade, from a clean clone with
``--record``, is still to come.

Flow
----

The first pass used the flow of release 1.0 unchanged, with the grade's
constraints. Synthesis mapped for 800 ps with LVT and RVT cells and gave the
same size as at 889 ps (15,477 um2 of cells at placement, 55%). Placement
repair reached +10.4 ps without SLVT on placement estimates, and the worst
placed paths with ideal clocks read +1.3 ps. No stage overflowed in global
routing.

==============================  ==============  ==============  ===============
Stage (setup and hold, ps)      r12 at 889 ps   r14 at 800 ps   r14, FF hold
==============================  ==============  ==============  ===============
tree, after its repair          +8.4            -6.4            +2.4
global route, end of stage      -35.0           -17.3           -5.8
detailed route, extracted       -46.6           -17.1           -11.8
first ECO round                 +3.3            +1.9            -1.3
final (flow's extraction)       +6.6            +3.4            +0.7
==============================  ==============  ==============  ===============

Detailed routing took 1,036 s and the three ECO rounds 892 s. The repair
passes with SLVT allowed swapped only four logic cells. The SLVT share is
2.62% of 45,769 cells (1,199 cells, 1,195 of them in the clock tree).

First ECO and its sign-off
--------------------------

The first ECO (flow of release 1.0) ended at +3.4 ps of setup and +5.0 ps of
hold on its own extraction. Sign-off and the clock figures then failed two
items:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.000271 ns (at least 0), scan_in[1] to u_sequencer.cycle_limit[8]$_SDFF_PP1_/SI
   FAIL port_spread  core_clk SS: 137 west and 137 east registers 269.7 to 297.2 ps, 27.6 ps apart, limit 25 ps

Cause of the hold miss. Port delays count from the register nearest the mean
clock arrival (``at_mean_arrival``). The ECO loads both corners and chooses
one register over both, which at FF lies 8.9 ps later than the mean, while
sign-off times FF alone and chooses a register at the FF mean. The same input
path read +9.1 ps in the ECO and -0.27 ps at sign-off.

Cause of the spread. The 28 port registers of one leaf
(``clknet_leaf_12_core_clk_regs``) sat at 269.7 to 273.3 ps. The port balance
adds a BUFx4 ahead of an early leaf, which moves it by 20 to 35 ps at SS, and
a leaf is delayed only where its sinks stay under the latest sink (298.1 ps),
so no leaf qualified.

Fix
---

Both in ``flow/eco.tcl``, for the ``ogu_fast`` grade only, so that release
1.0 keeps its ECO steps:

- Each ECO round measures the offset of the chosen reference register from
  the FF mean for each clock (8.9 ps for ``core_clk``, 1.0 ps for
  ``ctrl_clk``) and gives every input whose hold slack is below the 5 ps
  margin plus that offset a BUFx2 at its pin, where its setup slack exceeds
  40 ps (``scan_in[1]``, ``scan_in[3]`` and ``scan_in[5]``).
- The port registers are closed up by the sizes of their leaf buffers and of
  a delay buffer ahead of such a leaf (BUFx4, BUFx8 or BUFx12f), one change a
  pass, each kept where it narrows the spread without a later latest sink or
  a clock pin slew over 45 ps. The extraction's wires stay valid, so each try
  is timed on them.

.. code-block:: text

   eco: port leaf pass 1, clock_delay_10 from BUFx4_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, port registers 27.6 ps apart
   eco: port leaf pass 2, clkbuf_leaf_27_core_clk_regs from BUFx12f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, port registers 24.9 ps apart
   eco: port leaf pass 3, clkbuf_leaf_12_core_clk_regs from BUFx12f_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL, port registers 19.3 ps apart
   eco: 3 inputs buffered for hold at the FF reference

``find_timing_paths -path_delay max`` crashed the ECO session (signal 11)
after the round's judge, so the inputs' slacks are read as pin properties.

Results
-------

.. code-block:: text

   SIGNOFF FAIL ogu_fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   figures: bench_tile_cycles=2073 power_mw=35.296 setup_slack_ns=0.003447 hold_slack_ns=0.000703 tile_cycle_margin=327

Every check of ``ogu_fast`` passes except ``record``, which waits for the
grade's recorded run (``runs/signoff.csv`` has no row for it yet).

=====================================  ==================  ==================
Figure                                 first ECO           r14
=====================================  ==================  ==================
setup at SS (sign-off)                 +3.4 ps             +3.4 ps
hold at FF (sign-off)                  -0.27 ps            +0.70 ps
port registers at SS, TT and FF        27.6, 22.5, 20.7    19.5, 17.0, 16.0 ps
clock insertion at SS                  241.4-298.1 ps      241.4-298.1 ps
skew at SS, TT and FF                  56.6, 55.7, 61.9    56.7, 55.7, 61.7 ps
power at TT (workload)                 n/a                 35.3 mW
IR drop (sign-off)                     n/a                 0.80%, limit 1.1%
=====================================  ==================  ==================

The project checks on the grade (``GRADE=ogu_fast``) all pass:

.. code-block:: text

   PASS slvt_share         2.62% of 45769 cells, limit 35%, by flavour L 14938 R 29632 SL 1199
   PASS abstract_pins      outline and 413 pins of build/handoff/ogu_fast/ogu.lef against build/handoff/ogu/ogu.lef, differing: none
   PASS pin_order          466 lines of build/handoff/ogu_fast/ogu.pins against build/handoff/ogu/ogu.pins, first difference: none
   liberty_vs_extracted: PASS ss worst +1.12 ps at west_data[79] input_hold_fast, 0 of 1464 figures over 10 ps
   liberty_vs_extracted: PASS ff worst +0.55 ps at west_data[43] input_hold_fast, 0 of 1464 figures over 10 ps
   PASS scan_flush 8 chains, 7088 flops, lengths and inversion as stitched
   PASS reset_four_state 4 resets, 10 outputs and 5 internal signals known in 1664 core and 832 ctrl cycles

The release 1.0 package that the drop-in items compare with is run r13's
(``build/handoff/ogu``, copied in for this check). The worst setup paths at
SS are a particle SRAM write from the ingress load beat (+3.4 ps), the bank
loop from a regfile read to the bank's last word (+3.6 ps) and the egress
result data from its read pointer (+5.2 ps).

Pair
----

``ogu_fast_pair`` was built from ``build/handoff/ogu_fast`` alone and signed
off on the models. Power and IR pass, and setup at the inputs of ``u_west``
fails:

.. code-block:: text

   FAIL  slack        21 of 24 items passed
         fail setup/func/SS: -0.05887 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 121 of 380 endpoints miss
   SIGNOFF FAIL ogu_fast_pair (not signed off): 26 passed; failed: slack, levels, record
   figures: power_mw=70.876 setup_slack_ns=-0.05887 hold_slack_ns=0.010501
   pair_flat_timing: FAIL SS: setup WNS -59.26 ps (setup_tns -1400.68, setup_link 307.25, hold_wns 9.51, hold_link 190.01)
   pair_flat_timing: PASS FF: hold_wns 0.70, hold_tns 0.00, hold_link 82.07

The IR drop of the pair's grid is 0.857% against its 0.9%. The ``levels``
check fails only because the macro's report fails its ``record`` check.

Cause. The pair's repair added 181 BUFx2 pads ahead of the macro inputs and
130 repair buffers, where run r12's ``ogu_pair`` has one pad and 276 repair
buffers. (This record first gave 686 and 38: those were counts of netlist
lines that name a pad, in this build and in a trial build of ``ogu_pair``,
not counts of pads.) Its global routes read hold at SS of -103.2 ps at
``u_west/scan_in[6]`` and -2.2 ps at ``u_west/west_data[0]`` before padding.
The least input delays of the pair (170 ps on ``scan_in``, 200 ps on
``west_*``) are the neighbour's earliest change at FF, but they hold at SS as
well, where the macro's hold arcs are largest. The grade's models ask 25 to
30 ps more hold than release 1.0's:

==================  ==================  ==================
Hold arc at SS      ``ogu`` (r12)       ``ogu_fast`` (r14)
==================  ==================  ==================
``scan_in[6]``      157.7 ps            181.7 ps
``scan_in[1]``      166.1 ps            184.0 ps
``west_data[0]``    113.7 ps            142.6 ps
==================  ==================  ==================

(first table point, at the least clock and data slews). Run r15 compares
every pin: the three above are among the larger differences, and over all
``west_data`` pins the arcs are not larger than release 1.0's in general. On
``scan_in[0]`` four pads of 28 ps each come ahead of the macro's own four hold
buffers, and the path to ``u_chain.west_data_q[123]/SI`` misses setup by
59.3 ps. The west chain inputs miss by up to 24.4 ps
(``west_data_q[0]``), so the 480 ps input delay of the grade's constraints
does not cover the pair's padding. This is design review G3's path, and it is
not closed. The cause of the larger hold arcs inside the macro was not
traced.

Release 1.0 at the head
-----------------------

``make GRADE=ogu gds`` at ``21f0743`` in a fresh clone with an empty HOME,
at eight threads (``taskset -c 7-14``), gave databases byte-identical to run
r12's up to ``8_clock.odb``. From ``9_groute.odb`` on the databases differ
from r12's in a few hundred to 1,797 bytes, while the DEF written from
``9_groute.odb``, ``final.def`` and ``final.v`` are identical to r12's. The
differing bytes lie in the order of entries of some lists in the database,
not in placement or wiring. The cause was not traced. ``signoff run
signoff/ogu.toml`` on that rebuilt database, in the same clone after ``make
views handoff``, passes with every figure of the record unchanged:

.. code-block:: text

   PASS  faults       13 of 13 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ogu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Not checked
-----------

- No run was recorded: the grade's ``record`` check stays open until the
  release run.
- ``make bench-clocks GRADE=ogu_fast`` ran after the sign-off: 489 runs of
  ``ogu_tb`` and 321 of ``ogu_pair_tb`` pass, at the same fourteen clock
  settings as release 1.0.1's.
- The four-state reset simulation runs on the RTL at the testbench's default
  clocks, the same for both grades.
- The pair of release 1.0 was not rebuilt at the head here.
- CI on a clean clone of ``79eb1f7`` with an empty HOME passed in 1,046 s on
  seven cores, with ``make bench-clocks`` on the other eight. It runs the
  early sign-off of all four levels.
