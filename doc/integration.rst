Cascavel-PCU integration notes
==============================

Cascavel-PCU is hardened as one flat L-shaped block. The tessellator's factor buffer fills the
notch in the northeast corner of the L, and the survivor port faces it along both inner edges
of the notch. The hull pass feeds the block from the west. The register port, clocks, resets
and scan are on the south edge, near the middle.

The block is not signed off. The views described at the end are built by ``make handoff``
from the final database of a sign-off run. Until a run passes, they come from the best routed
database, and every figure below that comes from a view names that database.

Placement
---------

The bounding box is 320.976 x 314.820 um. The notch is the part with x >= 192.240 um and
y >= 172.800 um, 128.736 um wide and 142.020 um tall, so its inner corner is at
(192.240, 172.800) in block coordinates. The LEF's SIZE is the bounding box.

- The block is placed as drawn (orientation N), with the notch to the northeast. The LEF gives
  no symmetry. A mirrored block would move the notch and the pin edges, and a rotated one would
  turn the M7 supply straps parallel to the chip's M8 straps.
- The factor buffer may abut both inner edges with no halo. The block keeps its own cells
  1.08 um inside every edge, and every pin ends exactly on its edge.
- Nothing of the block lies in the notch, on any layer. The factor buffer and the chip's wiring
  are free there.
- Over the L the chip must place no cells and route nothing on M1 to M7, which the LEF
  obstructs. M8 and M9 are the chip's, for its grid and its own signals, and V7 vias may land
  only on the block's VDD and VSS straps.
- The neighbours of the west and south edges may also abut. Their pins should sit opposite the
  block's, so that the outside part of each budget goes on a short wire.

Pin map
-------

Every signal pin is 0.4 um deep, at the layer's minimum width, and reaches the edge. The table
gives the groups in block coordinates, read from the LEF of run 19's database (the same as run
10's, run 21's and run 22's: the pin sections of run 21's and run 22's LEFs are identical). The pins are
placed by the floorplan script, so they do not move between runs of this floorplan. The exact
rectangles are in the LEF.

=================================  ======================================  ======  ========================================
Edge                               Ports                                   Layers  Position (um)
=================================  ======================================  ======  ========================================
West (x = 0)                       ``pt_data[511:0]``                      M4, M6  y = 155.47 (bit 0) to 3.23 (bit 511)
West                               ``pt_lane_last[3:0]``,                  M4, M6  y = 155.77 to 157.84
                                   ``pt_lane_valid[3:0]``
West                               ``pt_valid``, ``pt_ready``              M4, M6  y = 158.17, 158.48
West                               ``hdr_data[511:0]``                     M4, M6  y = 310.99 (bit 0) to 158.75 (bit 511)
West                               ``hdr_valid``, ``hdr_ready``            M4, M6  y = 311.29, 311.57
Notch, east-facing (x = 192.240)   ``srv_valid``, ``srv_ready``            M4, M6  y = 175.07, 175.57
Notch, east-facing                 ``srv_data[255:0]``                     M4, M6  y = 176.12 (bit 0) to 311.50 (bit 255)
Notch, north-facing (y = 172.800)  ``srv_header``, ``srv_last``            M5, M7  x = 194.46, 194.96
Notch, north-facing                ``srv_data[511:256]``                   M5, M7  x = 195.42 (bit 256) to 317.65 (bit 511)
South (y = 0)                      ``scan_in[7:0]``, ``scan_en``,          M5      x = 139.74 to 143.63
                                   ``test_mode``
South                              ``reg_rdata[31:0]``, ``reg_ack``        M5      x = 144.06 to 157.88
South                              ``cfg_rst_n``, ``cfg_clk``,             M5      x = 158.32, 158.75, 159.18, 159.61
                                   ``core_clk``, ``core_rst_n``
South                              ``reg_req``, ``reg_write``,             M5      x = 160.04 to 177.76
                                   ``reg_addr[7:0]``, ``reg_wdata[31:0]``
South                              ``scan_out[7:0]``                       M5      x = 178.19 to 181.21
=================================  ======================================  ======  ========================================

On the west edge the bits alternate between M4 and M6 (even bits on M6), about 0.3 um apart.
On the inner edges the data bits alternate between M4 and M6, or M5 and M7, about 0.5 um
apart. The south pins stand on a 0.432 um pitch. The north edge and the east edge below the
notch carry no pins.

Timing at the boundary
----------------------

Each port group is given a share of the clock period outside the block, for inputs and
outputs alike. The neighbour's launch and wire (for an input) or wire and capture (for an
output) must fit in it. The share is counted from the mean clock arrival at the block's own
registers, so a neighbour whose registers are clocked with the block's has the whole share.

===================================  =======  ============  ============================
Ports                                Outside  Clock         Neighbour
===================================  =======  ============  ============================
``hdr_*``, ``pt_*``                  555 ps   ``core_clk``  Hull pass
``srv_*``                            445 ps   ``core_clk``  Tessellator
``reg_*``                            2.0 ns   ``cfg_clk``   Register master
``scan_in[6:0]``, ``scan_out[6:0]``  555 ps   ``core_clk``  Idle in functional operation
``scan_in[7]``, ``scan_out[7]``      2.5 ns   ``cfg_clk``   Idle in functional operation
===================================  =======  ============  ============================

The minimum outside delay is 0 everywhere, so hold is checked with the neighbour's data
changing right at the clock. ``srv_ready`` is used inside the block in the cycle it arrives,
so the tessellator must drive it from a flop. Every other output of the block comes from a
flop. Each reset pin must reach its synchronizer within one ``core_clk`` period, and has no
hold check.

The Liberty views carry the block's clock insertion delay behind their clock pins. The mean
arrival below is what the budgets count from, and the chip's tree should bring its own
registers that far behind the block's clock pins. The range is the spread over the block's
clocked pins.

==========  ===========  ==========  ==================
Corner      Clock        Mean        Range
==========  ===========  ==========  ==================
SS          core_clk     484.2 ps    483 to 574 ps
SS          cfg_clk      68.6 ps     not read
FF          core_clk     289.1 ps    291 to 338 ps
FF          cfg_clk      44.8 ps     not read
==========  ===========  ==========  ==================

The means come from run 22's views (a second ECO round on run 21's result, cleaned by the
routing check's passes; run 21's views gave 483.4 ps and 288.6 ps, run 19's 480.8 ps and 287.1
ps). The ranges are the flow's clock report on run 19's database with its own extraction and the
SDC's derates, over the ``core_clk`` register and SRAM clock pins; that report does not list
``cfg_clk``, and it was not run on run 21's or run 22's database. Run 10's views gave 546.8 ps
and 336.2 ps for ``core_clk``.

Against the budgets, run 22's views give the following at the block's pins (``make
handoff-check``):

=======  ===============================  ============  ==========================
Corner   Ports                            Check         Worst slack, misses
=======  ===============================  ============  ==========================
SS       ``hdr_*``, ``pt_*``              setup         +75.4 ps
SS       ``hdr_*``, ``pt_*``              hold          -4.8 ps, 6 ports (``pt_data``)
SS       ``srv_*``                        setup, hold   +108.5 ps, +99.1 ps
SS       ``reg_*``, scan, resets          setup, hold   met, least +24.7 ps (scan setup)
FF       ``hdr_*``, ``pt_*``              setup, hold   +225.2 ps, +2.6 ps
FF       ``srv_*``                        setup, hold   +343.7 ps, +18.6 ps
FF       ``reg_*``, scan, resets          setup, hold   met, least +18.7 ps (register hold)
=======  ===============================  ============  ==========================

Six point-port inputs miss hold at SS by up to 4.8 ps against a neighbour whose data changes
right at the clock (``pt_data[371]`` -4.8 ps, ``[241]`` -4.2, ``[383]`` and ``[446]`` -3.3,
``[304]`` and ``[476]`` -2.2; run 21's views missed by up to 4.2 ps at five of them, run 19's by
up to 3.0 ps). Sign-off's flat timing of the same database puts the least hold slack at SS at
+5.9 ps, with the specification's driver on every input, which the budget SDC of the views
leaves out. A test in OpenSTA on a bare input pin of the SS library put the driver's part at
3.5 ps, so the views, timed with an ideal edge, read hold worse than flat timing does. The ECO's
hold repair now takes every input's minimum delay 15 ps earlier, so that the port paths also
meet hold with an ideal edge (run 24's repair stage: 803 hold buffers). That round was not
routed, so no views show the effect yet. Run 10's views had missed by up to 121.9 ps (setup) and 117.7 ps (hold)
on the west edge, from a port skew of 118.6 ps that the tree no longer has.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide. VDD straps are centred at
x = 9.180 + 10.8k um and VSS straps at x = 3.780 + 10.8k um. West of x = 192.240 they run from
y = 1.071 to 313.749 um, and east of it they stop at y = 172.328 um, below the notch. Below M7
the block has its own M5 and M6 straps, M1 and M2 rails, and a macro grid for the SRAMs.

The chip's M8 straps must cross ours every 16.2 um, VDD and VSS in turn, with a V7 via at every
crossing with a strap of the same net:

- VDD straps centred at y = 8.1 + 32.4k um (k = 0 to 9), 242 crossings in all;
- VSS straps centred at y = 24.3 + 32.4k um (k = 0 to 8), 222 crossings in all.

These crossings are the feed points of our static drop analysis (``signoff/power_sources.toml``,
written by ``flow/feed_points.tcl``), where the supply is taken as ideal. The specification's
limit of 3% static drop per rail is this level's share, 21 mV at the typical corner (0.70 V),
and sign-off's drop check passed at these points in run 10. The chip's grid adds its own drop
down to the feed points, and the two add at every cell, so the chip must budget its share on
top of ours. Straps further apart, or crossings without a via, leave the block's figure
unproven. M9 carries no constraint from the block.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz and ``cfg_clk`` at 200 MHz. They are asynchronous, and no phase
relation is needed between them. Both reset pins are active low and asynchronous. Each is
synchronized inside the block to its own clock, so that clock must run while the reset is low,
and each reset must be held low for at least 8 cycles of its own clock.

- ``core_rst_n`` alone clears every patch in flight, the survivor stream, all registers and the
  status bit. ``hdr_ready`` and ``pt_ready`` are low from at most 4 ``core_clk`` cycles after
  the reset falls until at most 6 cycles after it rises, and ``srv_valid`` is low over the same
  span. The hull pass and the tessellator must reset their side of the ports with the same
  reset. A register access that is pending completes after the reset, against the reset values.
- ``cfg_rst_n`` alone clears the register port's side. ``reg_ack`` falls and no request is taken
  until the reset ends, so a request made while it is low must be raised again afterwards.
  Patch traffic and the registers in the core domain go on undisturbed.

The exact rules are in Cascavel-PCU interface, Resets.

Scan
----

The block has full scan in eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0
to 6 hold the ``core_clk`` flops and chain 7 the ``cfg_clk`` flops. The chains are stitched by
placement and relinked by clock leaf after the tree, so their order and length come with each
netlist. In run 19 they held 2,579, 2,578, 2,579, 2,578, 2,579, 2,578, 2,579 and 81 flops.

- Every scan flop has only an inverted output, so every stage inverts. A chain of odd length
  returns its data inverted, and the test program must use the inverting chain description.
- ``test_mode`` at 1 bypasses both reset synchronizers, so the tester drives the resets straight
  from the pins.
- ``scan_en`` at 1 shifts and at 0 captures. It also holds every clock gate open.
- Shift runs both clocks at 100 MHz, unrelated to each other, and the test ports have 4.0 ns of
  outside delay in the 10 ns period (``constraints/shift.sdc``).
- In functional operation ``test_mode`` and ``scan_en`` must be held at 0. The Liberty views are
  of the functional mode with both at 0.

Estimates
---------

The kit's ``fakeram7_64x256`` has a typical view only, which both corners use with a 10% derate
on its delays. These figures rest on it and are estimates:

- every internal path through an SRAM, at both corners, and so the block's own setup and hold
  figures where such a path binds;
- the static drop figure, which takes each SRAM at 3.5 mW because its model carries no power;
- the block's power (110.6 mW at TT in run 10, 61.4 mW of it in the SRAMs).

No port's arc in the Liberty views passes through an SRAM, since every input lands in a flop
and every output leaves one before any SRAM is reached.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database that
``make signoff`` leaves. ``HANDOFF_FINAL_DIR`` points it at another run's results folder, and
``make -j2`` runs two sessions at a time. The first line of each view names the source
database and its sha256, and ``manifest.txt`` lists every view with its own sha256.

===========================  ================================================================
File                         Content
===========================  ================================================================
``cascavel_pcu.gds``         The filled layout as sign-off read it, a copy of the final GDS.
                             The kit's SRAM has no layout, so its cell is empty.
``cascavel_pcu.lef``         Macro of the bounding box, the pins above, VDD and VSS on the M7
                             straps, and obstructions on M1 to M7 over the L only. The kit's
                             technology LEF has no overlap layer, so the L is given by the
                             obstructions alone.
``cascavel_pcu_ss.lib``,     Timing models of the functional mode at SS (0.63 V, 100 C) and
``cascavel_pcu_ff.lib``      FF (0.77 V, 0 C), each written in a session of its own from the
                             extracted database.
``cascavel_pcu.v``,          Verilog of the final database, without and with the fill, decap
``cascavel_pcu_physical.v``  and tap cells and supply connections. Scan chains are included.
``cascavel_pcu_ss.spef``,    Parasitics extracted with the platform's rules. The platform has
``cascavel_pcu_ff.spef``     one set of rules, so the two files carry the same values.
``cascavel_pcu_func.sdc``,   The block's own constraints of each mode, the functional one with
``cascavel_pcu_shift.sdc``   ``test_mode`` and ``scan_en`` held at 0. They read the sign-off
                             command's SDC helper for the mean clock arrival, so they serve the
                             block alone.
``cascavel_pcu_budget_ss``   The port budgets above against the block's pins, with the mean
``.sdc`` and ``_ff.sdc``     insertion delay of that corner, one file a corner. The chip must
                             meet them with the views in place of the block.
===========================  ================================================================

The timing models come from OpenROAD's ``write_timing_model``, which sets the SDC's derates
aside while it measures. Each model is therefore moved, port by port and edge by edge, to the
flat netlist's slack with the sign-off derates (5% on every cell and net, 10% on the SRAMs),
timed against the budget SDC. On run 22 that moved arcs by up to 48.7 ps (run 10: 52 ps). A
clock-to-output arc
holds one table for early and late delays, so the SS model carries the late delays (setup) and
the FF model the early ones (hold). Output hold is read from the FF model and output setup from
the SS model. The view check holds the other two checks to the flat netlist, where run 19's
worst were +50.2 ps (hold at SS) and +218.8 ps (setup at FF).

``make handoff-check`` runs two checks on the views:

- ``scripts/check_views.py`` holds the LEF to the database (outline, every pin's name,
  direction, layers and rectangles, no obstruction in the notch, M1 to M7 closed away from the
  pins) and each Liberty view to the flat netlist and SPEF views, derated, at SS and FF. Every
  port's slack must agree within 1 ps on each edge, the rounding left after the alignment.
- ``scripts/check_boundary.tcl`` reads only the LEF and a Liberty view into OpenROAD, places the
  block as drawn with the factor buffer's rectangle as a blockage in the notch, checks that no
  shape of the block lies under it and every survivor pin faces it, and times every port
  against the budget SDC. It fails on any miss and lists the ports.

On run 22's views (database ``6_final.odb`` of run 22, sha256 ``d3d8a180...``), the view check
passes and the boundary check passes at FF and fails at SS on the six hold misses above. The
GDS passes sign-off's routing check, DRC and layout comparison in its whole run on that
database (run 22 record), so it is the GDS view to integrate; the block is not signed off (slew,
clock slew and mutants are open, see the release notes). On run 21's and run 19's views the two checks gave the same verdicts. That database and its views were lost with
the machine that held the build folder, after run 24; the figures in these notes are run 22's as
recorded, and the views must be built again from a final database of the current RTL, which
changed after run 22 (the register bridge and the lane write queues).
