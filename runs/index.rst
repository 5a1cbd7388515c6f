Runs of the ogu macro
=====================

Each row is one flow run on the full-size design at ``LANES`` = 4, read from
``build/ogu/reports/``, the stage logs and, for routed runs, the sign-off
report. Timing is setup at SS with scan flops, clock gates, 5% OCV and 3%
uncertainty; r1 to r3 use ideal clocks and placement estimates, r4
propagated clocks on placement estimates, and r5 and r6 the extracted layout
as sign-off times it (r7 to r9, r11 and r12 too), and r10 the ECO's own extraction. r8 is rebuilt from a clean checkout, and r9 repeats it on another machine. r12 repeats r11's macro byte for byte and is the release candidate. r13 signs off r12's layout again with the drifting bench clocks of release 1.0.1. r14 is the first build of the speed grade ``ogu_fast`` at 800 ps, in the working checkout. r15 rebuilds its pair with least input delays for each corner, on r14's macro. r16 builds and signs off both grades from a clean clone and is release 1.1; its row gives ``ogu_fast``, and its ``ogu`` repeats r12's figures. r17 lays out both grades again from the mended RTL in a clean clone; its first row gives ``ogu`` (release 1.2) and its second ``ogu_fast``, which misses setup. r18 takes that layout of ``ogu_fast`` on from its fourth ECO round with a clock leaf buffer, a trim of hold buffers on the west chain inputs and a Vt swap, and signs off the grade and its pair (release 1.3). Hold is the worse of SS and FF, not timed before the
clock tree. Overflow is from global routing. DRC counts the router's markers
and sign-off's deck markers beyond the stock ones.

===  ============  ==================  =========  ========  =====  ========  =====  ====================
Run  Commit        Stage reached       WNS (ps)   TNS (ps)  Hold   Overflow  DRC    Area (um2, util.)
===  ============  ==================  =========  ========  =====  ========  =====  ====================
r1   work tree     detailed placement  -2.9       -15.5     n/a    0         n/a    15,479 (55%)
r2   work tree     detailed placement  +3.1       0         n/a    0         n/a    15,479 (55%)
r3   ``54b5658``   detailed placement  +3.1       0         n/a    0         n/a    15,479 (55%)
r4   ``1d0205f``   clock tree          +10.0      0         +2.4   n/a       n/a    15,987 (57%)
r5   ``d8cfbb4``   GDS, sign-off       +0.7       0         +2.1   0         0      15,868 (57.3%)
r6   ``028466b``   GDS, sign-off       -33.4      -64.7     -35.5  0         0      15,872 (57.3%)
r7   ``d4da313``   GDS, sign-off       +2.6       0         -3.8   0         0      16,089 (58%)
r8   ``850c912``   GDS, sign-off PASS  +3.3       0         +5.1   0         0      16,069 (57%)
r9   ``92b7b9e``   GDS, sign-off PASS  +3.3       0         +5.1   0         0      16,069 (57%)
r10  work tree     ECO round 1         +0.8       0         +4.9   0         0      n/a
r11  ``a9c4701``   GDS, sign-off PASS  +6.6       0         +5.0   0         0      57.0% of the core
r12  ``f65803d``   GDS, sign-off PASS  +6.6       0         +5.0   0         0      57.0% of the core
r13  ``5eb1ae5``   sign-off PASS       +6.6       0         +5.0   0         0      57.0% of the core
r14  ``21f0743``   GDS, ``ogu_fast``   +3.4       0         +0.7   0         0      57.4% of the core
r15  ``f12a4df``   ``ogu_fast_pair``   +9.0       0         +1.5   0         0      n/a (pair)
r16  ``320b9dd``   GDS, sign-off PASS  +3.4       0         +0.7   0         0      57.4% of the core
r17  ``98e448b``   GDS, sign-off PASS  +3.5       0         +4.8   0         0      n/a
r17  ``cc47752``   GDS, ``ogu_fast``   -3.0       -8.4      +5.0   0         0      n/a
r18  ``53f9ff4``   GDS, sign-off PASS  +4.0       0         +5.0   0         0      57.5% of the core
r19  ``9d71cbf``   GDS, sign-off PASS  +3.5       0         +4.8   0         0      57.0% of the core
r19  ``9d71cbf``   GDS, ``ogu_fast``   +4.0       0         +5.0   0         0      57.5% of the core
===  ============  ==================  =========  ========  =====  ========  =====  ====================

Records:

.. toctree::

   r1_first_placement
   r3_supply_checks
   r4_scan_and_clock_tree
   r5_first_route
   r6_eco_fixes
   r7_clock_stage_and_incremental_eco
   r8_clean_rebuild_and_signoff
   r9_repeat_and_model_comparison
   r10_slvt_tree_and_rebalance
   r11_clean_rebuild_slvt_tree
   r12_release_candidate
   r13_release_1_0_1
   r14_fast_grade_first_build
   r15_pair_least_delays_by_corner
   r16_release_1_1
   r17_release_1_2
   r18_release_1_3
   r19_clean_release
   size
