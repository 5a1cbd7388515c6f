r1 and r2: first placement of the full design
=============================================

The first complete run took the whole RTL from synthesis to detailed
placement on a 243.0 x 121.5 um outline at 53.9% starting utilisation. After
global placement the design was far from closed:

.. code-block:: text

   worst slack max -215.2
   tns max -59916.0

The worst paths ran from the predict lanes' stall registers to the egress exit
queue, which lies near the east edge, about 15 logic levels plus the wire
across the block:

.. code-block:: text

   slack  depth  startpoint                                       endpoint
   -197.6 15     u_datapath.g_lane[3].u_lane.hold                 u_egress.g_entry[31].entry[28]/D
   -152   11     u_core_reset.release_stage[1]                    u_cdc.status_held[78]/D
   -114   19     u_datapath.g_lane[0].u_lane.element[0]           ...step_y
   -92    13     u_datapath.u_particle_store.unload_sram          u_egress.g_fifo[*].entry[*]/D

``repair_timing`` (buffering, sizing and LVT swaps) closed all of them, but
``detailed_placement`` gave some slack back, so r1 ended at -2.9 ps worst
slack and -15.5 ps TNS on the lane-to-egress paths. For r2 the repair stage
aims for 10 ps of setup margin, which the legaliser then consumes in part:

=====  =========  ========  ==========================
Run    WNS (ps)   TNS (ps)  Cells by flavour
=====  =========  ========  ==========================
r1     -2.9       -15.5     LVT 32.5%, RVT 67.5%
r2     +3.1       0         LVT 32.5%, RVT 67.5%, SLVT 0
=====  =========  ========  ==========================

The tightest functional path after r2 is the scatter bank loop
(``g_bank[3].forward`` to the regfile's ``wdata_in``) with +5.1 ps, which is
the path to watch once the clock tree and wires are real. Global routing after
detailed placement reports no overflow on any layer (19.9% use overall, 31% on
M6). No SLVT cell was needed.

Not checked in these runs: hold, the clock tree, routing and every sign-off
check that needs a routed database.
