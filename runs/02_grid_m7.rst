Power grid between M6 and M8
============================

The first grid had M5 and M6 straps over the cells and macros and M8 and M9
straps above them, as planned. pdngen left the whole core as one open channel
and every rail cut off from the M9 pins:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (229.1220, 176.8590) on M6 for nets: VDD, VSS
   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 6529 cell and 8 block pins.
   [ERROR PDN-0179] Unable to repair all channels.

On ASAP7 both M6 and M8 run east to west, so parallel straps on them never
cross and get no via. The grid now has sparse M7 straps (0.544 um wide,
21.6 um pitch, the pitch of the M8 and M9 straps) that join M6 to M8. The
M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias
0.114 um, which the kit's deck needs.

=======================  ============  =========
Check                    Before        After
=======================  ============  =========
``check_power_grid``     cut off       connected
Signal tracks lost, M7   0             about 5%
=======================  ============  =========

This run was made on a scratch netlist that instantiated the eight macros
before the processor RTL existed. The grid was then rebuilt on the whole
RTL, with the same result. The M4 to M5 vias at the pin-side edge of each
macro are skipped where the strap only half covers the pin (``PDN-0110``,
55 places), which leaves the other straps to carry the supply. Static drop
has not been run.
