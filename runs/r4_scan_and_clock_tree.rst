r4: scan chains and the clock tree
==================================

r4 continues r3's placed database through two more stages, ``make scan`` and
``make cts``. It is not yet part of CI and has not been routed.

Scan stitching (``flow/scan.tcl``) builds eight chains by location: chains 0
to 6 on ``core_clk`` with 958 or 959 flops each and chain 7 on ``ctrl_clk``
with 380. Each chain runs down one half of its slab and back up the other, so
both ends lie near the north scan ports, and the flops behind one clock gate
stay together. A first order by pure location needed 3,989 hold cells after
the tree; keeping gate groups together brought that to 1,717 at the cost of
longer scan wiring (2,203 to 5,847 um a chain). No chain ends on a
synchroniser's first stage, and every chain was walked from ``scan_in[k]`` to
``scan_out[k]`` to check its length and clock. After stitching, the worst slack
was -43.1 ps on a ``scan_out`` port path, which the repair after the tree
closed.

The clock tree (``flow/cts.tcl``) uses LVT buffers and M5 wire estimates. Each
SRAM's clock gate drives one BUFx12f, so that a regfile's read and write clocks
come from one buffer and the 14 SRAM pins are sinks of the register tree with
their load counted. Grouping the 89 clock gates in eights within 60 um took
skew from 85 to 73.5 ps. From ``build/ogu/reports/cts_clock.txt``:

.. code-block:: text

   clock    corner  sinks    min_ps    max_ps   skew_ps   west_ps   east_ps   sram_ps
   core_clk slow     6710     271.3     344.8      73.5     340.4     336.4     305.2
   core_clk fast     6710     153.5     204.9      51.4     200.5     198.6     169.6
   ctrl_clk slow      382     109.5     113.6       4.1         -         -         -
   core_clk slow: 137 west and 137 east port registers between 322.3 and 344.8 ps

After the SDC was sourced again with ``clock_tree_built`` set, setup and hold
repair gave:

=======  ==========  ==========  ==========
Corner   Setup WNS   Setup TNS   Hold WNS
=======  ==========  ==========  ==========
SS       +10.0 ps    0           +17.0 ps
FF       +146.8 ps   0           +2.4 ps
=======  ==========  ==========  ==========

with 2,336 hold buffers and 44,435 standard cells (no SLVT).

=========================================  ========  ===========
Target                                     Limit     r4
=========================================  ========  ===========
insertion at SS                            350 ps    344.8 ps
skew at SS                                 80 ps     73.5 ps
west and east port registers               25 ps     22.5 ps
clock-pin slew at TT                       60 ps     not measured
=========================================  ========  ===========

What failed or is open: 38 of 7,102 clock pins are above 60 ps of slew at SS
(worst 142 ps on lane word registers at the end of long leaf wires). The limit
is judged at TT, which this flow does not load, so the TT figure is unknown.
``repair_clock_nets -max_wire_length 40`` cleared the slew but raised skew to
140 ps and insertion to 411 ps, and smaller sink clusters left the slew as it
was, so neither is in the flow. The insertion figures include about 50 to
60 ps from the BUFx2 driving cell that the SDC sets on the clock ports. FF hold
has only 2.4 ps left after legalisation. These figures are from placement
parasitic estimates; none is from an extracted layout.
