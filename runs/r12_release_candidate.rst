r12: release candidate with slew-indexed models and the pair closed flat
========================================================================

r12 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with an empty
HOME and an empty ``build/``, at eight threads on eight cores (``taskset -c
7-14``). The clone was taken at ``dc187db`` and fast-forwarded twice before the
stages that the new commits touch had started:

- to ``70c150b`` during the tree stage (``flow/pair/settings.tcl`` and
  ``flow/pair/route.tcl``, read only by the pair's stages);
- to ``f65803d`` during global routing (a comment in
  ``flow/views/input_slews.tcl``, read only by the views, and the integration
  notes).

No input of a stage that had already run changed. The run started at 02:38
and ended at 04:31 UTC, 6,817 s in all. The flow reached ``final.odb`` at
03:45.

Cause
-----

In r11 the flat timing of the pair failed hold by 9.77 ps at SS and 4.68 ps at
FF, while sign-off of the pair on the models passed with +1.6 ps. The models
had scalar check arcs, written at the slew that a ``BUFx2_ASAP7_75t_R`` gives
at each input with the 4 fF (chain) or 8 fF (AXI) wire load of the
constraints, 42.2 ps at ``west_data[123]``. In the pair, the pair's own input
buffer drives that pin at 15.6 ps, so the first gate inside the macro is
faster, and the flat timing asked 160.5 ps of hold against the model's
148.5 ps. The clock edge at the macro pin (11.4 ps at SS, against the ideal
edge of the models) delays the macro's tree by about 3 ps more. The model
comparison could not see either, because it timed both sides at the same
functional slews and an ideal clock edge.

Fix
---

- ``flow/views/liberty.tcl`` turns every setup and hold arc into a table over
  the clock pin's slew (0, 10, 20, 40 and 80 ps) and the data pin's slew (5,
  10, 20, 40, 80 and 160 ps, plus the functional slew). Each point is the
  arc's value at the functional slew moved by the change in the port's slack,
  timed with the derates on the extracted macro. The clock-to-output arcs
  become tables over the clock slew and the load, in the late and the early
  model.
- ``scripts/liberty_vs_extracted.tcl`` also times a fast drive (no wire load
  on the inputs, a 12 ps edge at both clock pins). On r11's models it fails
  with +20.7 ps of input hold at SS.
- ``flow/pair.mk``: the pair's placement, routing and final stages now hash
  the macro's models, which they read. Before, a new model left the pair's
  old repair in place.
- ``flow/pair/settings.tcl``: hold is repaired to 20 ps on the pair's global
  routes, because they read hold at the macro inputs 9.5 ps better than the
  extraction (10.1 ps against 0.6 ps at SS with a 10 ps margin).
- ``flow/cts.tcl`` and ``flow/clock_adjust.tcl`` were split into smaller
  files, with no change of any command. The cts, clock and global-route
  databases of a check run were byte-identical to r11's.

Results
-------

Every database of the macro up to ``final.odb`` is byte-identical to r11's
(``10_eco3.odb`` ``28de4966``, ``final.odb`` ``2a36732e``), so the macro's
figures repeat r11's. The models, the pair and the checks on them are new.

.. code-block:: text

   SIGNOFF PASS ogu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ogu_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
   liberty_vs_extracted: PASS ss worst +1.07 ps at west_data[97] input_hold_fast, 0 of 1464 figures over 10 ps
   liberty_vs_extracted: PASS tt worst +0.66 ps at west_data[93] input_hold_fast, 0 of 1464 figures over 10 ps
   liberty_vs_extracted: PASS ff worst +0.57 ps at s_axi_rdata[0] output_setup_fast, 0 of 1464 figures over 10 ps
   pair_flat_timing: PASS SS: setup_wns 6.63, setup_tns 0.00, setup_link 379.88, hold_wns 8.14, hold_tns 0.00, hold_link 158.55
   pair_flat_timing: PASS FF: hold_wns 5.02, hold_tns 0.00, hold_link 72.45

The pair's route stage added 276 cells in the stock repair and one padding
buffer (``u_west/scan_in[5]``, 19.9 ps before). Its own extraction then read
+20.4 ps of setup and +8.7 ps of hold at SS.

===============================  =============  ===========  =============
Pair figure                      r11            trial (10)   r12 (20)
===============================  =============  ===========  =============
flat hold at SS                  -9.77 ps       -0.27 ps     +8.14 ps
flat hold at FF                  -4.68 ps       +2.07 ps     +5.02 ps
flat setup at SS                 +6.63 ps       +6.63 ps     +6.63 ps
sign-off setup at SS (models)    +18.2 ps       n/a          +20.4 ps
sign-off hold (models)           +1.6 ps        +0.4 ps      +8.7 ps
pair repair, cells added         103            164          276
===============================  =============  ===========  =============

The trial column is a build on r11's layout with the slew-indexed models and
the old 10 ps margin, before the run. Its remaining miss lay at
``west_data[89]``, within 1 ps of what the models gave there, so the gap
left was the pair's own estimate of its global routes.

The macro's own figures (sign-off and ``make clock-figures``):

=====================================  ===================================
Figure                                 r12
=====================================  ===================================
setup at SS                            +6.6 ps
hold at SS and FF                      +17.4 ps and +5.0 ps
clock insertion at SS, TT and FF       236.0-298.1, 183.1-242.0, 155.2-217.3 ps
skew at SS, TT and FF                  62.1, 58.9 and 62.0 ps
port registers at SS, TT and FF        21.6, 19.2 and 21.5 ps apart
IR drop, VDD and VSS                   0.81% and 0.78%, at 31.8 mW
SLVT share                             2.65% of 44,938 cells
scan flush                             8 chains, 7,088 flops
=====================================  ===================================

Release
-------

After the run, ``signoff/pending`` was removed, because nothing in it fails,
and ``runs/signoff.csv`` took the run's figures (commit ``f199836``). ``make
handoff RUN=r12`` then wrote the package's manifest for that commit with a
clean tree. ``signoff run --release`` ran on both levels in the clone at
``f199836``, and ``signoff run --only lock`` on both levels in the working
checkout passed (2 of 2 items each).

.. code-block:: text

   SIGNOFF PASS ogu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS ogu_pair: 28 passed; not applicable: lock, frozen, antenna, rebuilt, goals, faults

An earlier ``--release`` run of ``ogu`` at ``f65803d``, started while the pair
was still being built, also passed with 29 checks.

Not checked
-----------

- The ECO's first round stopped once more at a pin without an access point
  and ran again in a new session (``flow/eco.sh``), as in r11.
- The macro's GDS differs from r11's in 1,224 bytes, although the database
  is the same. The first of them are the time stamps of the library and
  structure headers. The rest were not traced one by one.
- The lock check is not applicable in the clone, since the locked limits lie
  outside the repository.
