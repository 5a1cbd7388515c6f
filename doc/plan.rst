HORTENSIA-OGU design plan
=========================

HORTENSIA-OGU is the occupancy-grid Bayesian updater of the driver-assist SoC,
hardened as an ASAP7 macro with a 1.125 GHz core clock. One instance holds one
64 x 32-cell tile and up to 4,096 particles. In each frame it moves the
particles by the ego offset, their velocity and a little noise, scatters the
particle weights into a predicted mass per cell, and fuses that mass with
measurement evidence into a clamped log-odds value per cell. Eight instances
abut in a west-to-east row and share one 137-bit chain to DRAM. The ports and
registers are specified in :doc:`interface`.

Units
-----

The macro is flat. Each unit below is one module, and the SRAMs, clock gates
and synchronisers stand behind wrappers (``ogu_sram_sp_256x128``,
``ogu_sram_1r1w_128x64``, ``ogu_clock_gate``, ``ogu_sync``,
``ogu_reset_sync``).

======================  ===========================  ===============================================
Unit                    Module                       Job and rate
======================  ===========================  ===============================================
chain                   ``ogu_chain``                three register stages on every bit, consume
                                                     and result insertion, one beat a cycle
ingress                 ``ogu_ingress``              decodes consumed beats, writes particles and
                                                     evidence, raises commands
sequencer               ``ogu_sequencer``            frame phases, counters, status and errors
particle store          ``ogu_particle_store``       four 256x128 SRAMs, four particles a word
predict lanes           ``ogu_predict_lane``         ``LANES`` lanes, one particle a cycle each
noise                   ``ogu_lfsr``                 one LFSR for each particle SRAM, one step a slot
crossbar                ``ogu_scatter_xbar``         routes each lane's cell and weight to its bank,
                                                     one round-robin grant a bank a cycle
scatter banks           ``ogu_scatter_bank``         four 128x64 regfiles, one read-add-write a
                                                     bank a cycle
fusion                  ``ogu_fusion``               four cells a cycle, two stages
tile buffer             ``ogu_tile_buffer``          two 256x128 SRAMs, evidence then records
egress                  ``ogu_egress``               result queue into freed chain slots
control                 ``ogu_axil_regs``,           AXI4-Lite registers on ``ctrl_clk`` and the
                        ``ogu_cdc``                  crossings to and from the core
======================  ===========================  ===============================================

Size parameter
~~~~~~~~~~~~~~

``LANES`` sets the number of predict lanes. It is a parameter of ``ogu`` with
its default (4) in ``ogu_pkg``, and you can set it to 2, 3 or 4. Lane ``k``
serves the particle SRAMs ``s`` with ``s mod LANES = k``. At two lanes each
lane serves two SRAMs, and at three lanes lane 0 serves SRAMs 0 and 3. The
noise state belongs to the SRAM rather than to the lane, which keeps the
results independent of ``LANES``.

Frame
-----

After a tile clear or a core reset, the sequencer zeroes the scatter banks in a
128-cycle sweep and clears the loaded count ``N``. You then load particles and
evidence over the chain and send a frame start. Predict moves each loaded slot
and scatters its weight. Fusion runs once predict is done and all 128 evidence
beats are in. Send then returns the 512 record beats, and the frame status beat
closes the frame. Slots at or above ``N`` are not read, which keeps the
particles of an earlier tile from coming back.

Particle pipeline
~~~~~~~~~~~~~~~~~

A lane reads one particle word (four particles) once in four cycles and writes
it back when the four particles have moved. This leaves the single-port SRAMs
cycles to spare. A particle passes these stages from read to mass write:

=====  ===================  ============================================================
Step   Stage                Work
=====  ===================  ============================================================
1      read                 SRAM address register, word read, particle selected by ``p[1:0]``
2      multiply             ``vel_x * INTERVAL`` and ``vel_y * INTERVAL`` into a register
3      add                  ego offset, shifted products and noise added to the position,
                            carry into the cell, exit test
4      request              cell and weight held in the lane's request register, grant in
                            the same cycle, a loser holds its request and its lane stalls
5      bank read            bank address register, regfile read
6      bank add             forward mux, field select, 16-bit add, sum written at the
                            next edge
=====  ===================  ============================================================

The velocity product is registered before it is added, to keep the multiplier
and the three-input add in separate cycles. This follows "Designing a Simple
RTL Block for ASIC vs FPGA: A Pipelined 8-bit MAC", section "Critical Path
Analysis", and "FPGA Master Guide: Complete Internal Architecture & How an FPGA
Actually Works", section 48.3 "A multiply-accumulate".

A particle that exits goes to the egress queue, and its slot is written back
as 0. A slot of weight 0 is written back unchanged and makes no request, but it
still steps the noise state of its SRAM.

Scatter banks
~~~~~~~~~~~~~

Each bank takes one particle a cycle, repeat hits on one cell included. The
loop runs from the address register through the regfile read, the forward mux,
the field select and the 16-bit add, and the sum goes straight from the adder
to the write port. When the word being read is the word being written at the
same edge, the bank uses the last written word (with its updated field) in
place of the SRAM data, whichever field the read hits. Back-to-back hits on one
word, and three in a row on one cell, are then exact. The regfile model returns
unknown for a read of the word being written, and a missing forward therefore
fails the testbench.

Only the sweep and the fusion clear zero a bank. A frame start waits for the
sweep to finish.

Crossbar
~~~~~~~~

Each lane presents one request (cell and weight) to bank ``cell[1:0]``, and
each bank grants one request a cycle by round robin. The grant returns in the
cycle of the request. For that reason the arbiters and the four bank address
registers are placed within about 30 um of each request register (see
`Timing budgets`_). A registered grant would limit a lane to one particle in
two cycles.

Fusion
~~~~~~

Fusion processes one 16-cell group ``j`` in four cycles. It reads word ``j`` of
the four banks (cells ``16j`` to ``16j + 15``) and evidence beat ``j`` once
each, computes four records a cycle and writes one record word a cycle. It
clears word ``j`` of each bank with one full-mask write, which leaves the banks
at zero for the next frame. The first stage looks up the prior table, and the
second adds the evidence and clamps. The 128 groups take 512 cycles.

Egress and chain
~~~~~~~~~~~~~~~~

The chain has a west register at the west pins, a middle register near the
centre and an east register at the east pins. The consume decision is taken
from the west register, and the result mux sits just ahead of the east
register. The result for a slot is therefore chosen two cycles before the slot
leaves. The egress queues the exits and sends exits, records, unloaded words
and the status beat in the order given in :doc:`interface`. Lanes that exit
stall when the queue reaches a threshold that leaves room for the exits already
in flight, ``LANES * EXITS_IN_FLIGHT`` entries (``EXITS_IN_FLIGHT`` is 4 in
``ogu_pkg``).

Crossings
~~~~~~~~~

Parameters and status cross between ``ctrl_clk`` and ``core_clk`` as whole
snapshots, each under a four-phase level handshake. An apply takes these
steps:

#. The control side loads the parameter registers into a held snapshot register
   and raises its request.
#. The core sees the request through ``ogu_sync``, copies the snapshot into its
   pending set and raises its acknowledge.
#. The request falls, then the acknowledge falls, and ``STATUS.APPLY_BUSY``
   clears.

The pending set becomes the active set at the next frame start. Status crosses
the other way in the same manner, one snapshot after another.

The request and acknowledge registers reset to 0, which is the idle state, and
no reset can leave a transfer pending. The snapshot registers have no reset and
are loaded only when a transfer starts. A transfer that is cut by a control
reset therefore either completes with the values copied before the reset or is
dropped. Each reset is also synchronised into the other domain. The control
side shows a core reset in ``STATUS.CORE_RESET``, drops its request and refuses
an apply until the reset ends.

Memories
--------

========================  ===========================  =====  ==================================================
Use                       Macro                        Count  Mapping
========================  ===========================  =====  ==================================================
particle store            ``fakeram_256x128``          4      slot ``p`` in SRAM ``p[3:2]``, word ``p[11:4]``,
                          (16.72 x 84.0 um)                   field ``p[1:0]``
tile buffer               ``fakeram_256x128``          2      record word ``r`` in SRAM ``r[2]``, address
                                                              ``{r[8:3], r[1:0]}``, evidence beat ``k`` at
                                                              ``r = 4k``
scatter banks             ``fakeregfile_128x64``       4      cell ``c`` in bank ``c[1:0]``, field ``c[3:2]``,
                          (8.36 x 33.6 um)                    word ``c[10:4]``, write mask per field
========================  ===========================  =====  ==================================================

A particle beat fills one whole word, and successive beats go to successive
SRAMs. A resident tile is therefore spread evenly over the four particle SRAMs.

The records in the tile buffer are dead before fusion, and each evidence beat
is written into the first record word of its group. Fusion reads the beat
before the records of the group overwrite it. The four record words of group
``j`` lie in SRAM ``j[0]``, and the evidence of group ``j + 1`` lies in the
other SRAM. Fusion can then read the next evidence beat while it writes the
current records, with neither single-port SRAM accessed twice in one cycle.
Evidence can therefore arrive at any time between a tile clear and the end of
predict.

The cells of a 16-cell group lie in one word of the four banks (equal
``c[10:4]``). The bank is selected by ``c[1:0]``, which is ``cell_x[1:0]``, and
uniformly scattered particles therefore spread evenly over the banks.

Arithmetic
~~~~~~~~~~

The particle fields and the predict and fusion equations are given in
:doc:`interface`. The mass accumulator is 16 bits wide. The largest mass,
4,096 particles of the largest weight (15), is 61,440, which is below 65,536.
The mass therefore cannot wrap and needs no saturation logic. The width follows "Designing a Simple RTL
Block for ASIC vs FPGA: A Pipelined 8-bit MAC", section "Accumulator Width and
Overflow".

Throughput
----------

The throughput goal of :doc:`interface` (section Throughput) counts from frame
start to the first record beat, and the table below gives it for each setting.
At four lanes on four banks, with held requests and round-robin grants, about
2.6 requests are granted a cycle. Predict then takes about 1,580 cycles on
average and 1,630 at worst over random tiles. Fixed priority would take about
1,890 and miss the goal.

=====  =====================  =========================  ======  ===================
Lanes  Goal (cycles)          Predict                    Fusion  Left for the rest
=====  =====================  =========================  ======  ===================
4      2,400                  about 1,580, 1,630 worst   512     about 250
3      2,966                  lane 0 moves 2,048         512     tens of cycles
                              particles, plus stalls
2      4,100                  2,048 a lane, plus stalls  512     over 1,000
=====  =====================  =========================  ======  ===================

The rest covers pipeline fill and drain, the table latency, the phase changes
and the chain stages on the way in and out. Three lanes is the weakest setting,
because one lane carries half the tile.

Clocks and resets
-----------------

``core_clk`` (889 ps) runs everything but the AXI registers, which run on
``ctrl_clk`` (1,778 ps). The two clocks are asynchronous.

Each reset is asynchronous at its pin and released through ``ogu_reset_sync``,
whose two flops are ``DFFASRHQNx1`` cells. All other registers reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. A
synchronous reset acts only on an edge that reaches the register, and
``ogu_clock_gate`` therefore ORs the synchronised reset of its domain into the
enable.

A reset must be held for at least 16 ``core_clk`` cycles and 8 ``ctrl_clk``
cycles (both 14.2 ns). In that time a reset of one domain reaches the two-flop
synchroniser of the other domain, and the handshakes in both directions return
to idle before either side leaves reset. The longer round trip starts from a
control reset:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Time (ns)
   * - control request register cleared, two ``ctrl_clk`` edges
     - 3.6
   * - request low through the core synchroniser, three ``core_clk`` edges
     - 2.7
   * - core acknowledge cleared, one ``core_clk`` edge
     - 0.9
   * - acknowledge low through the control synchroniser, three ``ctrl_clk``
       edges
     - 5.3
   * - total
     - 12.5

A core reset takes the same path the other way (11.6 ns). Both fit in 14.2 ns,
which also gives each gated register more than two edges and flushes the three
chain stages.

Floorplan
---------

The outline is a rectangle twice as wide as it is tall (W = 2H), sized for 54%
utilisation with the macros counted. The first estimate is:

=======================================  ==============
Item                                     Area (um2)
=======================================  ==============
six 256x128 SRAMs at 1,404               8,424
four 128x64 regfiles at 281              1,124
about 50,000 cells at 0.11               5,500
total                                    15,050
core at 54%                              about 27,900
=======================================  ==============

With W = 2H this gives about 236 um by 118 um. The final size is recomputed
from the first synthesis and then frozen. The outline is the die, and the core
is inset 2.16 um on each side to keep the vias of the outer rails. The table
below gives the measured figures and the run in ``runs/`` that gave each.

=======================================  ==============  ============  ===================
Figure                                   Estimate        Measured      Run
=======================================  ==============  ============  ===================
standard cells                           50,000          39,070        synthesis, r3
standard cell area (um2)                 5,500           5,525         floorplan, r3
outline (um)                             236 x 118       243 x 121.5   floorplan, r3
utilisation                              54%             53.9%         floorplan, r3
=======================================  ==============  ============  ===================

.. code-block:: text

   north pins: scan, ctrl_clk, s_axi_*, core_clk, core_rst_n, inst_id                y = 118
   +------------------------------------------------------------------------------+
   | W-reg  ingress  AXI regs, CDC, sequencer  mid-reg  egress  slot  E-reg       |
   |----+----+----+----+----+----+------------------+----+----+----+----+----+----|  y = 84
   | P0 |    | P1 |    | T0 |    | lanes, crossbar, |    | T1 |    | P2 |    | P3 |
   | MY | ch | MY | ch | MY | ch | banks S0 to S3,  | ch | R0 | ch | R0 | ch | R0 |
   |    |    |    |    |    |    | fusion           |    |    |    |    |    |    |
   +------------------------------------------------------------------------------+  y = 0

Macros
~~~~~~

The six large SRAMs, 84 um tall, stand on the south edge and leave a band of
about 34 um along the north for the chain and the control logic. Their pins are
on one long side, on M4. The SRAMs of the west half are placed MY and those of
the east half R0, so that all pin sides face the centre. A channel of 10 to
12 um on each pin side contains the interface logic and hold buffers. No other
orientation is used, because the M4 pins need horizontal escape.

The tile buffer (``T0``, ``T1``) is innermost because fusion writes it in each
cycle. The particle SRAMs (``P0`` to ``P3``) are outermost because a lane reads
one of their words in four cycles. The four regfiles (``S0`` to ``S3``) sit in
the centre with the lanes, the crossbar and fusion, each with its adder and
forward mux beside its pins. The centre is the congestion risk of the block.

Pins
~~~~

======================  =====  ===========  ==============================================
Interface               Pins   Side         Placement
======================  =====  ===========  ==============================================
chain in (``west_*``)   137    west         north band, on M4 and M6
chain out (``east_*``)  137    east         each on the same track and layer as its west
                                            twin
AXI4-Lite               112    north        M5
clocks and resets       4      north        ``core_clk`` at the centre, M5
``inst_id``             3      north        M5
scan and test           18     north        M5
supply                  2      top          ``VDD`` and ``VSS`` straps on M7
======================  =====  ===========  ==============================================

The south edge carries no pins. At a spacing of 0.192 um, 69 chain pins on M4
and 68 on M6 take about 13 um of each side edge, well inside the north band.
Matched tracks let two instances abut with all chain nets connected by the
abutment alone.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
supply pins of the block, for the M8 of the chip to drop onto. A macro grid
runs from M5 down to the M4 supply stripes of each SRAM. The regfiles draw
several times the current density of logic, and each has an M7 strap pair over
it. M8 and M9 belong to the chip.

The static IR-drop limit of 2% a rail is split between the levels, because
their drops add. The block takes 1.2%, and the M8 and M9 grid of the abutted
pair takes 0.8%. SRAM power is taken as 2.5 mW for each 256x128 and 1.2 mW for
each 128x64, 19.8 mW in all. The fake SRAM views state an internal energy on
each clock pin that would add about 3 mW to 6 mW a macro on top of these
figures. To avoid counting it, the sign-off configuration reads run-time copies
of the SRAM views without internal power. Each SRAM clock is gated separately.

At the ``ogu_pair`` level the timing model of ``ogu`` states no power. Sign-off
counts each copy with the power of the macro's own sign-off run, so the M8 and
M9 grid carries the current of both blocks. In run r19 the pair's 63.7 mW is two macros at 31.7 mW and 0.3 mW of its own.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north centre. The tree is built with these limits:

==================================================  =============
Quantity                                            Limit
==================================================  =============
insertion delay                                     350 ps
skew                                                80 ps
west and east port registers, arrival difference    25 ps
clock pin slew at TT                                60 ps
==================================================  =============

The buffers and clock gates of the tree are SLVT. The clock stage gave these
figures at SS:

=====  ===================================  ==============  ==================
Run    Tree cells                           Insertion (ps)  Skew (ps)
=====  ===================================  ==============  ==================
r8     LVT                                  276.3 to 338.6  62.3
r10    SLVT, gates moved (see below)        214.4 to 274.6  60.1
=====  ===================================  ==============  ==================

The skew is taken on the routes of the clock stage. The shorter tree leaves
more room to the insertion limit and less OCV on each path. ``ctrl_clk`` has a
separate tree, built by the same step, with 93.0 to 110.6 ps and 17.6 ps of
skew at SS in run r8. The tree is a few hundred cells, under 2% of the block,
against the 35% that SLVT may take (``make check-layout`` counts the share).
The 14 SRAM clock pins (25 fF each, as much as about 50 flop clock pins) are
sinks of the register tree, and their load is counted when the tree is built.
The read and write clocks of each regfile come from one buffer, which keeps
skew between them out of the bank loop.

Synthesis leaves each clock gate by its enable logic, up to tens of microns
from the registers that it clocks, and the tree builder then adds a branch of
buffers below the gate. Before the tree is built, each gate that clocks
registers is moved to the median of its registers (74 gates, 30.5 um on
average in run r10). Gates that clock an SRAM stay in place, because their SRAM
buffer sits at the macro pin.

The tree builder balances its branches on placement estimates. On routed wires
the deep gated branches (the word gate of a lane, three levels below its clock
gate) come out earliest, and the branches that the builder padded with delay
buffers to meet them come out latest. The flow therefore balances the tree
again on global routes, in a separate stage (``flow/clock.tcl`` with
``flow/clock_adjust.tcl``) before timing repair. The steps are:

#. A buffer is inserted at the clock port, so that the driving cell of the port
   sees one input.
#. Leaf drivers whose far pins see over 40 ps of slew at SS are upsized, and
   split at the widest gap between their sinks where that is not enough.
#. Late branches lose delay buffers where all sinks below stay at least as late
   as the earliest sink.
#. Early branches gain a BUFx4 where all their sinks stay under the latest.
#. Leaves with early port registers gain a BUFx4 where their port registers
   stay under the latest port register.

The design is rerouted and timed again after each step. The routing stages
route all nets again, and in runs r8 and r10 a new global route moved the
latest sinks by 22 to 25 ps from the routes that the clock stage balanced. The
global routing stage therefore runs steps 3 to 5 once more after its timing
repair, on the routes that detailed routing follows.

Detailed routing then moves the port registers by a few picoseconds. The first
two ECO rounds therefore run step 5 on their extraction where it puts the port
registers more than 20 ps apart. The third round repairs timing only, on the
extraction of the second, because the hold repair of a round is timed before
its new clock nets have an extraction. In run r11, hold at FF was -3.5 ps after
the balance of the second round and +5.0 ps after the third round. No other
ECO change touches the routed tree. In r7 each round made one tree change that
was judged before it had an extraction, and skew widened from 87.5 to 113.7 ps.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers of the macro,
and the clock insertion is not part of a budget. A port path is the data path
after (or before) its register, plus the departure of that register from the
mean arrival.

The setup uncertainty is 3% of each period (27 ps on ``core_clk``, 53 ps on
``ctrl_clk``).

===========================  ================================================================
Path                         Budget at SS
===========================  ================================================================
``west_*`` to west register  889 - 489 - 27 = 373 ps, hold buffers included
east register to ``east_*``  889 - 489 - 27 = 373 ps
abutted link in the pair     output path of one instance, input path of the next and the
                             skew between them, within 889 - 27 = 862 ps
``s_axi_*`` in and out       1,778 - 711 - 53 = 1,014 ps
scatter bank loop            about 720 ps of 862 with RVT logic (read 240, forward, field
                             select and add 425, setup 55)
lane request and grant       about 800 ps of 862 at RVT
fusion                       two stages (lookup, then add and clamp)
===========================  ================================================================

The two port paths of the abutted link use 746 ps, which leaves 116 ps for the
clock arrival difference between the two instances. The bank loop and the
request-grant path close at RVT only because of their placement, with the adder
beside the regfile pins and the arbiters among the lanes. Fusion in one stage
would take about 1,040 ps at RVT and 870 ps at LVT, and would close only in
SLVT, which is capped at 35% of cells.

Corners and margins
~~~~~~~~~~~~~~~~~~~

=======================  ==========================================================
Check                    Corner
=======================  ==========================================================
setup                    SS, 0.63 V, 100 C
hold                     FF, 0.77 V, 0 C, and SS
clock slew               TT
=======================  ==========================================================

Hold uncertainty is 10 ps, and on-chip variation is 5%. The SRAM views exist at
the typical corner only. Their timing is therefore derated by 10% (0.90 early
and 1.10 late, at all corners), and the timing and IR figures that rest on them
are estimates. These are the SRAM paths at SS and FF, and the SRAM share of the
power that the IR-drop analysis spreads over the grid.

Timing models
~~~~~~~~~~~~~

The Liberty models of the macro (``flow/views/liberty.tcl``) hold the setup and
hold arc of each input as a table over two slews:

* the slew at the clock pin (0, 10, 20, 40 and 80 ps)
* the slew at the data pin (5, 10, 20, 40, 80 and 160 ps, plus the functional
  slew)

The functional slew is the one that a ``BUFx2_ASAP7_75t_R`` gives at each input
net with its wire load of 4 fF or 8 fF, about 40 ps on a chain input. Each
point is the measured value with the OCV and SRAM derate of the macro. It is
taken as the change in the slack of the port from the ideal clock edge and the
functional slew. The clock-to-output arcs are tables over the clock pin slew
and the load.

The tables replace scalar arcs, which fell short at the next level. At the
functional slew of about 42 ps the scalar arcs asked 12 ps too little hold at
SS where the input buffers of the pair drive the pin at about 15 ps. A clock
edge of 11 ps at the pin delays the clock tree of the macro by about 3 ps,
which a scalar arc taken at an ideal clock edge does not include.

The model comparison (``scripts/liberty_vs_extracted.tcl``) therefore also
times a fast drive, with no wire load on the inputs and a 12 ps clock edge at
both clock pins.

=====================================  =========================================
Models                                 Fast drive in the model comparison
=====================================  =========================================
scalar arcs of run r11                 fail by +20.7 ps of input hold at SS
slew tables                            pass at 1.07 ps
=====================================  =========================================

Abutted pair
~~~~~~~~~~~~

The pair (``flow/pair/settings.tcl``) repairs hold to 20 ps on its global
routes, because the global routes read hold at the macro inputs 9.5 ps better
than the extracted layout does (10.1 ps against 0.6 ps at SS). With the slew
tables and this margin, the flat timing of the pair passed in a trial build on
r11's layout:

=====  ======  ==========
Check  Corner  Slack (ps)
=====  ======  ==========
hold   SS      +8.1
hold   FF      +5.0
setup  SS      +6.6
=====  ======  ==========

Scan
----

All flops except the reset synchroniser flops are scan flops, in eight chains
(see :doc:`interface` for their clocks). The clock gates are ``ICGx*`` cells
with their ``SE`` pins on ``scan_en``, and shift therefore clocks all flops.
``test_mode`` bypasses the reset synchronisers, which gives the tester control
of the resets. Scan shift runs at 100 MHz on both clocks.

``scan_en`` must settle at each ``SE`` pin between the last shift edge and the
capture edge one shift period later. That window is 10 ns at 100 MHz, less the
300 ps shift uncertainty and the setup of the flop or clock gate. The
constraints bound ``scan_en`` at 2,000 ps from the pin, a fifth of the period,
which lets the tester switch it up to about 7.5 ns after the last shift edge.

Placement repair buffers the net of 7,177 pins as a chain, and on the global
routes of run r9 the chain reached its last flop in 1,938 ps at SS, 62 ps
inside the bound. The placement stage therefore rebuilds the net as a tree. The
pins are split in turn along the wider side of their box, into eight groups a
level, down to leaves of at most 16 pins, and each group is driven by a buffer
at its centre. On the placement of run r9 the tree reaches its last pin in
555 ps at SS, 1.4 ns inside the bound. The shift mode leaves ``scan_en`` free,
so that sign-off times the bound on the final layout: its 7,176 paths reach their last pin 597.3 ps after the pin
at SS on ``ogu`` (+1,402.7 ps of slack) and 581.4 ps on ``ogu_fast`` (+1,418.6 ps), run r19.

Speed grade ``ogu_fast``
------------------------

``ogu_fast`` is the same RTL (commit ``3f1c881``, ``LANES`` = 4) hardened for
a ``core_clk`` of 800 ps (1.25 GHz) at SS, 0.63 V, 100 C with 5% OCV. It keeps
the outline (243.0 x 121.5 um), every pin on its track and layer, the M7
supply straps and the pin-order file, so you can put either grade in the same
slot of the row without a floorplan change. ``ctrl_clk``, scan shift, the
clock tree limits, the SLVT cap and the signal layers stay as they are. Its
abutted pair is the level ``ogu_fast_pair``, two ``ogu_fast`` macros in the
floorplan of :doc:`pair`.

You build the grade by setting ``GRADE=ogu_fast`` on the make command line.
The same flow scripts then run into ``build/ogu_fast`` with the constraints
``constraints/ogu_fast_func.sdc`` and ``constraints/ogu_fast_shift.sdc``. A
tile may still take up to 2,400 cycles, which is 1.92 us instead of 2.13 us,
and a beat crosses a row of eight in 24 cycles, 19.2 ns instead of 21.3 ns.

The power and IR figures below are estimates scaled from the runs of release
1.0. Run r14, the grade's first routed build, measures them (see its record).

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, as in
`Timing budgets`_. The neighbour takes 55% of the period on each side of the
chain, which is 440 ps, and the setup uncertainty is 24 ps. That leaves
800 - 440 - 24 = 336 ps between a chain pin and its register. Across the
abutted link the output path of one instance, the input path of the next and
the clock arrival difference between them share 800 - 24 = 776 ps. At the two
port budgets the paths take 2 x 336 = 672 ps, and 104 ps are left for the
arrival difference.

=================================  ==========================  ==================================
Path                               889 ps (release 1.0)        800 ps (``ogu_fast``)
=================================  ==========================  ==================================
setup uncertainty (3%)             26.67 ps                    24 ps
chain port delay (55%)             489 ps                      440 ps, and 480 ps on ``west_*``
                                                               (see `Chain budget in the pair`_)
``west_*`` to west register        889 - 489 - 27 = 373 ps     800 - 440 - 24 = 336 ps, held to
                                                               296 ps by the grade's constraints
east register to ``east_*``        373 ps                      336 ps
abutted link                       889 - 27 = 862 ps           800 - 24 = 776 ps
arrival difference in the link     862 - 2 x 373 = 116 ps      776 - 2 x 336 = 104 ps
``s_axi_*`` in and out             1,014 ps                    1,014 ps
scatter bank loop                  about 720 of 862 ps at RVT  about 720 of 776 ps at RVT, about
                                                               593 ps with SLVT logic
lane request and grant             about 800 of 862 ps at RVT  about 800 ps at RVT, above 776 ps
=================================  ==========================  ==================================

Because the grade's constraints hold the input path to 296 ps, a link of two
``ogu_fast`` instances leaves at least 776 - 336 - 296 = 144 ps for the
arrival difference.

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAM power that the IR-drop analysis assumes is a figure at 1.125 GHz,
and the grade scales it with the clock by 1.25 / 1.125 = 1.111. A 256x128 SRAM
is then taken at 2.5 x 1.111 = 2.78 mW, and a 128x64 regfile at
1.2 x 1.111 = 1.33 mW, which the grade's limits lock as 1.34 mW. The ten SRAMs
draw 6 x 2.78 + 4 x 1.34 = 22.04 mW instead of 19.8 mW. In run r12 the macro
drew 31.8 mW at TT, of which 12.0 mW were standard cells. Scaled in the same
way the cells draw 13.3 mW, and the macro about 35 mW (22.0 + 13.3 = 35.4).
This overstates the leakage, which does not scale with the clock, and leaves
out the SLVT cells and hold buffers that the grade adds.

The static drop grows with the current on the same grid. The block read
0.808% on ``VDD`` in run r12, which becomes 0.808 x 35.4 / 31.8 = 0.90%. The
pair read 0.771% at 63.8 mW, of which 0.2 mW were its own cells. Two
``ogu_fast`` macros give 2 x 35.4 + 0.2 = 71.0 mW and about
0.771 x 71.0 / 63.8 = 0.86%, over the 0.8% of release 1.0. The grade therefore
splits the 2% a rail as 1.1% in the block and 0.9% in the pair's M8 and M9
grid.

=================================  ===========  ================  =============  ===============  ================
Level                              Limit, 1.0   Run r12           Limit, grade   Estimate, grade  Run r14
=================================  ===========  ================  =============  ===============  ================
block, M1 to M7                    1.2%         0.81%, 31.8 mW    1.1%           0.90%, 35.4 mW   0.80%, 35.3 mW
pair grid, bumps to the M7 straps  0.8%         0.77%, 63.8 mW    0.9%           0.86%, 71.0 mW   0.857%, 70.9 mW
=================================  ===========  ================  =============  ===============  ================

The pair is the tighter level. Its grid holds 0.9% up to about
(63.8 x 0.9 / 0.771 - 0.2) / 2 = 37.1 mW a macro, 5% above this estimate. A
row of eight draws about 283 mW instead of about 255 mW.

Chain budget in the pair
~~~~~~~~~~~~~~~~~~~~~~~~

The pair counts the input delay of its ``west_*`` ports from the latest
arrival that a neighbour's registers may have. Its constraints take that as
400 ps after the pair's clock pin, for the insertion limit of 350 ps plus the
pair's own tree (see :doc:`pair`, section Timing budgets). The receiving
macro captures at its real arrival, which at SS is made up as follows:

======================================================================  ===========
Part of the arrival at the west chain registers                         ps
======================================================================  ===========
chain port registers inside the macro, 260.6 to 282.2 ps (run r12)      about 270
pair tree from the pair's pin to the macro's pin (run r11)              84
later macro tree under the pair's slower clock edge (run r12)           about 3
total                                                                   about 357
======================================================================  ===========

The pair thus times the neighbour's data against a capture edge about
400 - 357 = 43 ps earlier than the macro's own check does. Taken as 40 ps,
this comes out of the 336 ps of the input path. The macro must close its
input path to 336 - 40 = 296 ps. The grade's functional constraints therefore
give ``west_*`` an input delay of 440 + 40 = 480 ps, which leaves
800 - 480 - 24 = 296 ps. The grade's limits lock 440 ps as the least that
the constraints may set, and 480 ps is the harder bound. The least input delay
stays at 0 ps, so hold at ``west_*`` is timed as before.

On the east side the difference works the other way. The launching macro's
clock arrives about 40 ps before the 400 ps that the pair assumes, and the
output path gains that time, so ``east_*`` keeps 440 ps.

At 889 ps the margin covered this. The pair's setup at SS through the models
was +20.4 ps in run r12, on a chain input (``west_data[52]`` in run r11).
With the 440 ps floor alone, that path would lose 89 ps of period and gain
back 49 ps of input delay and 2.67 ps of uncertainty, which gives
20.4 - 89 + 49 + 2.67 = -16.9 ps, while the macro's own check of it would
still pass. The sign-off of ``ogu_fast_pair`` on the
models and ``make pair-flat-timing`` at SS and FF check the 480 ps, hold
included.

Run r14 showed that 480 ps alone did not close the pair, because of the
pair's least input delays; the next section gives the cause and the fix.

Least input delays of the pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A least input delay of the pair is the earliest change that a driver outside
it can make. Release 1.0 takes these at FF and times them at every corner:
200 ps after the pair's clock pin on ``west_*``, below a neighbour's earliest
chain clock-to-output, and 170 ps on the scan inputs of ``core_clk``, below
the earliest arrival of ``core_clk`` at the macros' registers. At SS every
neighbour is slow as well, so these figures ask the receiving macro for
about 100 ps more hold at SS than any neighbour can need. In run r14 the
pair's repair padded the inputs of ``u_west`` for that hold (181 pads and
130 repair buffers), and the pads took the setup of the same inputs at SS:
-58.9 ps at ``scan_in[0]`` and -24.4 ps at the west chain registers.

Every neighbour in a row runs at the pair's corner, so ``ogu_fast_pair``
gives each corner least delays of its own:

=====================================================  ======  ======  ======
Part of the earliest change after the pair's pin, ps   FF      TT      SS
=====================================================  ======  ======  ======
pair tree to the macro's pin, with OCV                 50      64      81
least register insertion in the macro, less 5%         151     179     229
earliest arrival of ``core_clk`` at a register         201     243     310
least delay of the ``core_clk`` scan inputs            170     210     260
earliest chain clock-to-output of the macro (early     240     289     380
view)
earliest change of a neighbour's chain output          290     353     461
least delay of ``west_*``                              200     260     320
=====================================================  ======  ======  ======

The pair tree is that of run r15's sign-off (90, 70 and 55 ps late), the
insertion that of the grade's clock figures in run r14, and the
clock-to-output the least entry of the grade's early Liberty views. The FF
figures are release 1.0's. Each least delay keeps at least as much below
the earliest change as at FF. ``ctrl_clk``'s inputs keep 70 ps at every
corner, since they need no pad at SS.

The constraints pick the figures by the corner's role. Sign-off names it in
``SIGNOFF_ROLE``, and ``make pair-flat-timing`` for each corner that it
times. The pair flow reads the constraints once for each corner into a mode
of its own, with a scene of the corner's libraries and that mode, so that
repair sees each corner's delays; the parasitics extracted at the end of the
flow gave the same setup and hold at SS and FF as sign-off did, to 0.1 ps, in
run r15. ``ogu_pair`` keeps one set of constraints for both corners. The
sign-off configuration holds every corner to one least delay, so
``signoff/ogu_fast_pair.toml`` states the SS figures (0.32 and 0.26 ns), and
the figures of FF and TT stand in the constraints alone.

Two more settings of ``ogu_fast_pair`` follow from the same paths. Its
scan inputs of ``core_clk`` keep half a period in the functional mode, as
at the macro's own pins (400 ps, an input delay of 800 ps at the pair's
pin); only the scan outputs take the chain's 440 ps, since half a period
would leave them no delay outside the pair. The pair's repair meets hold to
10 ps instead of 20 ps: at SS hold has 14 ps and more to spare, and FF
binds, where each picosecond of pad costs almost three at SS on the setup
of the scan inputs. Run r15 gives the figures before and after.

Vt plan
~~~~~~~

At 800 ps a path between registers loses 89 ps of period and gets back
2.67 ps of uncertainty. Every endpoint with less than 86.3 ps of setup slack
at SS in run r12 must therefore gain. A west chain input loses 77.3 ps,
because its input delay falls by 9 ps to 480 ps, and an east chain output
loses 37.3 ps, because its output delay falls by 49 ps.

At SS an SLVT gate is about 30% faster than an RVT gate and 15% faster than an
LVT gate, and it leaks far more, so SLVT is kept for what LVT and RVT cannot
close. Synthesis maps the logic for 800 ps from LVT and RVT cells, with LVT
flops. Each repair stage (placement, clock tree, global route) first repairs
setup with LVT and RVT only, and then once more with SLVT allowed, which swaps
only the cells of the paths still failing. The ECO rounds on the routed block
use no SLVT. In both grades a last stage (``flow/vt_swap.tcl``) then swaps
cells on the paths still short of 3 ps at SS to the next faster flavour with
the same footprint and pins, RVT to LVT or LVT to SLVT, timed on the last
round's extraction, since no wire changes. The ECO rounds' repair times the
cells and nets it changes without parasitics, and in run r17 it met the last
paths by pin swaps that the extraction of the rerouted nets read at -3.0 ps.
The swap writes its input unchanged where no path is short of the margin. For
``ogu_fast`` only, ahead of the swap, a stage (``flow/trim_hold.tcl``) takes one hold buffer out
of each west chain input with less than 30 ps of setup at SS and more than
30 ps of hold at FF: ``ogu_fast_pair`` times those inputs from the latest
neighbour clock that it allows, about 28 ps harder than the macro's own
budget, and in run r18 it missed by 20.4 ps on 27 of them.
The clock tree and its gates are SLVT in both grades.

The SRAM parts of a path do not get faster with the Vt of the cells around
them. The read (about 240 ps) and the setup (about 55 ps) come from the
typical views with the 10% derate, so the paths through an SRAM pin are the
ones that a Vt swap helps least. Those are the classes that bind in the
grade:

=======================================  ==============================================  =============
Class                                    Worst path in run r14                           Slack at SS
=======================================  ==============================================  =============
particle SRAM write                      ingress load beat to a particle SRAM input      +3.4 ps
scatter bank loop                        bank regfile read to the bank's last word       +3.6 ps
egress result mux                        egress read pointer to the result data          +5.2 ps
=======================================  ==============================================  =============

In run r14 the passes with SLVT allowed swapped only four logic cells (an
inverter, a NAND, an XOR and an XNOR), so nearly every SLVT cell is the
tree's: 1,199 of 45,754 cells (2.6%), of which 1,195 are clock buffers, gates
and loads. Hold at FF is therefore met with the same cells and repair margins
as in release 1.0 (+0.7 ps at a particle SRAM data input at sign-off).
``make check-layout`` holds SLVT to 35% of cells.

The RTL stays frozen at ``3f1c881`` for both grades. If a class cannot close by
implementation, an RTL change needs its timing report as the reason, and both
grades are then signed off on the changed RTL.
