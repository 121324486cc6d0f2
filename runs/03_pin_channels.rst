Blockages in the macro pin channels
===================================

The floorplan first put a hard blockage in each gap under 10 um between two
macros and a partial blockage (50% density) in front of each macro's pin
edge. Detailed placement then refused the taps and end caps under them:

.. code-block:: text

   [WARNING DPL-9532] 3744 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_335_4_Right_7.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

A blockage that is both soft and partial could not be read back by OpenROAD
either (``ODB-0421``), so the layout picture failed. The gaps behind the
macros now lose their rows instead (``tapcell -row_min_width 10``), and the
pin-channel blockages are soft: the global placer leaves the 6 um channels
empty, and the channels stay open for the macro pins' wires and for the hold
buffers of later stages.

======================================  ========  ======
Check                                   Before    After
======================================  ========  ======
``check_placement``                     fails     clean
Cells inside a 2 um macro halo          not run   0
======================================  ========  ======
