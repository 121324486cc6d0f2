Hold repair with delay cells
============================

With the rebuilt tree, the shift-mode hold stage and the macro offset set
again on routed wires, hold buffers took 9.55% of the standard-cell area,
just under the 10% limit:

.. code-block:: text

   cells 111146, SLVT 3350 (3.0%)
   standard-cell area 16149.5 um2, hold buffers 19337 with 1542.1 um2 (9.55%)

Counting the pins that the hold buffers drive showed where they go:

.. code-block:: text

   K SDFH/SI 9749
   K hold/A 7842
   K SDFH/D 1323

Most of them sit on scan links, where a flip-flop's ``QN`` drives the next
one's ``SI`` with no logic between. Neighbours in a chain are often clocked
by different gates, so they share little of the tree and the 5% derates
apply to most of the latency. The platform bars the delay cells with every
other ``*xp*`` cell. The layout stages now free the RVT delay cells
(``HB1xp67`` to ``HB4xp67``), and hold repair picks them.

============================  ===========  ===========
Hold buffers at global route  BUFx2 only   Delay cells
============================  ===========  ===========
Cells                         15,182       13,524
Area (um2)                    1,212.7      893.6
Share of cell area            7.68%        5.77%
============================  ===========  ===========

Chains ordered by clock gate as well as by place would need far fewer
repairs. That belongs to the scan stitching and was not tried.
