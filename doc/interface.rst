HORTENSIA-OGU interface
=======================

HORTENSIA-OGU updates one 64 x 32-cell tile of the occupancy grid per frame. You
load up to 4,096 particles and 128 beats of measurement evidence over the chain
and start a frame. The macro then moves each particle, scatters the particle
weights into a predicted mass per cell, fuses that mass with the evidence, and
sends the 2,048 cell records back over the chain. You can write a testbench
from this page alone.

Ports
-----

The chain ports are timed against ``core_clk`` and the ``s_axi_*`` ports
against ``ctrl_clk``.

=================  =====  ======  ==========================================
Port               Dir    Width   Use
=================  =====  ======  ==========================================
``core_clk``       in     1       core clock, 1.125 GHz
``core_rst_n``     in     1       core reset, active low
``ctrl_clk``       in     1       control clock, 562.5 MHz, asynchronous
``ctrl_rst_n``     in     1       control reset, active low
``inst_id``        in     3       instance number, tied off, static
``west_valid``     in     1       chain beat valid
``west_tag``       in     8       chain beat tag
``west_data``      in     128     chain beat payload
``east_valid``     out    1       chain beat valid
``east_tag``       out    8       chain beat tag
``east_data``      out    128     chain beat payload
``s_axi_awvalid``  in     1       AXI4-Lite write address
``s_axi_awready``  out    1
``s_axi_awaddr``   in     12
``s_axi_awprot``   in     3       ignored
``s_axi_wvalid``   in     1       AXI4-Lite write data
``s_axi_wready``   out    1
``s_axi_wdata``    in     32
``s_axi_wstrb``    in     4
``s_axi_bvalid``   out    1       AXI4-Lite write response
``s_axi_bready``   in     1
``s_axi_bresp``    out    2
``s_axi_arvalid``  in     1       AXI4-Lite read address
``s_axi_arready``  out    1
``s_axi_araddr``   in     12
``s_axi_arprot``   in     3       ignored
``s_axi_rvalid``   out    1       AXI4-Lite read data
``s_axi_rready``   in     1
``s_axi_rdata``    out    32
``s_axi_rresp``    out    2
``scan_en``        in     1       scan shift enable, 0 in functional mode
``test_mode``      in     1       reset synchroniser bypass, 0 in functional mode
``scan_in``        in     8       scan chain inputs
``scan_out``       out    8       scan chain outputs
=================  =====  ======  ==========================================

Chain
-----

A beat is ``{valid, tag[7:0], data[127:0]}``. The tag fields are:

=========  =========================================================
Bits       Field
=========  =========================================================
``[7:5]``  instance number
``[4]``    direction, 0 towards an instance, 1 a result towards DRAM
``[3:0]``  kind
=========  =========================================================

An instance consumes a beat when ``valid`` is 1, ``tag[4]`` is 0 and
``tag[7:5]`` equals ``inst_id``. All other beats, including beats with
``valid`` at 0, leave on the east side unchanged, with tag and data, three
``core_clk`` cycles after they were sampled on the west side. A consumed beat
leaves in the same slot three cycles later, as a result beat of this instance
or as an empty beat (``valid``, ``tag`` and ``data`` all 0). Results are sent
only in the slots of consumed beats, and the DRAM side paces the results by
sending slot beats.

Inbound kinds
~~~~~~~~~~~~~

=====  ==============  ====================================  ==================================================
Kind   Name            Payload                               Effect
=====  ==============  ====================================  ==================================================
0      slot            none                                  the slot may carry a result
1      particles       four particles, slot ``4n + i``
                       takes bits ``[32i+31:32i]``
2      evidence        16 cells of evidence, beat ``k``
                       holds cells ``16k`` to ``16k+15``
3      frame start     none                                  starts a frame with the pending parameter set
4      unload          none                                  sends the particle store back
5      tile clear      none                                  empties the particle store, evidence and scatter
                                                             banks
6-15   unknown                                               consumed and ignored, sets ``ERRORS.UNKNOWN_KIND``
=====  ==============  ====================================  ==================================================

A consumed beat of any kind frees its slot for a result. A command that
arrives in a phase that does not accept it is ignored and sets
``ERRORS.PHASE``.

Result kinds
~~~~~~~~~~~~

A result beat has ``tag = {inst_id, 1'b1, kind}``.

=====  ==============  ================================================================
Kind   Name            Payload
=====  ==============  ================================================================
1      exit            one particle that left the tile (see `Predict`_)
2      records         four cell records, cell ``4r + i`` in bits ``[32i+31:32i]``
3      unloaded        four particle slots, slot ``4n + i`` in bits ``[32i+31:32i]``
4      frame status    the frame's figures (see `Frame status`_)
=====  ==============  ================================================================

Unused payload bits of a result beat are 0.

Particles
---------

A particle is 32 bits. Its position is counted in sub-cells of 1/16 cell. The
x position is ``px = {cell_x, sub_x}`` (0 to 1,023) and the y position is
``py = {cell_y, sub_y}`` (0 to 511). The x velocity has one bit more than the
y velocity because the tile is twice as wide as it is tall.

===========  ==========  ===================================================
Bits         Field       Meaning
===========  ==========  ===================================================
``[5:0]``    ``cell_x``  cell column, 0 to 63
``[10:6]``   ``cell_y``  cell row, 0 to 31
``[14:11]``  ``sub_x``   x position inside the cell
``[18:15]``  ``sub_y``   y position inside the cell
``[23:19]``  ``vel_x``   signed, sub-cells per unit of frame interval
``[27:24]``  ``vel_y``   signed, sub-cells per unit of frame interval
``[31:28]``  ``weight``  unsigned, 0 marks an empty slot
===========  ==========  ===================================================

The cell index is ``c = cell[10:0] = cell_y * 64 + cell_x``.

The store has 4,096 slots. Particle beats fill it in order from slot 0, four
slots a beat. The loaded count ``N`` is the number of slots filled since the
last tile clear or core reset, and it is always a multiple of 4. A slot ``p``
with ``p >= N`` is dead and is not read, whatever it holds. A slot of weight 0
is empty. An empty slot scatters no mass, does not exit and is unloaded as an
all-zero word.

A particle beat that would take ``N`` beyond ``PARTICLE_LIMIT`` (at most 4,096)
is dropped and sets ``ERRORS.PARTICLES``.

Predict
-------

Each frame moves each loaded slot once, with the parameter set that became
active at the frame start. The arithmetic is two's complement, and right shifts
are arithmetic (rounding towards minus infinity). For slot ``p``:

.. code-block:: text

   dx = (vel_x * INTERVAL) >>> 4          INTERVAL is unsigned Q4.4
   dy = (vel_y * INTERVAL) >>> 4
   nx = signed(s[1:0])                    s is the slot's noise state
   ny = signed(s[3:2])
   qx = px + EGO_X + dx + nx              EGO_X and EGO_Y are signed, in sub-cells
   qy = py + EGO_Y + dy + ny

A slot of weight 0 is written back unchanged. Otherwise the particle exits when
``qx < 0``, ``qx > 1023``, ``qy < 0`` or ``qy > 511``. A particle that stays
gets ``{cell_x, sub_x} = qx[9:0]`` and ``{cell_y, sub_y} = qy[8:0]``, keeps its
velocity and weight, and adds its weight to the mass of its new cell. A particle
that exits adds no mass, and its slot is written back as 0 (empty). An exit
result with these fields is sent:

============  ==========================================================
Bits          Field
============  ==========================================================
``[31:0]``    the particle with ``qx[9:0]`` and ``qy[8:0]`` as its position
``[33:32]``   tile step in x, ``qx >>> 10`` (signed, -1, 0 or 1)
``[35:34]``   tile step in y, ``qy >>> 9`` (signed, -1, 0 or 1)
``[47:36]``   slot ``p``
============  ==========================================================

Noise
~~~~~

The store has four particle SRAMs, and slot ``p`` lies in SRAM ``p[3:2]``. Each
SRAM has a 16-bit noise state, loaded from ``SEED0`` to ``SEED3`` at each frame
start. The state steps once for each loaded slot of its SRAM, empty slots
included, in slot order. A slot takes the state as it is before the step for
that slot. The step is:

.. code-block:: text

   s_next = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}

A seed of 0 gives no noise. The noise of a slot does not depend on the number
of predict lanes.

Scatter and fusion
------------------

The mass of a cell is the sum of the weights of the particles that end the
predict of the frame in it, and it does not wrap in 16 bits. Fusion then
computes, for each cell ``c``:

.. code-block:: text

   index    = (mass > 255) ? 255 : mass
   prior    = PRIOR[index]                         signed Q5.10
   sum      = prior + (evidence[c] <<< 7)          evidence is signed Q4.3
   log_odds = min(max(sum, -12288), 12288)         +/-12.0 in Q5.10
   record   = {log_odds[15:0], mass[15:0]}

``PRIOR[i] = floor(1024 * log2((i + 1) / 16))``, from -4,096 at 0 to 4,096 at
255.

Evidence beat ``k`` gives cell ``16k + i`` in bits ``[8i+7:8i]``. Evidence beats
are taken in arrival order. The ``k``-th evidence beat after a tile clear or
after the end of the previous frame is beat ``k``.

Frame status
~~~~~~~~~~~~

The last result of a frame is its status beat.

============  ===================================================
Bits          Field
============  ===================================================
``[15:0]``    frames completed since core reset, this one included
``[31:16]``   loaded count ``N``
``[47:32]``   live particles (loaded slots of nonzero weight) after the frame
``[63:48]``   particles that exited in this frame
``[68:64]``   ``ERRORS`` as the status beat is sent, the frame's own OVERRUN included
============  ===================================================

Phases
------

The sequencer is in one of these phases, which ``PHASE`` shows.

=====  ==========  ============================================================
Code   Phase       What happens
=====  ==========  ============================================================
0      sweep       all four scatter banks are zeroed, 128 cycles
1      idle        waiting for a command
2      predict     lanes move particles until every slot has moved and all 128
                   evidence beats are in
3      fuse        512 cycles, four cells a cycle
4      send        512 record beats in cell order, then the frame status beat
5      unload      ``N / 4`` unloaded beats in slot order
=====  ==========  ============================================================

The sweep runs after each core reset and each tile clear. Commands act in
arrival order, and the beat after a frame start, unload or tile clear already
finds the new phase. A command is accepted only in these phases:

===============  ================================================================
Kind             Accepted in
===============  ================================================================
particles        sweep, idle
evidence         sweep, idle, predict, up to 128 beats, and the 129th sets
                 ``ERRORS.EVIDENCE``
frame start      idle, and in sweep, where it is held and starts the frame when
                 the sweep ends
unload           idle
tile clear       idle, sweep (another full sweep follows the one in progress, however
                 many tile clears arrive during it)
===============  ================================================================

A second frame start while one is held in the sweep sets ``ERRORS.PHASE``. A
held frame start stays held through a tile clear in the sweep. At the end of
send the evidence count returns to 0, and the next frame needs 128 new evidence
beats, while the particles stay resident. Unload leaves the store as it is.
Only a tile clear or a core reset empties it.

Sweep, send and unload end on their own. In ``core_clk`` cycles between samples
at the west pins:

* a command sampled 132 or more cycles after a tile clear in idle, or 130 or
  more after a core reset ends, finds the sweep over, and a further sweep adds
  131 cycles
* the beat in the slot right after the one that carries the status beat finds
  idle, with the evidence count at 0
* a beat sampled two or more cycles after the slot that carries the last
  unloaded beat finds idle, and with ``N`` at 0 a beat sampled four or more
  cycles after the unload does

Result order
~~~~~~~~~~~~

The exits of a frame leave before its records, and the records leave in cell
order before the status beat. Unloaded beats leave in slot order. Exits of one
frame can leave in any order, because lanes that exit in the same cycle are
queued in an order that you must not rely on. Compare the exits of a frame as
a set.

When all particles exit and no slot beats arrive, the lanes stall until slots
drain the exit queue. No exit is lost or repeated.

Registers
---------

The registers are 32 bits wide, at 12-bit byte addresses, in the ``ctrl_clk``
domain. Address bits ``[1:0]`` are ignored. Unused bits read as 0.

=========  ==================  ====  ==========  ==============================================
Address    Name                Type  Reset       Fields
=========  ==================  ====  ==========  ==============================================
0x000      ``ID``              RO    see fields  ``[31:16]`` 0x4F47, ``[11:8]`` lanes, ``[2:0]`` ``inst_id``
0x004      ``CONTROL``         WO    0           ``[0]`` APPLY, ``[1]`` CLEAR_ERRORS (with APPLY), reads as 0
0x008      ``STATUS``          RO    0           ``[0]`` APPLY_BUSY, ``[1]`` CORE_RESET, ``[2]`` SNAPSHOT_VALID
0x010      ``INTERVAL``        RW    0x10        ``[7:0]`` unsigned Q4.4
0x014      ``EGO_X``           RW    0           ``[7:0]`` signed sub-cells
0x018      ``EGO_Y``           RW    0           ``[7:0]`` signed sub-cells
0x01C      ``PARTICLE_LIMIT``  RW    0x1000      ``[12:0]``, values above 4,096 act as 4,096
0x020      ``CYCLE_LIMIT``     RW    0xFFFF      ``[15:0]``
0x024      ``SEED0``           RW    0xACE1      ``[15:0]``
0x028      ``SEED1``           RW    0x1D2B      ``[15:0]``
0x02C      ``SEED2``           RW    0x7F4A      ``[15:0]``
0x030      ``SEED3``           RW    0x3C95      ``[15:0]``
0x040      ``PHASE``           RO    0           ``[2:0]`` phase code
0x044      ``FRAME_COUNT``     RO    0           ``[15:0]`` frames completed since core reset
0x048      ``LOADED_COUNT``    RO    0           ``[12:0]`` ``N``
0x04C      ``LIVE_COUNT``      RO    0           ``[12:0]`` loaded slots of nonzero weight, falling as particles exit
0x050      ``EXIT_COUNT``      RO    0           ``[12:0]`` exits of the frame in progress, counted as it runs,
                                                 or of the last frame once it has ended
0x054      ``FRAME_CYCLES``    RO    0           ``[15:0]`` the frame in progress, counted as it runs, or the
                                                 last frame once it has ended, saturating
0x058      ``EVIDENCE_COUNT``  RO    0           ``[7:0]`` evidence beats taken for the next fuse
0x05C      ``ERRORS``          RO    0           see below
=========  ==================  ====  ==========  ==============================================

=======  ================  ==============================================================
Bit      ``ERRORS``        Set by
=======  ================  ==============================================================
0        UNKNOWN_KIND      a consumed beat of kind 6 to 15
1        PHASE             a command in a phase that does not accept it
2        PARTICLES         a particle beat beyond ``PARTICLE_LIMIT``
3        EVIDENCE          a 129th evidence beat
4        OVERRUN           a frame whose ``FRAME_CYCLES`` exceeds ``CYCLE_LIMIT``
=======  ================  ==============================================================

The error bits are sticky in the core. They are cleared by a core reset, or by
an apply with CLEAR_ERRORS at 1 when the core takes the apply.

``FRAME_CYCLES`` counts ``core_clk`` cycles from the cycle in which the frame
starts to the cycle in which the last record is written into the tile buffer.
It saturates at 0xFFFF, and a ``CYCLE_LIMIT`` of 0xFFFF therefore does not set
OVERRUN. With slot beats in every cycle, the first record beat leaves the east
pins ``FRAME_CYCLES + 8`` cycles after the frame start was sampled at the west
pins. On an empty tile that is 519 and 527 cycles.

Registers 0x040 to 0x05C hold a snapshot of the core state, which the core
sends across continuously. A value is at most 40 ``ctrl_clk`` cycles old at the
address handshake of the read. After a control reset these registers read as 0
until the first snapshot arrives, which ``STATUS.SNAPSHOT_VALID`` shows. The
core starts that first snapshot after the control reset has ended, and the
snapshot is therefore not older than the reset. While ``STATUS.CORE_RESET`` is
1, and until the first snapshot after the core reset arrives, registers 0x040
to 0x05C keep the values sent before the core reset, and the 40-cycle bound
does not hold.

The crossings give these bounds. A register reads a value from a ``ctrl_clk``
edge when every read whose address handshake is at that edge or later returns
it. The last column counts that edge after the event at the rated clocks of
both grades (``core_clk`` at 889 or 800 ps, ``ctrl_clk`` at 1,778 ps).

=========================  ==============  ================================================  ===================
Read                       Value           From                                              At the rated clocks
=========================  ==============  ================================================  ===================
``STATUS.CORE_RESET``      1               the third ``ctrl_clk`` edge after                 third edge
                                           ``core_rst_n`` falls
``STATUS.CORE_RESET``      0               the third ``ctrl_clk`` edge after the core        third edge
                                           reset ends
``STATUS.APPLY_BUSY``      1               the second ``ctrl_clk`` edge after the write      second edge
                                           handshake of an accepted apply
``STATUS.APPLY_BUSY``      0               7 ``ctrl_clk`` and 6 ``core_clk`` cycles after    ninth edge
                                           that handshake
``STATUS.SNAPSHOT_VALID``  1               3 ``core_clk`` and 4 ``ctrl_clk`` cycles after a  fifth edge
                                           control reset ends, with the core out of reset
0x040 to 0x05C             fresh snapshot  1 ``core_clk`` and 4 ``ctrl_clk`` cycles after a  fifth edge
                                           core reset ends
=========================  ==============  ================================================  ===================

In silicon each synchroniser on the way can take one more edge of its clock.

Responses
~~~~~~~~~

The slave takes one write and one read at a time. The address and the data of a
write are taken separately, and the write is done once both are in. Its
response is valid at the second ``ctrl_clk`` edge after the later of the two
handshakes. ``s_axi_wstrb`` selects the bytes written. The response is OKAY, or
SLVERR for an address that is not in the table, a write to an RO register, or
an apply that is refused. A refused or failed write changes nothing. A read
returns the register's value at its address handshake, and its response is
valid at the next edge. A read of an address that is not in the table returns
0 with SLVERR.

Parameters and apply
~~~~~~~~~~~~~~~~~~~~

The parameter registers (0x010 to 0x030) have no effect until you apply them.
A write to ``CONTROL`` with APPLY at 1 copies all of them at once into a
snapshot that crosses to the core. The core takes the snapshot as its pending
set, and ``STATUS.APPLY_BUSY`` stays 1 until the handshake has completed. The
pending set becomes the active set at the next frame start. All particles of a
frame therefore use one parameter set, whenever an apply arrives.

``PARTICLE_LIMIT`` is the exception. It acts as soon as the core takes the
apply, because it bounds loading, which happens between frames.
``CYCLE_LIMIT`` judges a frame and, like the motion parameters, belongs to the
active set of the frame. Parameter registers may be written while APPLY_BUSY is
1, because the snapshot already holds the values of the apply.

An apply is refused (SLVERR) while ``STATUS.APPLY_BUSY`` or
``STATUS.CORE_RESET`` is 1. To make a frame use an apply, wait for APPLY_BUSY to
read 0 before you send the frame start.

Throughput
----------

With slot beats arriving in every cycle, a resident tile of 4,096 uniformly
scattered particles (positions drawn independently and uniformly over the
tile), with its 128 evidence beats already in, goes from the frame start at the
west pins to its first record beat at the east pins within
``700 + 6800 / LANES`` cycles. Random tiles with random ego offsets meet this
goal at two, three and four lanes. At three lanes, 2,000 of them took up to
2,921 cycles (``make throughput``), which leaves a margin of 45 cycles.

A slot order that follows position can take longer, because the lanes then
meet on the same scatter banks and the exits come in bursts. A lattice of two
particles a cell at rest, loaded in cell order, took up to 3,463 cycles at three
lanes (goal 2,966) and 2,699 at four (goal 2,400), both with ``EGO_Y`` at -128.

Resets
------

Both resets are asynchronous at the pin and synchronised in the domain that
they reset. Each must be held low for at least 16 ``core_clk`` cycles and at
least 8 ``ctrl_clk`` cycles, with both clocks running.

A reset acts at the first rising edge of its clock after the pin falls. From
that edge a core reset drops chain beats and holds ``east_valid`` at 0, and a
control reset holds ``s_axi_bvalid`` and ``s_axi_rvalid`` at 0. The beat on the
east pins and a response that is valid at that edge still complete there. The
AXI ready outputs are 0 as soon as ``ctrl_rst_n`` falls. At power-up
``east_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are undefined until that
first edge.

A reset ends at the second rising edge of its clock after the pin rises. The
first chain beat that is taken is the one sampled at the third rising edge of
``core_clk`` after ``core_rst_n`` rises. The first AXI request after a control
reset is taken at the first edge at which it is valid, from the third rising
edge of ``ctrl_clk`` after ``ctrl_rst_n`` rises on.

================  ==============================================================================
Reset             Effect
================  ==============================================================================
``core_rst_n``    The sequencer goes to sweep, and ``N``, the evidence count, the frame count,
                  the exit count, ``FRAME_CYCLES``, the error bits and the exit queue are
                  cleared. The pending and active parameter sets return to the reset values
                  of the registers, so you must apply again. The control side shows
                  ``STATUS.CORE_RESET`` and refuses an apply. An apply in flight is dropped.
                  The control registers keep their values.
``ctrl_rst_n``    Every register returns to its reset value. An apply in flight either
                  completes, with the values copied before the reset, or is dropped. The core
                  never takes a mixture. The core carries on with its frame, its pending set
                  and its active set.
both              Both domains start from their reset state, and neither handshake carries a
                  transfer out of the reset.
================  ==============================================================================

Requests that meet
------------------

=======================================================  ==============================================
Case                                                     Outcome
=======================================================  ==============================================
two particles of one frame end in the same cell          the mass is the exact sum of both weights
particles on one scatter-bank word in successive cycles  exact, whatever the cells of that word
two lanes exit in the same cycle                         both exits are sent, in an order that is free
an evidence beat during predict                          taken as the next beat ``k``
an evidence beat during fuse, send or unload             ignored, ``ERRORS.PHASE``
a parameter write while an apply is in flight            taken, and it joins the next apply
an apply while one is in flight                          refused with SLVERR
an apply and a ``STATUS`` read in one cycle              the apply is judged in the next cycle, and a
                                                         read in that cycle shows the APPLY_BUSY that
                                                         decides it
an apply during predict                                  pending, and active at the next frame start
a frame start in sweep                                   held, and the frame starts when the sweep ends
a read and a write of one register in one cycle          the read returns the old value
=======================================================  ==============================================

Test inputs
-----------

In the shift mode ``scan_en`` is 1, and ``scan_in[k]`` reaches ``scan_out[k]``
through chain ``k``. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by
``ctrl_clk``. Each stage of a chain inverts the bit that it passes on, because
the ASAP7 scan flop has only an inverted output. The chain lengths follow the
netlist, and the scan stage of the flow writes them to
``build/ogu/reports/scan_chains.txt``. With ``test_mode`` at 1, each reset
synchroniser passes its pin straight through.
