Run 24: a third ECO round with the first routing's clock guides (stopped)
=========================================================================

Run 22's whole sign-off run left 10 clock pins over 60 ps at TT and six ``pt_data`` inputs that
met hold in sign-off but missed it by up to 4.8 ps at SS in the boundary check of the hand-off
views. Run 24 repeated run 23's third-round repair stage with a fix for each and started its
routing. The machine was shut down during the routing, and the build folder was lost with it,
so the round has no result. The figures below were read from the stage logs while the run went
on. The logs and databases are gone, and there is no layout picture.

Clock nets routed again
-----------------------

The ECO's incremental global router gives the clock layer range (M4 to M7) only to clock nets
that drive other clock cells. A leaf net that a round resized or moved is routed on the signal
layers, which is how run 22 moved ``clknet_2_3_0_front.verdict.g_carry.g_stage[2].gate.gated_clk_split2``
from 104 um on M6 and M7 to 65 um on M2 and M3 (its worst pin 58.4 to 81.4 ps at SS). Run 23
showed that keeping a net's guides does not help once a round has replaced them.

The fix keeps the first detailed routing as the reference. ``flow/clock_guides.tcl`` reads
``5_3_fillcell.odb`` and writes a guide for every wire segment of every clock net
(``5_3_clock_guides.txt``). In each ECO round, a changed clock net gets those guides back after
``global_route -end_incremental``, and of the global router's new guides only those within 3
GCells of one of its pins (``PCU_ECO_CLOCK_PIN_GCELLS``), so that a pin that the placement moved
is still reached:

.. code-block:: text

   [INFO FLW-9118] guides of 4330 clock nets (326004 guides) written to .../5_3_clock_guides.txt
   [INFO FLW-9097] ECO: 12 clock pins over 64 ps at SS, 2 of 2 drivers resized
   [INFO FLW-9099] ECO: after resizing, 9 clock pins over 64 ps at SS (worst 79.3 ps)
   [INFO FLW-9120] ECO: 4 changed clock nets, 4 of them given the guides of their first routing

The four nets kept 186, 90, 163 and 77 guides of their first routing and took 47, 33, 47 and 35
near-pin guides from the global router. The two resized drivers were the ``gated_clk_split2``
buffers of ``g_stage[0]`` and ``g_stage[2]`` (BUFx16f to BUFx24). The stage was seen to fail on
``4_cts.odb`` given as ``5_3_fillcell.odb``:
``[ERROR FLW-9117] 4330 clock nets of 5_3_fillcell.odb have no wires``.

Hold at the input ports
-----------------------

The block's constraints drive each input through a BUFx2, while the hand-off views are timed
with an ideal edge at the pin. A test in OpenSTA on a bare input pin of the SS library put the
difference at 3.5 ps, and neither ``set_input_transition 0`` nor ``set_drive 0`` removes a
driving cell's effect, so the views cannot simply be written with the driver. The hold repair
now takes every input's minimum delay ``PCU_ECO_PORT_HOLD_MARGIN`` ps earlier and restores it
after (FLW-9122). Two margins were tried on the same input:

==========================  ============  ============
Port hold margin            20 ps         15 ps
==========================  ============  ============
Hold endpoints repaired     1,606         1,212
Hold buffers                1,199         803
Nets changed                2,437         1,653
==========================  ============  ============

The flow keeps 15 ps, which covers the 4.8 ps miss and the driver's 3.5 ps with the repair's
own margin, for two thirds of the buffers.

The repair
----------

The input was run 22's checked result, taken as the second round's output, with its extraction
made again from it. Figures at the 15 ps margin (setup at SS, hold at both corners, placement
estimates for changed nets after the repair):

==============  ==========  ==========
                Before      After
==============  ==========  ==========
Setup, SS       +8.4 ps     +8.4 ps
Hold, SS        +8.1 ps     +26.1 ps
Hold, FF        +2.0 ps     +10.0 ps
==============  ==========  ==========

The slew repair by net treated 22 nets with a load pin over 280 ps and held 1,106 more over
200 ps, so that the routing stage would not route them again as neighbours.

Routing
-------

.. code-block:: text

   [INFO FLW-9102] ECO routing: 1653 nets to route, and 4336 neighbours ... (3038 of them without guides, given guides from their wires); 161159 nets held
   [INFO FLW-9081] round 0 (size 5, offset 0, rip-up 1): 11.7 min, 14294 violations, peak 36.8 GiB

227 nets near the slew limit were held. The first round peaked at 36.8 GiB, under the 40 GB
limit for the first time in an ECO round (run 22: 39.3 GiB). The machine was shut down in the
second round.

Not run or not settled
----------------------

- The round's routing, its routing check, the final database and sign-off: not reached.
- Whether the four clock nets keep their upper layers after detailed routing, and the clock
  slew at TT that follows: not measured.
- FLW-9119 (no clock guide file) and FLW-9121 (a minimum input delay that the stage cannot read)
  have not been seen to stop a run.
