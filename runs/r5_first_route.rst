r5: first route and first whole sign-off
========================================

r5 takes the clock tree of ``flow/cts.tcl`` through global routing, detailed
routing, a timing ECO, fill and GDS (``make gds`` at commit ``d8cfbb4``), and
runs the whole sign-off on it (``signoff run signoff/ogu.toml --out
build/signoff/ogu``). It is the first routed ``ogu``.

Clock tree before routing
-------------------------

The tree of r4 left 38 clock pins above 60 ps of slew at SS, at the end of
leaves that the tree builder had left beside their clock gate, up to 60 um from
their registers. The stage now moves each such leaf buffer to its registers'
median and gives registers still over 30 um away a twin buffer on the same
parent net. That took the worst clock-pin slew at SS from 142 to 36 ps.

The first global route then read 59 ps more insertion on some branches than
the tree's M5 estimate, and 124 ps of skew against one egress path (setup
-216 ps before repair). The routed leaves run on M2 and M3, not M5, so the
tree is now built against an M3 estimate with register leaves within 30 um.

=================  ===============  ==================
Estimate           Insertion at SS  Skew at SS
=================  ===============  ==================
M5 (r4 tree)       269.5-344.8 ps   75.3 ps
global route       278.6-390.0 ps   111 ps
M3 (r5 tree)       267.6-353.5 ps   86.0 ps
=================  ===============  ==================

Routing and ECO
---------------

Global routing used 22.5% of the resources with no overflow. Repair on the
routed estimates took setup from -120.5 to -2.5 ps at SS, but left hold at FF
at -23.3 ps on the write addresses of bank 2. Detailed routing took 34 minutes
at 8 threads, from 16,276 markers after the first pass to none.

The ECO (``flow/eco.tcl``) reads the extraction once for each corner, repairs
setup and then hold, legalises only the new and resized cells and routes the
block again. Routing only the changed nets among the old wires left the router
with over a million markers, and incremental global routing in a fresh session
gave guides that missed pins on hundreds of untouched nets, so the stage
rebuilds the global routes and routes every signal net again (40 minutes).

===========  ==========  ==========  ==========
Extracted    Setup SS    Hold SS     Hold FF
===========  ==========  ==========  ==========
before ECO   -2.4 ps     +4.7 ps     -21.6 ps
after ECO    +0.7 ps     +10.7 ps    +2.1 ps
===========  ==========  ==========  ==========

The ECO added 54 cells. Sign-off's own timing gave the same three figures.

Sign-off
--------

.. code-block:: text

   PASS  lock, size, design, bench, coverage, mutants, goals, faults
   OPEN  structure    9 constant outputs and 28 unread inputs not listed
   OPEN  electrical   slew/func/SS: 125 pins over; worst 0.3888 ns (at most 0.32)
                      port_buffers: test_mode meets logic with no buffer
   OPEN  clocks       slew/func/TT: 80.858 ps (at most 60), 8 of 7092 pins over
   SIGNOFF FAIL ogu

Every other group failed only on its own row of ``signoff/pending``, which no
longer applied once the layout existed (setup +0.68 ps, hold +2.1 ps, 0 router
violations, 0 DRC markers beyond the stock ones, LVS clean, IR drop 0.66%,
31.2 mW). The project's scripts on the same layout:

=========================  ====================================================
Script                     Result
=========================  ====================================================
layout check               all pass: 243.0 x 121.5 um, 53.9% at start, SLVT 0%
scan flush                 PASS, 8 chains, 7,088 flops
four-state reset           PASS, 10 outputs and 5 internal signals
Liberty against layout     PASS, worst 0.69 ps at SS
clock figures, SS          insertion 285.1-375.0 ps, skew 89.9 ps, port
                           registers 33.3 ps apart: all three miss
clock figures, FF          insertion 164.8-237.5 ps, skew 72.7 ps pass, port
                           registers 28.5 ps apart miss
=========================  ====================================================

What failed stays open: the clock targets at SS, the eight clock pins over
60 ps at TT, the SS slew on 125 pins and the unbuffered ``test_mode``. The
unread and constant AXI bits are listed with their reasons after this run.
