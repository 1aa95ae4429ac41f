Cascavel-PCU release 1.0 notes
==============================

Release 1.0 has not been cut. A release is one ``make signoff`` from a clean checkout that ends
``SIGNOFF PASS`` in both modes, then ``make handoff`` with both view checks passing, then
``signoff run signoff/cascavel_pcu.toml --release``. None of the three has been done at one
commit: the block is not signed off, and no ``make signoff`` from a clean checkout has run to its
end in one go (it needs about 2 h 45 min to global routing, 4 h 17 min of detailed routing,
about 1 h 15 min for the ECO, and about 2 h of sign-off). These notes give the state
of the best routed database and its views, so that the chip and tessellator owners can start
from them, and list what stands between it and the release.

Best routed database
--------------------

Run 19 (``runs/19_eco.rst``): run 17's global routing (flow of 585101c), run 18's detailed
routing and fill (fe3cb74), and the ECO on that routed database (repair at c09e623, routing at
f656d97). Its layout checks fail on 22 wire ends and on corner spacing between held wires whose
order the ECO's own extraction had changed. The repeat with the extraction in its own session
(run 20, at 2570bcd) draws every wire in its GDS, but sign-off's layout comparison finds 4
shorts between nets that the ECO did not change; its other checks have not run.

Sign-off groups on run 19's database, each run on its own (no whole run):

==================  ======  ===================================================================
Group               Result  Figure
==================  ======  ===================================================================
slack               open    setup -8.8 ps at SS at one endpoint; every hold check passes
electrical          open    48 pins over the 320 ps slew limit at SS, worst 451.7 ps
lvs                 fail    22 wire ends of the database missing from the GDS
routing             fail    16,166 corner-spacing markers on M2 to M7, and a few end-of-line
                            markers
parasitics,         pass
corners, size,
structure,
placement, equiv,
gatesim, rtl,
grid, crossings,
macros
antenna, frozen     N/A     the kit has no antenna rules; the configuration freezes nothing
clocks, drc,        none    stopped before their end, to free the machine's memory for run 20
power, ir, sdc,
constrained,
exceptions
==================  ======  ===================================================================

The project's own checks on it pass: SLVT share 11.9%, scan shift of all eight chains, the
four-state reset simulation, and the floorplan and chains check (with the chain check's buffer
limit raised from 8 to 32 at 201bbaa).

Views
-----

``make handoff`` built every view from run 19's final database (sha256 ``eb604157...``, named in
the first line of each view and in ``manifest.txt``), and ``make handoff-check`` ran both checks
on them:

- the view check passes: LEF outline and 1,651 pins against the database, no obstruction in the
  notch, M1 to M7 closed away from the pins, and every port's Liberty slack within 1 ps of the
  flat netlist's at SS and FF;
- the boundary check passes at FF and fails at SS, where five ``pt_data`` inputs miss hold by
  3.0 ps against their budget.

The GDS view is a copy of run 19's GDS, which differs from its database at 22 wire ends; it is
not fit to integrate. The integration notes (``doc/integration.rst``) give the pin map, the
budgets, the insertion delay and the boundary figures of these views.

Open items
----------

Every item that keeps the block from ``SIGNOFF PASS`` is a row of ``signoff/pending``, with its
figures and attempts: setup and slew after the ECO, the clock pin slew at TT (not measured
after the ECO), the layout checks of the ECO's database, the router's peak memory (42.2 GiB in
detailed routing, 41.0 GiB in the ECO's routing, against 40 GB), the verdict latency (up to 11
cycles against 9 in rare traffic; the RTL fix was not made), and the mutant figure (24 of 30 in
the sign-off command's count, whose proof settles none of the six survivors; the project's own
proofs stand in).
