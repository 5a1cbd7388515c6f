r15: least input delays by corner close ogu_fast_pair
=====================================================

r15 rebuilds and signs off the pair ``ogu_fast_pair`` in the working
checkout, three times, on the macro of run r14 unchanged (its package
``build/handoff/ogu_fast``, the sign-off report of r14). Commit ``f12a4df``
holds the second attempt, which was kept. It is not a recorded run; the
release run r16 repeats it from a clean clone.

What failed in run r14
----------------------

Sign-off of ``ogu_fast_pair`` in run r14::

   FAIL  slack        21 of 24 items passed
         fail setup/func/SS: -0.05887 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 121 of 380 endpoints miss

The pair's route stage read hold at SS of -103.2 ps at ``u_west/scan_in[6]``
on its global routes, and padded the inputs of ``u_west`` with 181 BUFx2
pads after 130 repair buffers. The pads meet hold at SS and take the setup of
the same inputs at SS.

Cause
-----

The pair's least input delays, 200 ps after its clock pin on ``west_*`` and
170 ps on the scan inputs of ``core_clk``, are the earliest change that a
neighbour can make at FF. The constraints used them at every corner. At SS
the neighbour is as slow as the pair: its chain outputs change no earlier
than 461 ps after the pin, and ``core_clk`` reaches its registers no earlier
than 310 ps. On placement estimates, with both corners loaded, the
constraints of r14 gave these hold slacks at SS, where the macro's hold arc
is the library hold time at its pin:

=========================  ==================  ==============  ===========
Pin of ``u_west``          hold arc at SS, ps  data at pin     slack, ps
=========================  ==================  ==============  ===========
``west_data[0]``           141.8               233.7 ps        -66.7
``scan_in[6]``             213.8               205.5 ps        -166.9
=========================  ==================  ==============  ===========

(the capture edge at the macro pin is 148.6 ps there, with 10 ps of
uncertainty). That hold is not a neighbour's; it is the FF figure read at SS.
The grade's hold arcs are not larger than release 1.0's in general: over the
128 ``west_data`` pins at SS the median differs by 3.7 ps, the worst arc is
170.3 ps against 191.3 ps in 1.0, and single pins differ by -50.6 to +42.9
ps. Run r14's record named three pins, which were among the larger ones.

Fix
---

``constraints/ogu_fast_pair_func.sdc`` and ``ogu_fast_pair_shift.sdc`` give
each corner's role its own least delays, which ``ogu_pair_common.sdc``
takes (``doc/plan.rst``, section Least input delays of the pair):

====================  ======  ======  ======
Least delay, ps       FF      TT      SS
====================  ======  ======  ======
``core_clk`` scan in  170     210     260
``west_*``            200     260     320
====================  ======  ======  ======

Sign-off names the role in ``SIGNOFF_ROLE``, ``make pair-flat-timing`` for
each corner it times, and the pair flow reads the constraints once for each
corner into a mode of its own, with a scene of that corner's libraries. The
sign-off configuration holds each port to one least delay at every corner,
so ``signoff/ogu_fast_pair.toml`` now states the SS figures (0.32 ns and
0.26 ns) and the others stand in the constraints alone.

Three faults of OpenROAD 26Q2 showed on the way, each met in this run:

- A scene defined between two ``read_sdc -mode`` left the other mode's clocks
  without arrivals: the path tag at ``u_west/core_clk`` read
  ``fast ^max unclocked``. The scenes are now defined after both reads.
- Once scenes exist, ``set_mode`` no longer moves the command scene
  (``sta::cmd_mode_name`` still read ``fast`` after ``set_mode slow``), and
  ``set_scene`` stops with ``invalid command name "set_scene_cmd"``. The first
  build of this run therefore propagated the clocks of one mode only during
  placement: ``u_west/core_clk`` read 51.1 ps at SS, the cells' delay alone,
  against 138.5 ps. ``in_each_mode`` in ``flow/pair/common.tcl`` makes each
  scene the command scene with ``sta::set_cmd_scene``.
- With one ``read_spef`` and no corner, the fast scene's hold read 13.2 ps
  on the r14 pair, and 11.7 ps with ``read_spef -corner`` for each scene.
  ``flow/pair/final.tcl`` reads the parasitics for each corner.

The TT corner needed figures of its own: with the FF ones, the first sign-off
of attempt 2 gave::

   OPEN  slack        22 of 24 items passed
         fail hold/func/TT: -0.01907 ns (at least 0), scan_in[6] to u_west/scan_in[6]; 21 of 376 endpoints miss

Attempts
--------

Each attempt is the pair flow from its floorplan on the same package. The
global-route figures are the flow's after padding; the extracted figures are
those of ``flow/pair/final.tcl``; sign-off is ``signoff run
signoff/ogu_fast_pair.toml``.

=====================================  ==============  ==============  ==============
Figure (ps)                            attempt 1       attempt 2       attempt 3
=====================================  ==============  ==============  ==============
scan input delay in func               840             800             840
hold margin of the repair              20              10              20
placement with both modes propagated   no              yes             yes
repair buffers and pads                137 and 10      66 and 1        137 and 10
SS setup, global routes                -40.6           +2.3            -40.6
SS setup, extracted                    +7.6            +9.0            -29.6
SS hold, extracted                     +27.1           +4.6            +27.1
FF hold, extracted                     +10.5           +1.5            +10.5
sign-off                               not run         slack passes    stopped
=====================================  ==============  ==============  ==============

Attempt 1 still had the placement fault above. Its global routes read the
scan inputs' setup at -40.6 ps after ten pads at FF, so attempt 2 gave the
scan inputs of ``core_clk`` half a period in func, as at the macro's own pins
(an input delay of 800 ps at the pair's pin; the outputs keep the chain's
440 ps), and repaired hold to 10 ps, since FF binds and each picosecond of
pad at FF costs almost three at SS. Attempt 1's extracted figures then showed
that its global routes were 48 ps pessimistic, so attempt 3 went back to 840
ps and 20 ps with the placement fixed: its extraction misses setup by 29.6 ps,
and its sign-off was stopped. Attempt 2 is kept.

Before and after
----------------

=================================  ==================  ====================
Figure                             r14                 r15, attempt 2
=================================  ==================  ====================
sign-off, setup at SS              -58.9 ps            +8.96 ps
sign-off, hold at SS               +10.5 ps            +4.57 ps
sign-off, hold at TT               +17.1 ps            +3.31 ps
sign-off, hold at FF               +11.7 ps            +1.52 ps
pads ahead of the macro pins       181                 1
pair's cell area                   68.98 um2           51.19 um2
power                              70.88 mW            70.81 mW
IR drop (limit 0.9%)               0.857%              0.857%
flat timing, SS setup              -59.26 ps           +3.45 ps
flat timing, SS hold               +9.51 ps            +3.90 ps
flat timing, FF hold               +0.70 ps            +0.70 ps
=================================  ==================  ====================

The flow's extracted figures equal sign-off's to 0.1 ps at SS and FF in
attempt 2. Its sign-off (``build/signoff/ogu_fast_pair_s10``, with the TT
figures) passed every slack item and failed only on the pending row of the
slack item, which no longer had anything under it, and on ``record`` and
``levels`` as in r14. The flat timing's worst setup and FF hold lie inside
the macro (its own +3.4 and +0.7 ps)::

   pair_flat_timing: PASS SS: setup_wns 3.45, setup_tns 0.00, setup_link 307.21, hold_wns 3.90, hold_tns 0.00, hold_link 190.06
   pair_flat_timing: PASS FF: hold_wns 0.70, hold_tns 0.00, hold_link 82.11

Release 1.0's pair
------------------

``ogu_pair`` keeps one set of constraints for both corners (``corner_modes``
is 0 for it). Built with this run's scripts and built at ``a1a16de``, before
them, its ``final.odb`` and ``final.def`` are byte-identical, so the change
leaves release 1.0's pair as the head built it. This run first compared them
with the ``build/ogu_pair`` of the working checkout, whose repair had added 39
buffers and 12 pads, and took that for run r13's; it was a later trial build,
not a release run's. The release run r16 builds ``ogu_pair`` byte-identical to
run r12's at every database (``2_floorplan.odb`` to ``final.odb``, and
``final.def`` and ``final.v``), with 276 repair buffers and one pad.
