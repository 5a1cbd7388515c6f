Abutted pair
============

``ogu_pair`` holds two hardened ``ogu`` macros side by side, ``u_west`` with
instance number 0 and ``u_east`` with instance number 1, both in R0. The east
chain outputs of ``u_west`` touch the west chain inputs of ``u_east`` on the
same track and layer, so the 137-bit chain crosses from one macro to the next
by abutment alone. The pair exists to prove that abutment: its chain link is
timed through the macros' Liberty views at the slow and the fast corner, and
the same link can be timed flat from both netlists.

The pair adds nothing to the function. Its testbench (``tb/ogu_pair_tb.sv``)
sends beats for instance 0, instance 1 and other instances through both
macros, checks the results of each macro against the generated cases in
``tests/cases``, and reaches each macro over its own AXI4-Lite port.

Ports
-----

============================  =========================================
Ports                         Use
============================  =========================================
``west_*``                    chain input of ``u_west``, as on ``ogu``
``east_*``                    chain output of ``u_east``, as on ``ogu``
``core_clk``, ``core_rst_n``  shared by both macros
``ctrl_clk``, ``ctrl_rst_n``  shared by both macros
``s0_axi_*``                  AXI4-Lite slave of ``u_west``
``s1_axi_*``                  AXI4-Lite slave of ``u_east``
``scan_en``, ``test_mode``    shared by both macros
``scan_in[k]``                into chain ``k`` of ``u_west``
``scan_out[k]``               out of chain ``k`` of ``u_east``
============================  =========================================

Scan chain ``k`` of ``u_west`` feeds scan chain ``k`` of ``u_east``, so each of
the eight pair chains is as long as both macro chains together. The instance
numbers are tied inside ``rtl/ogu_pair.sv``.

Floorplan
---------

The die is the two macros plus a column on each side and a band along the
north. Nothing else is placed beside or under the macros.

==========================  ==============  =========================================
Item                        Size (um)       Reason
==========================  ==============  =========================================
``ogu``                     243.0 x 121.5   the macro's frozen outline
side column, west and east  8.64            a buffer for each of the 137 chain ports,
                                            20 sites of 0.432 um so that ``u_west``
                                            keeps its pins on the M5 tracks
north band                  10.8            36 rows for the north port buffers, the
                                            clock buffers and the repeaters between
                                            the macros, three empty rows above the
                                            macro pins and one at the die edge
die                         503.28 x 132.3  2 x 8.64 + 2 x 243.0 by 121.5 + 10.8
==========================  ==============  =========================================

The macros stand on the south edge of the die. Every chain port sits at the
pair's edge on the track and layer of the macro pin behind it (M4 or M6), with
one buffer between them in the side column. Rows in the side columns start
5 um below the lowest chain pin, because no other cell goes there.

The lowest 0.81 um of the band (three rows) holds no cell, rail or M5 strap,
because the router reaches each north pin of a macro on M5 from above.

Every other port is on the north edge, on M5. Each AXI and scan port stands
above the macro pin that it serves, so its wire runs straight down through the
band. The shared ports stand midway between the two pins that they serve:
``core_clk`` at the centre of the die, ``ctrl_clk`` midway between the two
``ctrl_clk`` pins, and ``scan_en`` midway between the two ``scan_en`` pins.

Note that ``ogu`` is 5,062.5 M5 pitches wide. When the two macros abut, the
north pins of ``u_east`` are half a pitch off the M5 tracks of ``u_west``. The
floorplan therefore adds a second set of M5 tracks, 0.024 um over, so that the
router can reach those pins. In the chip row every second instance is in the
same position.

Clocks
------

Each clock has a root buffer (``BUFx24``) under its port and a leaf buffer
(``BUFx12f``) just above the clock pin of each macro. The two trunk branches
between the root and the leaves are 121.5 um long and equally long, so both
macros see the clock at the same time. The trunks are routed on M6 and M7 at
0.16 um, five times the minimum width, because a minimum-width branch adds
about 60 ps at SS. The global router keeps only clock nets without registers
on the clock layers, and the leaves make the trunks such nets.

The clock arrives at the macro pins about 85 ps after the pair's pins at SS and
about 55 ps at FF. The two macros differ by less than 5 ps.

Power
-----

The pair's supply pins are M9 straps. M8 straps cross both macros and drop onto
the M7 supply straps of each ``ogu``. The band and the side columns have their
own M1 and M2 rails and M5 to M7 straps, which join M8.

=====  ===========  ==========  ================================================
Layer  Width (um)   Pitch (um)  Connection
=====  ===========  ==========  ================================================
M9     1.6          6.4         supply pins, vias to M8 at a cut pitch of 0.114
M8     1.6          6.4         vias to the macros' M7 straps and to the band's
                                M7, at a cut pitch of 0.34 by 0.08
M7     0.544        10.8        band and columns only
M6     0.288        2.7         band and columns only
M5     0.12         5.4         band and columns only, not in the strip above
                                the macros' pins
=====  ===========  ==========  ================================================

The static IR drop limit of 2% a rail is shared out between the levels:
1.2% inside ``ogu`` and 0.8% in the pair's M8 and M9 grid. The drop is judged
from a micro-bump array at 40 um pitch, 13 columns by 3 rows centred on the
die, with VDD and VSS alternating as a checkerboard. Each bump feeds the M9
straps of its net under its pad.

Timing budgets
--------------

The pair has no registers of its own, so its port delays count from the clock
at its pins. Each macro's budgets count from the clock at its registers, which
arrives 170 to 400 ps after the pair's ``core_clk`` pin (the pair's own tree
takes 51 ps at FF and 84 ps at SS in run r11, and the macro's from 130 ps at FF
with OCV in run r10 to its 350 ps limit) and 70 to 150 ps after the
``ctrl_clk`` pin. Every pair budget adds
that arrival to the macro's own budget and takes the harder bound.

==================  ================  ================  ==============================
Ports               Input (ps)        Output (ps)       Derivation
==================  ================  ================  ==============================
``west_*``          200 to 889        none              489 + 400; the least is set
                                                        by the neighbour's 226 ps
                                                        clock-to-output at FF
                                                        with OCV (run r10)
``east_*``          none              0 to 89           489 - 400
``s0_axi_*``,       70 to 861         0 to 561          711 + 150 and 711 - 150
``s1_axi_*``
``scan_in[0..6]``   170 to 844.5      none              444.5 + 400
``scan_out[0..6]``  none              0 to 44.5         444.5 - 400
``scan_in[7]``      70 to 1,039       none              889 + 150
``scan_out[7]``     none              0 to 739          889 - 150
==================  ================  ================  ==============================

In shift mode the scan budgets are 5,000 ps with the same arrivals added. The
abutted link between the macros has no budget of its own: it is the output
path of ``u_west`` plus the input path of ``u_east`` within 862 ps, which the
views time directly.

The route stage repairs hold with the stock repair to a margin of 20 ps, and
then pads each macro input that still misses it with a chain of ``BUFx2``
cells, about 25 ps each at SS, pass by pass on the global routes. The margin
is 20 ps because the global routes read hold at the macro inputs about 10 ps
better than the extracted layout (10.1 ps on the global routes against 0.6 ps
extracted, at SS, with a margin of 10 ps). On r8's views the stock repair
stopped short (RSZ-0064: -127.2 ps at ``u_west/scan_in[5]``), and two pins
took 12 buffers. On the current views, whose check arcs are tables over the
clock and data slews at the pin, the stock repair reaches the margin but for
a fraction of a picosecond at one or two pins, which take one buffer each.

Building and checking
---------------------

You build the pair with ``make pair``. It reads the macro from its hand-off
package (``build/handoff/ogu``, see :doc:`integration`) alone, and make builds
the package first. The stages are ``pair-synth``, ``pair-floorplan``,
``pair-pdn``, ``pair-place``, ``pair-route``, ``pair-final`` and ``pair-gds``,
each into ``build/ogu_pair``. Set ``OGU_VIEWS`` to a folder with the same
files to start from other views of the same macro. You run the sign-off with
``signoff run signoff/ogu_pair.toml``, which reads the same package.
The flat timing of the pair runs with ``make pair-flat-timing`` once both
sign-off runs have written their netlists and extractions; it reads both
levels' final netlists and SPEF and times the pair at SS and FF.

The pair of the speed grade, ``ogu_fast_pair``, builds with
``make pair GRADE=ogu_fast`` into ``build/ogu_fast_pair`` from
``build/handoff/ogu_fast`` alone, and signs off with
``signoff/ogu_fast_pair.toml``. Its constraints
(``constraints/ogu_fast_pair_func.sdc`` and ``ogu_fast_pair_shift.sdc``) read
the same ``ogu_pair_common.sdc`` with an 800 ps ``core_clk``, 24 ps of setup
uncertainty and a chain budget of 440 ps on each side. In the functional mode
the scan ports of chains 0 to 6 take the same 440 ps instead of half a period,
because half of 800 ps is the 400 ps of the latest clock arrival at the
macros' registers and would leave ``scan_out`` no delay outside the pair.

CI builds no package, so ``make ci-early-pair`` synthesises the pair with
``OGU_RTL`` set, which reads each ``ogu`` as a black box with the ports of its
RTL, into ``build/ogu_pair_early/synth.v``. It then runs
``signoff run signoff/ogu_pair.toml --early`` on that netlist, which holds the
pair's constraints to its limits in both modes. Where the package is missing,
the early run has no Liberty for the macro and does not judge the paths into
and out of it.

The macro's abstract blocks every layer that the macro uses over its whole
area, its pins included. With a gap of one spacing cut around each pin, the
router found no access point for ``core_clk``, a 24 by 84 nm pin on M5 at the
north edge (DRT-0073); with the whole obstruction the pair routes with no
marker.
