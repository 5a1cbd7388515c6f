r3: supply checks at every stage
================================

Cells that repair adds after the power grid was built must be joined to
``VDD`` and ``VSS`` before sign-off reads the database. r3 runs
``global_connect`` and counts unconnected supply pins after placement, repair
and detailed placement, and stops on any. It also confirms that the flow
repeats exactly at 8 threads: every figure equals r2's.

.. code-block:: text

   place: 0 supply pins without a net
   repair: 0 supply pins without a net
   worst slack max 3.1
   tns max 0.0
   detail: instances by type CORE 40542 CORE_TIEHIGH 6 CORE_TIELOW 17 BLOCK 10 CORE_WELLTAP 5133
   detail: cells by flavour L 0.3252 R 0.6748 SL 0.0000

The floorplan check passes on r3 (``make check``) and fails, as it must, on two
damaged copies of the placed database: one SRAM turned R180 fails
``orientation`` and ``inside_core``, and one east chain pin moved by a track
fails ``chain_tracks``. Both damages are the ``[[fault]]`` entries of
``signoff/ogu.toml``.

The early sign-off run on the placed database (``signoff run --early``) passes
``lock``, ``placement`` (taps), ``sdc``, ``constrained`` and ``exceptions`` in
both modes.

The supply check itself was seen to fail on a scratch copy of the placed
database with the global connection rules removed and one ``VDD`` pin
disconnected:

.. code-block:: text

   fault: 8117 supply pins without a net
   Error: fault: 8117 supply pins are not connected

The other stops of the flow were seen to fail on scratch copies as well. A
constraint that names a missing port stops the first stage that reads the
SDC:

.. code-block:: text

   Error: constraints: [WARNING STA-0366] port 'no_such_port' not found.

With the output delays of ``east_*`` removed, the placement stage stops
before placing, on the endpoints that ``check_setup`` leaves open:

.. code-block:: text

   Error: place: check_setup leaves 274 items open: {east_data[0]} {east_data[100]} ...

``signoff run signoff/ogu.toml --only faults`` plants both damages in copies
of the project and passes:

.. code-block:: text

   moved_chain_pin  the command exited with 1 and printed 'FAIL chain_tracks'
   turned_macro     the command exited with 1 and printed 'FAIL orientation'
