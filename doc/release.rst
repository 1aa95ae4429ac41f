Cascavel-PCU release 1.0 notes
==============================

Release 1.0 has not been cut. A release is one ``make signoff`` from a clean checkout that ends
``SIGNOFF PASS`` in both modes, then ``make handoff`` with both view checks passing, then
``signoff run signoff/cascavel_pcu.toml --release``. None of the three has been done at one
commit: the block is not signed off, and no ``make signoff`` from a clean checkout has run to its
end in one go (on the current RTL, detailed routing alone needs 13 hours or more; see the
README's open items). These notes give the state of the best routed database
and its views, so that the chip and tessellator owners can start from them, and list what
stands between it and the release.

Best routed database
--------------------

Run 22 (its run record): run 21's database (run 17's global routing, run 18's
detailed routing, the ECO's first round at 4f4cdd5 and its clean-up pass), then the ECO's second
round (repair at 9d696e3, routing with the flow of fb76a06 and 9d696e3's fixes), then the
routing check of b2cde21 and three clean-up passes (51ce8b7 and 138a33b), which took its 220
markers between held nets and nets routed again to none.

That database and its views were lost with the machine that held the build folder, and its
RTL has neither the verdict-bound mend (5c73582) nor the register bridge's mend (13d49bd), and
its sign-off timed the functional SDC from before b4e308e. No layout of the current RTL has
finished: with the cells padded in placement, its build reaches the second round of detailed
routing in the runs on record (run 35: 54.8 and 108.9 minutes for the first two rounds); one
that went on from a routed database stopped in round 3 with DRT-1231 (run 32). A ``make
signoff`` from a clean checkout of cdcc1b4 ran detailed routing to its end and stopped in the
first ECO round's clean-up pass (DRT-0053, the router's second call in one process), with no
figures on record; each pass now runs in a process of its own (71a6b6b, checked on ORFS's gcd
example by ``make eco-route-check``, not yet run on the block). The
figures and views below are run 22's as they were recorded, and ``make handoff`` cannot rebuild
them until a final database of the current RTL exists.

The whole sign-off run on its final database (``make signoff-run`` at d2a8b5a) ends ``SIGNOFF OPEN`` (25 groups pass; open: mutants, clocks, electrical), in 1 h 35 min at 10
jobs:

==================  ======  ===================================================================
Group               Result  Figure
==================  ======  ===================================================================
slack               pass    every setup, hold and pulse-width check at SS, TT and FF in both
                            modes; least setup +10.1 ps at SS, least hold +2.7 ps at FF (+5.9
                            ps at SS)
routing             pass    6 of 6 items (run 21: 183 markers)
drc                 pass    3 of 3 items (run 21: 2 markers of M4.S.2)
lvs                 pass    7 of 7 items
electrical          open    9 pins over the 320 ps slew limit at SS (worst 379.1 ps), 9 at TT,
                            3 at FF, on two nets
clocks              open    clock pin slew at TT: 10 of 18,131 pins over 60 ps, worst 77.5 ps;
                            port skew and pulse width pass
mutants             open    24 of 30 caught (26 needed); tool row, see below
placement, macros,  pass
grid, power, ir,
sdc, constrained,
exceptions,
corners,
parasitics, size,
design, bench,
coverage, equiv,
rtl, structure,
crossings,
gatesim, goals,
lock
antenna, frozen,    N/A     the kit has no antenna rules; the configuration freezes nothing,
rebuilt, levels,            lists no rebuilt view, no hardened block and no fault; the record's
faults, record              16 figures went to ``runs/signoff.csv``
==================  ======  ===================================================================

The project's own checks on it pass: SLVT share 11.9% (19,394 of 163,384 cells), scan shift of
all eight chains (2,579, 2,578, 2,579, 2,578, 2,579, 2,578, 2,579 and 81 flops), the four-state
reset simulation, and the floorplan and chains check (utilization 47.1% of the L). The target
fails only on the verdict line, since the run ends ``SIGNOFF OPEN``.

Views
-----

``make handoff`` built every view from run 22's final database (sha256 ``d3d8a180...``, named in
the first line of each view and in ``manifest.txt``) at d2a8b5a, and ``make handoff-check`` ran
both checks on them:

- the view check passes: LEF outline and pins against the database, no obstruction in the
  notch, M1 to M7 closed away from the pins, and every port's Liberty slack within 1 ps of the
  flat netlist's at SS and FF;
- the boundary check passes at FF and fails at SS, where six ``pt_data`` inputs miss hold by
  up to 4.8 ps against their budget (run 21's views: five, 4.2 ps).

The GDS view is run 22's GDS, which passes sign-off's routing check, DRC and layout
comparison. The integration notes (``doc/integration.rst``) give the
pin map, the budgets, the insertion delay and the boundary figures of these views.

Open items
----------

Every item that keeps the block from ``SIGNOFF PASS`` is a row of ``signoff/pending``, with its
figures and attempts. First among them: no layout of the current RTL has finished, so it has no
sign-off run, no ``make accumulator`` figures (the accumulator's area and update-loop slack at
SS are missed; only placement figures exist, run 33) and no views. On run 22's layout: the slew
of 9 pins at SS on two nets, the clock pin slew at TT (10 of 18,131 pins over 60 ps, worst
77.5 ps), and the boundary check's hold misses at SS (integration notes). The router's peak
memory is over the 40 GB limit (42.2 GiB on the RTL of runs 13 to 26, 41.0 GiB on the current
RTL). The mutant figure, open in run 22's whole run, passes on the current RTL (26 of 30,
``make mutants`` at 78652cb).
