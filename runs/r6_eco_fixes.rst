r6: ECO for slew, test_mode and clock leaves
============================================

r6 reruns the ECO of r5 from the same routed database (``make gds`` at commit
``028466b``) with three fixes for what r5's sign-off found: a BUFx2 on
``test_mode`` at its pin, the eight clock leaf drivers whose registers see over
50 ps at SS upsized (BUFx8 to BUFx12f), and ``repair_design`` on the extracted
layout ahead of timing repair. The ECO repaired against r5's extraction and
then routed every signal net again, as r5's ECO did.

=====================================  =============  =============
Sign-off figure                        r5             r6
=====================================  =============  =============
setup at SS                            +0.7 ps        -33.4 ps (8 endpoints)
hold at SS                             +10.7 ps       -13.7 ps (5)
hold at FF                             +2.1 ps        -35.5 ps (77)
pins over the SS slew limit            125            21
``test_mode`` without a buffer         yes            no
clock pins over 60 ps at TT            8 (80.9 ps)    5 (62.8 ps)
router and DRC markers                 0              0
IR drop                                0.66%          0.68%
placed cells                           44,954         44,998
=====================================  =============  =============

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.03339 ns ... 8 of 15673 endpoints miss
                      hold/func/FF: -0.035489 ns, u_datapath.g_bank[2].u_bank.add_word[2]$_DFF_P_/QN
                      to u_datapath.g_bank[2].u_bank.u_sram.u_sram/waddr_in[2]; 77 of 15666 endpoints miss
   OPEN  electrical   slew/func/SS: 21 pins over; worst _40379_/A1 0.395 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 62.752 ps (at most 60), 5 of 7092 pins over
   SIGNOFF FAIL ogu

The other failing groups failed only on rows of ``signoff/pending`` written
before routing, which the run reports as stale and which are removed after it.
The fixes worked where they acted, and the full reroute undid the timing: the
repair was sized on r5's wires, and every net then got new ones. Repairs of
this kind belong before detailed routing, on the global routes, with the ECO
left to small patches. That is the next change to the flow.

=========================  ====================================================
Script (r6 layout)         Result
=========================  ====================================================
layout check               all pass, SLVT 0% of 44,998 cells
scan flush                 PASS, 8 chains, 7,088 flops
Liberty against layout     PASS, worst 0.71 ps at SS
clock figures, SS          insertion 288.3-367.0 ps misses, skew 78.6 ps passes,
                           port registers 32.2 ps apart misses
clock figures, FF          insertion 160.6-215.9 ps and skew 55.3 ps pass,
                           port registers 28.2 ps apart misses
=========================  ====================================================

Not run on r6: the ``ogu_pair`` sign-off and its flat timing, which wait for a
macro whose own run passes.
