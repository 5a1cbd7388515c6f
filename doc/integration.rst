Integration notes
=================

HORTENSIA-OGU is delivered as the hard ASAP7 macro ``ogu``, of which you place
eight identical instances in one west-to-east row. The 137-bit chain enters
each instance on its west edge and leaves on its east edge, and the row forms
one chain that starts and ends on the DRAM side. Each instance also has its
own AXI4-Lite slave on ``ctrl_clk``. The ports and registers are specified in
:doc:`interface`, the budgets are derived in :doc:`plan`, and the pair is
described in :doc:`pair`. Every measured figure names the run that made it.

Release 1.3 holds both grades on the RTL of commit ``3f1c881``. Run r19, one
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
``9d71cbf``, built both grades and both pairs from synthesis to GDS, and all
four levels passed every check of sign-off under the release bars, and every
check of the project's own (see `Speed grade ogu_fast`_ for the grade). The
README gives each verdict and figure, and :doc:`release` names the releases.

The row
-------

Place the instances in R0, side by side with no gap. One instance is
243.0 x 121.5 um (run r19), which makes the row 1,944.0 um wide. Every east chain
output lies on the same track and layer as the west chain input of the same
bit, so each link of the chain is made by abutment alone, with no wire or cell
between the instances. Drive the west chain inputs of the westernmost instance
from the DRAM side, and take the east chain outputs of the easternmost
instance back to it.

=========================================  =====  ======  ================================
Pins                                       Count  Side    Layer
=========================================  =====  ======  ================================
``west_*`` (valid, tag, data)              137    west    M4 and M6, in the north band
``east_*`` (valid, tag, data)              137    east    track and layer of each west pin
``s_axi_*``                                112    north   M5
``core_clk``, ``ctrl_clk`` and resets      4      north   M5, ``core_clk`` at the centre
``inst_id``                                3      north   M5
``scan_en``, ``test_mode``, scan chains    18     north   M5
``VDD``, ``VSS``                           2      top     M7 straps
=========================================  =====  ======  ================================

The south edge carries no pins, and other blocks can be placed against it. The
pin-order file gives the position of every pin. The abstract blocks M1 to M7
over the macro, pins included, apart from a strip along the south edge (see
`Power`_). Route nothing over the instances below M8.

The macro is 5,062.5 M5 pitches wide. The north pins of every second instance
therefore lie half a pitch off the M5 tracks of the first. Add a second set of
M5 tracks 0.024 um over the first, as the pair floorplan does, so that the
router reaches every north pin. Keep the lowest 0.81 um above the instances
free of cells, rails and M5 straps, because the router reaches each north pin
on M5 from above.

Tie ``inst_id`` of the instances to 0 to 7 from west to east. An instance
consumes a beat only when the instance number in its tag equals ``inst_id``.
Any order of distinct numbers works, but two instances with the same number
would both take the same beats. Numbering from west to east makes the ``ID``
register of each instance show its position, which lets software check every
tie-off. ``inst_id`` must not change while a clock runs, because the macro
times it only against a bound of one ``core_clk`` period.

The pair as the model of every link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ogu_pair`` holds two instances, numbers 0 and 1, abutted exactly as in the
row, and signs off at SS and FF through the macro views. Every link of the row
is the same circuit, with the same macro on both sides, the same pins touching
and the same models timing it. Only two things change from link to link. The
north pins alternate between the two M5 track sets, and the pair has one
instance on each. The clock comes from your tree, and the skew between
neighbours has the budget below. Within it, the pair stands for all seven
links.

Chain budget and latency
~~~~~~~~~~~~~~~~~~~~~~~~

A link is the output path of the western instance plus the input path of the
eastern one, and it must close within one ``core_clk`` period less the setup
uncertainty. The port budgets in `Clocks`_ leave each side this share:

====================================================================  ========
Part of the link                                                      ps
====================================================================  ========
``core_clk`` period less the setup uncertainty of 3%                  862
output path inside the western instance                               373
input path inside the eastern instance                                373
left for the clock arrival difference at the two chain registers      116
====================================================================  ========

The arrival difference is your skew between the two ``core_clk`` pins plus the
spread of the chain port registers inside the macro. With the spread of run r19
at SS (22.4 ps, see `Clocks`_), keep your skew between the ``core_clk`` pins of
neighbours within 93 ps at SS. The flat timing of the pair in run r12, on
both netlists and their extractions, gives the link +379.9 ps of setup and
+158.6 ps of hold at SS, and +72.5 ps of hold at FF, with both macros clocked
almost together. At FF the link's hold is the tighter bound, so keep your skew
between neighbours within 72 ps there.

A beat that an instance does not consume leaves its east side exactly three
``core_clk`` cycles after it was sampled on the west side. A consumed beat
leaves in the same slot three cycles later, as a result or as an empty beat.
Every beat therefore crosses the row in 24 ``core_clk`` cycles (21.3 ns).

Clocks
------

``core_clk`` (1.125 GHz) clocks the chain, the datapath and scan chains 0 to
6. ``ctrl_clk`` (562.5 MHz), asynchronous to ``core_clk``, clocks the AXI4-Lite
registers and scan chain 7. The macro was closed against these external
delays, counted from the mean clock arrival at its registers, and your logic at
the ends of the row and at every ``s_axi_*`` port must stay within them:

=======================================  ===========  ===========  ==============
Ports                                    Mode         Budget (ps)  Clock
=======================================  ===========  ===========  ==============
``west_*`` in, ``east_*`` out            functional   489          ``core_clk``
``s_axi_*`` in and out                   functional   711          ``ctrl_clk``
``scan_in[0..6]``, ``scan_out[0..6]``    functional   444.5        ``core_clk``
``scan_in[7]``, ``scan_out[7]``          functional   889          ``ctrl_clk``
every scan port                          shift        5,000        both
=======================================  ===========  ===========  ==============

Balance your tree against the insertion below, from ``make clock-figures`` on
the extracted layout of run r19.

======  ==================  =========  ============================  ==================
Corner  ``core_clk`` (ps)   Skew (ps)  Chain port registers (ps)     ``ctrl_clk`` (ps)
======  ==================  =========  ============================  ==================
SS      211.2 to 281.9      70.7       241.1 to 263.5, 22.4 apart    87.2 to 93.4
TT      162.5 to 232.2      69.7       187.6 to 204.6, 17.1 apart    64.5 to 70.3
FF      137.2 to 208.1      70.9       158.1 to 175.3, 17.2 apart    52.4 to 58.2
======  ==================  =========  ============================  ==================

The script takes each arrival midway between the early and the late one, so
the OCV derates are left out. It drives the clock pin through the
``BUFx2_ASAP7_75t_R`` of the constraints, whose delay is part of the figures.
The Liberty models state the arrival from an ideal edge at the pin as their
clock tree paths, at all three corners.

Timing models
-------------

Each corner has two models. Read ``ogu_<corner>.lib`` for setup and
``ogu_<corner>_early.lib`` for hold, in OpenSTA with ``read_liberty -max`` and
``read_liberty -min``. The two differ only in their clock-to-output arcs.

======  ====================  =================================
Corner  Conditions            Use
======  ====================  =================================
SS      0.63 V, 100 C         setup and hold
TT      0.70 V, 25 C          clock slew and typical insertion
FF      0.77 V, 0 C           hold
======  ====================  =================================

The models are written as follows:

* Each corner is written in a session of its own that reads only its own
  standard-cell libraries, because with several corners loaded every model
  would take the clock-to-output of the slow corner.
* The clock is propagated through the routed tree from an ideal edge at each
  clock pin. The kit's extraction rules hold one corner, so one extraction
  serves all three corners.
* The ports are ideal, with no driving cell on the inputs and no load on the
  outputs, because ``write_timing_model`` would count them into every arc and
  the next level would count them again.
* Each setup and hold arc is a table over the slew at the clock pin (0 to
  80 ps) and the slew at the data pin (5 to 160 ps). One point of each row is
  the slew that a ``BUFx2_ASAP7_75t_R`` gives at the input with the wire load
  of the constraints (about 40 ps on a chain input), where the arc is the
  value of ``write_timing_model``. Every other point is that value moved by the
  change in the port's slack, timed on the extracted macro. A pin that you
  drive harder gets less delay inside the macro and needs more hold: at SS,
  ``west_data[123]`` asks 148.5 ps of hold at 42 ps and 157 ps at 15 ps.
* The clock-to-output arcs are tables over the slew at the clock pin and the
  load. A slower clock edge delays the macro's tree, by about 3 ps at SS for
  a 12 ps edge.
* Every setup and hold arc carries the macro's own OCV: the 5% derate on the
  macro's clock and data paths, and the 10% SRAM derate where an input reaches
  an SRAM. ``write_timing_model`` leaves every derate out, so each arc gets the
  difference between the port's slack without and with the derates, for its
  own edge.
* The clock-to-output arcs carry no derate. In the late model each holds the
  latest path to the output, and in the early model the earliest. The
  earliest path is shorter by the pin capacitance ranges of the kit (about 5%
  of the path), and the AXI ready outputs, which are built from three
  registers, change up to 247 ps earlier at SS than their latest path.

At the next level you apply your own ``set_timing_derate`` to the models'
arcs, as the macro's 5% OCV on its internal clock-to-output paths, and your own
clock uncertainty, driving cells and loads. The pair constraints do exactly
that.

``make liberty-vs-extracted`` times the extracted macro with OCV and the SRAM
derate, as sign-off does, and the models as the next level does, and compares
input setup, input hold, output late and output early arrival port by port
against a limit of 10 ps. It does so twice, once with the functional drivers
and loads and an ideal clock edge, and once with a fast drive (inputs without
wire load and a 12 ps edge at both clock pins, close to what the pair gives).
In run r19 the worst difference was 1.11 ps at SS, 0.68 ps at TT and 0.57 ps
at FF, all of them at the fast drive.

Resets and registers
--------------------

Both resets are active low. Each acts at the first rising edge of its clock
after the pin falls and is released through a synchroniser in its own domain.
Hold each reset low for at least 16 ``core_clk`` cycles and 8 ``ctrl_clk``
cycles (both 14.2 ns), with both clocks running. You can assert and release
the two resets in either order, alone or together. :doc:`interface` (section
Resets) gives what each reset does alone and with the other, and in which
cycle the first chain beat and the first AXI request after a reset are taken.
In the row, note these consequences:

* From the first ``core_clk`` edge after the pin falls, a core reset drops
  chain beats and holds ``east_valid`` at 0. A core reset of one instance
  therefore cuts the chain for every instance east of it and drops the
  results of every instance west of it. Reset the core domains of the row
  together, or stop chain traffic before you reset one instance alone.
* A core reset returns the parameter sets to their reset values. Write and
  apply the parameters again afterwards.
* A control reset of one instance leaves its core and the chain running.

Each instance has its own AXI4-Lite slave with 12-bit byte addresses. Give
each instance a window of its own in your address map. The register map,
reset values and responses are in :doc:`interface` (section Registers).

Scan
----

======  ============  ====================
Chain   Clock         Flops (run r4)
======  ============  ====================
0 to 6  ``core_clk``  958 or 959 each
7       ``ctrl_clk``  380
======  ============  ====================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and run r19 flushed all
8 chains of the final netlist, 7,087 flops in all. Every stage inverts the bit
it passes on, because the ASAP7 scan flop has only an inverted output.
``scan_en`` at 1 shifts every chain and opens every clock gate. ``test_mode``
at 1 passes each reset pin straight to its registers, and the tester then
controls the resets. Both are 0 in functional mode.

Shift runs at 100 MHz on both clocks. Change ``scan_en`` and ``test_mode``
only between test phases, several shift periods ahead of the edge that uses
them, because the macro bounds them at 2,000 ps with no clock. The models time
no arc from ``test_mode``, so hold it at 0 in your shift-mode timing, as the
pair does.

You can thread chain ``k`` through the row, as the pair does from its western
instance to its eastern one, or bring out the chains of each instance
separately. Some scan inputs ask a large hold at SS, because their chains
start on a flop late in the clock tree, and the models' hold arcs include the
macro's OCV. In run r19 the stock hold repair of the pair, to a margin of
20 ps on its global routes, met hold at every macro input with 155 buffers, and
the padding step behind it added none, with ``scan_in`` changing no earlier
than 170 ps after the clock
pin. Repair your hold with a margin that covers the difference between your
estimate and your extraction, since the pair lost 9.5 ps there.

Power
-----

The supply pins of the macro are its ``VDD`` and ``VSS`` straps on M7, which
run north to south. They are 0.544 um wide at a pitch of 10.8 um, with one
more pair over each scatter bank, and the pin-order file lists each strap by
its x position. Nothing of the macro grid lies above M7. You provide M8, M9
and the bumps. The pair builds them as the table gives, and its drop, given
below, is the only measured figure for such a grid.

=====  ==========  ==========  =====================================================
Layer  Width (um)  Pitch (um)  Connection
=====  ==========  ==========  =====================================================
M8     1.6         6.4         runs west to east across every instance, with vias
                               to each M7 strap at a cut pitch of 0.34 by 0.08 um
M9     1.6         6.4         vias to M8 at a cut pitch of 0.114 um
=====  ==========  ==========  =====================================================

The pair feeds M9 from micro-bumps with 20 um pads at 40 um pitch, 13 columns
by 3 rows, with ``VDD`` and ``VSS`` alternating as a checkerboard. Space the
via cuts as given, because the default via arrays of the grid generator break
the via spacing of the deck. The M7 straps end 2.15 um above the south edge,
and the abstract's obstructions leave only the southern 0.175 um of the macro
free (0.133 um in ``ogu_fast``). Block M1 to M7 over the whole outline of each instance before you
build the grid, as the pair does, or stray straps land there.

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add:

==============================================  =======  ===============================
Level                                           Limit    Run r19
==============================================  =======  ===============================
``ogu``, M1 to M7                               1.2%     ``VDD`` 0.781%, ``VSS`` 1.055%
your grid from the bumps to the M7 straps,      0.8%     ``VDD`` 0.77%, ``VSS`` 0.53%
measured on ``ogu_pair``
==============================================  =======  ===============================

The drops rest on the power that sign-off analysed at the typical corner with
the activity of the testbench on the final netlist, 31.7 mW for one ``ogu``
and 63.7 mW for the pair (run r19). A row of eight therefore draws about
254 mW. The SRAM part of that power is not analysed but fixed, at 2.5 mW for
each of the six ``fakeram_256x128`` and 1.2 mW for each of the four
``fakeregfile_128x64``, 19.8 mW for each instance. Sign-off reads copies of
the SRAM views without their own clock-edge energy, so that these figures
stand alone.

Estimated figures
-----------------

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64`` views,
which exist at the typical corner only and have no layout. These figures rest
on them and are estimates:

* every timing figure at SS and FF of a path through an SRAM, where the macro
  sign-off used the typical SRAM timing with a 10% derate
* the SS and FF models, which read the typical SRAM timing
* the power and the IR drop at both levels, which rest on the fixed SRAM power
* the GDS, which holds each SRAM as an empty cell and gives your DRC and LVS
  no SRAM interior

Speed grade ``ogu_fast``
------------------------

The speed grade ``ogu_fast`` is the same RTL hardened for a ``core_clk`` of
800 ps (1.25 GHz) at SS. It is a drop-in for the slot of ``ogu``: a row may
hold either grade, and a chip takes one or the other without a floorplan
change. Its package ``build/handoff/ogu_fast`` has the same file names as
``build/handoff/ogu``. Release 1.3's packages of both grades are run r19's,
whose manifests name commit ``9d71cbf``; release 1.1's package (run r16)
holds the RTL before the evidence-count mend. The grade's figures below are
run r19's unless another run is named.

What is the same in both grades:

* the outline (243.0 x 121.5 um) and the abstract's pins: the layout check
  of the grade compares the outline and every pin of its LEF, with its layer
  and shapes, and its pin-order file with release 1.0's package, and both are
  equal (runs r16 and r19). The abstract's obstructions of M1 to M7 start 0.133 um
  above the south edge instead of 0.175 um, so keep the free strip along the
  south edge of either grade to 0.133 um;
* the M7 supply straps, the M8 and M9 grid of `Power`_ and its bumps;
* ``ctrl_clk`` (1,778 ps), the AXI4-Lite budget of 711 ps, scan shift at
  10 ns, the clock tree limits (insertion 350 ps, skew 80 ps, port registers
  within 25 ps, clock-pin slew 60 ps at TT) and the rules of `The row`_,
  `Resets and registers`_ and `Scan`_.

What differs:

=================================  ===========================  ===========================
Item                               ``ogu`` (release 1.3)        ``ogu_fast`` (release 1.3)
=================================  ===========================  ===========================
``core_clk`` at SS                 889 ps                       800 ps
``west_*`` input budget            489 ps                       480 ps
``east_*`` output budget           489 ps                       440 ps
scan ports of chains 0 to 6, func  444.5 ps                     400 ps
abutted link (period less 3%)      862 ps                       776 ps
Liberty models                     the grade's                  the grade's, same pins
power at TT, one macro             31.7 mW (run r19)            35.3 mW (run r19)
current at TT (0.70 V)             45.3 mA                      50.4 mA
static IR drop, block / your grid  1.2% / 0.8% of the 2%        1.1% / 0.9% of the 2%
drop measured, block / pair        1.05% / 0.77% (run r19)      0.88% / 0.86% (run r19)
SRAM power assumed for IR          2.5 and 1.2 mW               2.78 and 1.34 mW
SLVT cells                         2.58% (run r19)              2.51% (run r19)
=================================  ===========================  ===========================

The chain input budget of ``ogu_fast`` is 40 ps above the 440 ps that its
neighbour leaves, because a link of two instances is timed from the latest
clock arrival that a neighbour may have; :doc:`plan`, section Chain budget in
the pair, derives it. Keep your skew between the ``core_clk`` pins of
neighbours within the margin that the flat timing of ``ogu_fast_pair`` gives
the link (+303.7 ps of setup at SS, +70.5 ps of hold at FF, run r19).

Your drivers at the ends of the row must change no earlier than the least
input delays of ``ogu_fast_pair``, after the pair's ``core_clk`` pin: 200,
260 and 320 ps on ``west_*`` at FF, TT and SS, and 170, 210 and 260 ps on
``scan_in[0..6]``. Each corner has its own figures because every neighbour
runs at the same corner (:doc:`plan`, section Least input delays of the
pair). A row of eight ``ogu_fast`` draws about 283 mW at TT.

Open items
----------

No target of either grade is open in release 1.3, and neither package comes
with a ``signoff/pending`` list. :doc:`release` lists the known weaknesses and
what was not run.

Hand-off package
----------------

You receive the package as the folder ``build/handoff/ogu``, which
``make handoff`` builds from a clean checkout. Check every file against the
manifest before you use it. The speed grade ``ogu_fast`` comes as
``build/handoff/ogu_fast`` (``make handoff GRADE=ogu_fast``) with the same file
names, so that you swap one folder for the other. Its SDC files carry the
grade's budgets, and its layout check holds its abstract pins and pin-order
file to this package.

=================  ==================================================================
Item               Contents
=================  ==================================================================
GDS                the routed macro
abstract LEF       outline, pins and the M1 to M7 obstruction
Liberty            ``ogu`` at SS, TT and FF (see `Timing models`_)
netlist            the final Verilog netlist, without fillers, decaps and taps
SPEF               the extraction of the routed macro
SDC                one file for each mode, functional and scan shift, with the
                   drivers, loads and budgets that the macro was closed against
pin order          edge, position, direction and layer of every pin, and the x of
                   every supply strap
manifest           every file of the package with its checksum
=================  ==================================================================
