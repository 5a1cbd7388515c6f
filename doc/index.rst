HORTENSIA-OGU
=============

HORTENSIA-OGU is the occupancy-grid Bayesian updater of the driver-assist SoC,
an ASAP7 macro with a 1.125 GHz core clock. Eight instances abut in one row,
and each predicts and fuses one 64 x 32-cell tile of the grid per frame.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   pair
   verification
   design_review
   release
