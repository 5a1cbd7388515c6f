Design review
=============

The plan in :doc:`plan` was reviewed four times against the requirements by
working concrete cases through it. R1 to R11 come from the first review and S1
to S4 from the second. Each of them failed the plan as it then stood and
changed it. C1 to C10 come from the review of the clock tree and ``scan_en``
changes (SLVT tree, clock gates at their registers, the balance after the
global-route repair and in the ECO, the ``scan_en`` tree). Where one of these
found the plan silent on a point that the flow or the constraints already
handle, the fix column says where. G1 to G3 come from the review of the plan
for the 1.25 GHz grade. G1 is fixed ahead of the grade because the testbench
cannot change once that work starts. G2 and G3 changed the grade's limits and
constraints before the limits were locked. Run r14 covers G2, run r15
closes G3 in the working checkout, and the release run r16 covers both. Bench runs are named by their ``+test`` plusarg, as listed
in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - A particle for cell 0 is followed one cycle later by one for cell 4,
       which is on the same bank word. The bank reads the word in the cycle it
       is written, the same-cell forward does not fire, and the read is
       unknown. This happens 11 to 18 times a frame at four lanes. Fusion has
       the same fault if it clears a word that it reads in that cycle.
     - high
     - Forward by word address with the whole last written word. Fusion reads
       word ``j`` of the four banks once per group and clears it with one
       full-mask write.
     - ``test=hits``, with the regfile model returning unknown on a read of
       the word being written
   * - R2
     - The scatter banks start with random contents, and a core reset in
       predict leaves the mass of about 2,000 particles in them. The next
       frame adds onto it and a cell can wrap the 16-bit accumulator.
     - high
     - The sequencer sweeps all 128 words of the four banks after each core
       reset and on tile clear. A frame start waits for the sweep.
     - ``test=core_reset`` (reset in predict, then a full frame)
   * - R3
     - With toggle handshakes, a control reset after one apply clears the
       control toggle and the core sees a false edge, capturing reset values
       in mid-frame. A core reset followed at once by an apply leaves the core
       on defaults while the control side reports the apply as done.
     - high
     - Replaced by the level handshakes of S1. Each reset is synchronised into
       the other domain, which drops its request and shows
       ``STATUS.CORE_RESET``. You must apply again after a core reset.
     - ``test=ctrl_reset``, ``test=core_reset`` (apply in every cycle around
       the reset, access in the first cycle after it)
   * - R4
     - A lane stalled on a full egress queue has its clock gate closed. A core
       reset then never reaches its registers, and the stale particle is later
       written over a particle of the new tile.
     - high
     - ``ogu_clock_gate`` ORs the synchronised reset of the domain into its
       enable. The minimum reset length gives each gated register at least two
       edges.
     - ``test=core_reset`` (reset while lanes are stalled)
   * - R5
     - All particles exit and no slot beats arrive. The queue fills while up
       to eight exits are still in the registers between lanes and egress.
     - medium
     - Lanes stall at a threshold that leaves room for all exits in flight,
       ``LANES * EXITS_IN_FLIGHT`` entries.
     - ``test=exit_flood``
   * - R6
     - Because losers keep their request, four lanes on four banks get about
       2.6 grants a cycle. Fixed priority then needs 1,890 to 1,950 predict
       cycles and misses 2,400. At three lanes the margin is 21 to 77 cycles.
     - medium
     - Round-robin grants per bank, about 1,630 predict cycles at worst.
       Three lanes is recorded as the weakest setting.
     - ``test=workload`` seed 1 (``tile_cycles`` against the goal)
   * - R7
     - With noise owned by the lanes, one tile at four and at two lanes gives
       the same slot different noise, and masses, records and exits differ.
     - medium
     - One LFSR for each particle SRAM, stepped once a slot in slot order,
       with four seed registers. The model has no lane count.
     - ``test=workload`` at the final ``LANES`` setting against the unchanged
       model
   * - R8
     - A register on each side of the lane to bank request, allowed where they
       were over 60 um apart, halves lane throughput. Predict takes about
       3,150 cycles and the tile at least 3,665.
     - medium
     - The fallback is dropped. Arbiters and bank address registers are placed
       within about 30 um of the request register of each lane, for about
       800 ps of 862 at RVT.
     - signoff timing, func/SS (request and grant path), and ``test=workload``
   * - R9
     - At RVT and SS the bank loop takes about 720 ps, not 500. Fusion in one
       stage takes about 1,040 ps at RVT and 870 ps at LVT, which fits only in
       SLVT.
     - medium
     - Adder and forward beside the pins of each regfile. Fusion in two
       stages, and neither path depends on SLVT.
     - signoff timing, func/SS, and the SLVT share script
   * - R10
     - The fake SRAM views state about 3.2 mW for a 256x128 and 6.2 mW for a
       128x64, and ``signoff`` adds the locked figures on top. The grid is
       then judged at about 44 mW of macros instead of 19.8 mW.
     - medium
     - The sign-off configuration reads run-time copies of the SRAM views
       without internal power. Each SRAM clock is gated and each regfile has
       an M7 strap pair.
     - signoff power and ir checks on ``ogu``
   * - R11
     - A 25 fF regfile clock pin added to a leaf buffer after tree building
       raises its slew at TT from 48 ps to 103 ps, and read and write clocks
       on different leaves put skew into the bank loop.
     - medium
     - SRAM clock pins are sinks of the register tree with their load counted.
       The two clocks of each regfile come from one buffer.
     - signoff timing (clock slew), and the clock insertion and skew script
   * - S1
     - With both domains in reset, toggle handshakes that load from each other
       form a loop that no reset clears, so a false apply can follow a joint
       reset.
     - high
     - Four-phase level handshakes whose reset state is idle. The snapshot
       registers have no reset and are loaded only when a transfer starts.
     - ``test=joint_reset``, ``test=ctrl_reset``, ``test=core_reset``
   * - S2
     - An apply during predict changes the parameters in mid-frame.
     - high
     - The core takes an apply as its pending set and copies it to the active
       set at the frame start.
     - ``test=workload`` seed 2 (apply during frame 0's predict)
   * - S3
     - Nothing marked an empty slot, and stale particles of an earlier tile and
       exited particles came back.
     - high
     - The loaded count ``N`` is cleared by tile clear and core reset. An
       exited slot is written back as 0. Weight 0 marks an empty slot, which
       never scatters, exits or unloads as a particle, and still steps its
       noise state.
     - ``test=reload``, and ``test=exit_flood`` (unload after the frame)
   * - S4
     - The IR check of the M8 and M9 grid of the pair would run without the
       current of the two macros, because an extracted timing model states no
       power.
     - medium
     - Sign-off counts each ``ogu`` with the power of the macro's own
       sign-off run, so the drop carries the current of both macros.
       The pair's 63.7 mW in run r19 is two macros at 31.7 mW
       and 0.3 mW of its own.
     - signoff power and ir checks on ``ogu_pair``, run r19
   * - C1
     - The east output budget of 373 ps seems to hold the clock insertion of
       the east register. At SS, 274.6 ps x 1.05 leaves 85 ps for
       clock-to-output, and at the 350 ps limit only 5.5 ps.
     - medium
     - No change to the design. Every port budget counts from the mean clock
       arrival at the registers (``at_mean_arrival`` in the constraints), so
       the insertion is not in the 373 ps. The plan now says so.
     - sign-off slack and port skew on ``ogu`` in run r11
   * - C2
     - Hold on the abutted link has no block constraint, and an ECO delay
       buffer on a west leaf makes it worse.
     - medium
     - The block times hold at ``west_*`` against a least input delay of 0 ps,
       the harder bound. The pair takes the least input delay from the
       earliest clock-to-output of the macro at FF with OCV (200 ps against
       226 ps in run r10), and the flat timing of the pair times the link
       itself.
     - ``make pair-flat-timing`` (link hold at SS and FF) in run r11
   * - C3
     - The balance that follows the global-route repair adds and removes tree
       buffers, and no repair follows before detailed routing.
     - medium
     - The ECO stage repairs setup and hold at both corners on the routing
       extraction. In run r10 global routing ended at -3.2 ps setup and
       -3.1 ps hold after the balance, and the first ECO round at +0.8 and
       +4.9 ps.
     - ECO reports and sign-off in runs r10 and r11
   * - C4
     - The forwarding registers of the bank loop sit on ordinary leaves while
       the regfile clocks share one buffer, and their skew lands on the hold
       and setup of the loop. The direction of the SRAM derate at FF is not
       stated.
     - medium
     - The one clock gate of each regfile drives one buffer for both of its
       clock pins. The loop registers are timed against those pins like any
       other path, and hold repair pads them where needed. The plan now gives the
       derate as 0.90 early and 1.10 late at all corners.
     - sign-off setup at SS and hold at SS and FF, run r11
   * - C5
     - A clock gate moved to its registers gets a longer enable wire and an
       earlier clock, and the enable paths have no budget.
     - medium
     - The enables are timed as the setup check of the gate from the first
       timing after the tree, and repaired there. The clock stage of run r10 read
       -84.3 ps of setup against -90.5 ps in run r8 without the move.
     - clock stage reports of runs r8 and r10, sign-off in run r11
   * - C6
     - No step repairs scan shift hold across leaves up to 60 ps apart.
     - medium
     - The flow leaves ``scan_en`` free, and each repair sees the shift paths
       with the functional ones, and sign-off times the shift mode at SS and
       FF.
     - sign-off hold in the shift mode, run r11
   * - C7
     - The port balance in the ECO also delays the other sinks of a leaf, and a
       balance in the last round has no later round to judge it.
     - low
     - A delay buffer goes only where the latest sink of the leaf stays under
       the latest sink of the clock. Only the first two ECO rounds may
       balance, and the third repairs timing on the extraction of the second
       without touching the tree (in run r11, hold at FF was -3.5 ps after the
       second round and +5.0 ps after the third). Sign-off and
       ``make clock-figures`` judge the last extraction.
     - ``make clock-figures`` and sign-off on the final layout, run r11
   * - C8
     - The plan says that skew shrinks with insertion, but it stayed at 60 ps
       on the routes of the clock stage, and 22 to 25 ps from a new global route
       would take it over 80 ps.
     - low
     - The claim is gone from the plan. The balance after the global-route
       repair takes back the shift of the new route (in run r10, 82.0 ps on
       the new route, 54.6 ps after the balance and 53.1 ps on the
       extraction).
     - stage reports of run r10, ``make clock-figures`` in run r11
   * - C9
     - ``scan_en`` has only a maximum bound, and later repair could rebuffer
       its tree.
     - low
     - ``scan_en`` changes only between test phases, several shift periods
       ahead of the edge that uses it, so its hold is out by a written
       exception. The shift mode leaves ``scan_en`` free, so sign-off times
       its 2,000 ps bound on the final layout: its 7,176 paths end at
       most 597.3 ps after the pin at SS on ``ogu`` (+1,402.7 ps of slack)
       and 581.4 ps on ``ogu_fast`` (+1,418.6 ps), run r19.
     - sign-off slack of the ``scan_en`` paths in shift mode, run r19
   * - C10
     - The ``ctrl_clk`` tree is not planned.
     - low
     - The plan now gives its figures (93.0 to 110.6 ps at SS, run r8). The
       two clocks are asynchronous, and each crossing is bounded by a maximum
       delay, with its hold left to the synchronisers.
     - ``make clock-figures`` (``ctrl_clk`` at SS and FF), run r11
   * - G1
     - The testbench derives ``ctrl_clk`` as twice the ``core_clk`` period
       that it is given. At 0.800 ns it would run ``ctrl_clk`` at 1.600 ns,
       faster than its constraint of 1.778 ns, so the bench and power checks
       of the faster grade would fail. At the exact 2:1 ratio the two clocks
       also keep one phase for a whole run, so no run sees their edges meet.
     - high
     - The testbench takes the ``ctrl_clk`` period from ``+ctrl_period_ns``
       (1.778 ns by default). Reset pulses, snapshot waits and the watchdog
       count cycles of both clocks. ``test=drift`` sweeps the phase through
       two ``core_clk`` periods during resets, applies and snapshots.
     - ``test=drift`` at 1.779 ns and ``test=axi`` at a ``core_clk`` of
       0.800 ns in every sign-off run, and ``make bench-clocks`` (every test
       of both testbenches at fourteen clock settings with three seeds), run
       r13
   * - G2
     - At 1.25 GHz the pair's grid misses its 0.8% share of the IR drop. Run
       r12 read 0.771% at 63.8 mW. The cells of each macro draw more at the
       faster clock, and the SRAM figures of 2.5 and 1.2 mW are assumptions
       at 1.125 GHz that scale with it too, which puts the pair at about
       0.86%.
     - high
     - The grade takes 2.78 and 1.34 mW for the SRAMs and splits the 2% a
       rail as 1.1% in the block (about 0.90% expected) and 0.9% in the pair
       (about 0.86%). :doc:`plan`, section Power and IR drop, derives both.
     - signoff power and ir checks on ``ogu_fast`` and ``ogu_fast_pair``,
       run r14: 0.80% at 35.3 mW in the block and 0.857% at 70.9 mW in the
       pair, both passing; release run r16: the same 0.80% at 35.3 mW, and
       0.857% at 70.8 mW in the pair
   * - G3
     - The pair times ``west_*`` from the latest arrival that a neighbour may
       have (400 ps after its clock pin), while the receiving macro captures
       at about 357 ps at SS (270 ps inside, 84 ps of pair tree and 3 ps from
       the slower edge). About 400 - 357 = 43 ps of the 336 ps input path
       are lost. With the 440 ps floor alone, run r12's pair setup of
       +20.4 ps becomes about -16.9 ps at 800 ps, while the macro's own check
       of the same path passes, so its repair never works on it.
     - medium
     - The grade's constraints give ``west_*`` an input delay of
       440 + 40 = 480 ps, above the locked floor of 440 ps, which holds the
       input path to 296 ps. ``east_*`` keeps 440 ps, because the launching
       clock arrives before the 400 ps that the pair assumes.
       :doc:`plan`, section Chain budget in the pair, derives it.
     - sign-off of ``ogu_fast_pair`` on the models and
       ``make pair-flat-timing`` at SS and FF of ``ogu_fast_pair``. Run r14:
       not closed, setup -59.3 ps at SS behind hold pads that the pair's
       least input delays at FF, timed at SS too, called for. Run r15, with
       least delays for each corner (:doc:`plan`, section Least input delays
       of the pair): every slack item passes (setup +9.0 ps at SS, hold
       +1.5 ps at FF), flat timing +3.45 ps of setup at SS, the link +307 ps.
       The release run r16 repeats it from a clean clone: ``SIGNOFF PASS
       ogu_fast_pair`` and flat timing passes with the same figures
