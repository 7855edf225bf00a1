Grid current density
====================

Sign-off's ir check solves each supply net at the workload's power and writes every segment and pin
of its resistor network with its current (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), but
judges only the drop. ``checks/current_density.py`` judges the rest: every wire segment by its
current per um of the drawn width of the shape that holds it, and every via by its current per cut,
against the ``DCCURRENTDENSITY AVERAGE`` limit of its layer in the kit's technology LEF (Metal1
1 mA/um, Metal2 to Metal5 2 mA/um, TopMetal1 15 mA/um, Via1 to Via4 0.4 mA/cut, TopVia1 1.4 mA/cut).
``make signoff`` runs it after each revision's sign-off run, with its bad-input run
(``checks/current_density_bad.py``: one segment pushed to 1 A, a cut line, a missing report).

How the solver's lines map to shapes. The solver merges every shape of a layer (grid wires, via
enclosures, cell and macro supply pins) and slices the result into rectangles, with nodes at their
centres and joints, at via centres and at cell pin shapes, merged within about 2.1 um on Metal1. A
wire line therefore joins two neighbouring nodes in one slice, and a via array is one resistor at
its centre with all of its cuts. The check reads the grid's shapes from the DEF and the pins from the
LEFs; a segment takes the width of the grid wire that holds both nodes (the narrower shape where it
runs from one into another), and each via line takes the cuts of the one array at its nodes. On the
runs below every via line found exactly one array and every array one line; a line that matches no
shape fails the check.

Release 1.2 (the signed-off layout of 7abe3d4, no decaps), 25 s:

::

    layer           judged net        mA width/cuts  density  limit unit    share
    Metal1          859218 VSS    0.0855   0.440 um   0.1943      1 mA/um   19.4%
    Metal1 pins     105759 VSS    0.0507   0.250 um   0.2026      1 mA/um   20.3%
    Via1             12379 VSS    0.0628     5 cuts   0.0126    0.4 mA/cut   3.1%
    Via2             12379 VSS    0.0628     5 cuts   0.0126    0.4 mA/cut   3.1%
    Via3             12379 VSS    0.0628     5 cuts   0.0126    0.4 mA/cut   3.1%
    Metal4 pins       9760 VDD    0.0596   2.810 um   0.0212      2 mA/um    1.1%
    Via4             22139 VSS    0.0628     5 cuts   0.0126    0.4 mA/cut   3.1%
    Metal5           10745 VDD    0.0778   2.200 um   0.0354      2 mA/um    1.8%
    TopVia1          13908 VDD    0.1286     4 cuts   0.0322    1.4 mA/cut   2.3%
    TopMetal1        19114 VDD    0.0000   2.200 um   0.0000     15 mA/um    0.0%
    PASS

Release 1.3 (the release run on bd2e1b7, base with 118,065 decaps); the ECO revision reads the same
figures:

::

    layer           judged net        mA width/cuts  density  limit unit    share
    Metal1         1410480 VDD    0.0791   0.440 um   0.1798      1 mA/um   18.0%
    Metal1 pins     818176 VSS    0.0739   0.260 um   0.2840      1 mA/um   28.4%
    Via1             12379 VSS    0.0589     5 cuts   0.0118    0.4 mA/cut   2.9%
    Via2             12379 VSS    0.0589     5 cuts   0.0118    0.4 mA/cut   2.9%
    Via3             12379 VSS    0.0589     5 cuts   0.0118    0.4 mA/cut   2.9%
    Metal4 pins       9760 VDD    0.0596   2.810 um   0.0212      2 mA/um    1.1%
    Via4             22139 VSS    0.0589     5 cuts   0.0118    0.4 mA/cut   2.9%
    Metal5           10745 VDD    0.0778   2.200 um   0.0354      2 mA/um    1.8%
    TopVia1          13908 VDD    0.1286     4 cuts   0.0322    1.4 mA/cut   2.3%
    TopMetal1        19114 VDD    0.0000   2.200 um   0.0000     15 mA/um    0.0%
    PASS

The decaps' pins add Metal1 segments (818,176 in cell pins against 105,759), and the worst of those,
a 0.26 um pin finger, reads 28.4%. The rails and vias carry a little less than before, since the
decaps' pins now share the rails' current. No layer is over, so the grid was not changed.

The bad-input run: the good copy exits 0, the overloaded one 1 (one segment over the limit), the cut
line 2 and the missing report 2.

What the check leaves out:

- Signal nets.
- TopMetal1's own current. The ir check feeds each net over the whole of its TopMetal1 pin straps,
  so the solver gives them no current. The check reports a bound instead: the most that one strap
  collects from its vias, 3.47 mA on ``VDD`` and 3.50 mA on ``VSS`` in release 1.2 (3.45 and 3.38 mA in
  release 1.3), or 1.58 mA/um
  over its 2.2 um if the strap were fed from one end only (11% of the limit), not judged.
- Current inside a via array, which the solver lumps into one resistor: the check gives the mean per
  cut, and the end cuts of a 1 x 5 array carry more.
- Metal1 segments inside cell pins are judged, but their currents follow how the solver ties a
  cell's pin shapes to one node, so that row is rough.
- A channel with errors, which draws more than the clean workload.
- Temperature. The technology LEF states none for its limits, and no text file of the kit does;
  the kit's process specification is a PDF whose text we could not extract without a tool that the
  project does not use.
