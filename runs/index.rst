Runs of the ogu macro
=====================

Each row is one flow run on the full-size design at ``LANES`` = 4, read from
``build/ogu/reports/`` and the stage logs. Timing is setup at SS with ideal
clocks, scan flops, clock gates, 5% OCV and 3% uncertainty, from placement
parasitic estimates. Hold is not timed before the clock tree; r4's hold figure is the worse of SS
and FF, with propagated clocks. Overflow is the
global-route estimate after detailed placement. No run has been routed, so
there is no DRC count yet.

===  ============  ==================  =========  ========  =====  ========  =====  ====================
Run  Commit        Stage reached       WNS (ps)   TNS (ps)  Hold   Overflow  DRC    Area (um2, util.)
===  ============  ==================  =========  ========  =====  ========  =====  ====================
r1   work tree     detailed placement  -2.9       -15.5     n/a    0         n/a    15,479 (55%)
r2   work tree     detailed placement  +3.1       0         n/a    0         n/a    15,479 (55%)
r3   ``54b5658``   detailed placement  +3.1       0         n/a    0         n/a    15,479 (55%)
r4   ``1d0205f``   clock tree          +10.0      0         +2.4   n/a       n/a    15,987 (57%)
===  ============  ==================  =========  ========  =====  ========  =====  ====================

Records:

.. toctree::

   r1_first_placement
   r3_supply_checks
   r4_scan_and_clock_tree
   size
