Plain hand-off SDC against the project's SDC
============================================

The SDC handed off with release 1.0 was the project's SDC flattened. It still sourced the sign-off
command's helper to find the mean register clock arrival and used Tcl list expansion for the port
delays, so a chip timer without that command could not read it. ``make handoff`` now writes each mode
of each revision per corner in plain commands, from a timer session that reads the project's SDC on
the routed database and that corner's SPEF. Every port delay then names the register clock pin that
the helper chose (``-reference_pin``), and nothing is sourced.

A single file for all corners does not hold the budgets. With all three corners loaded, the helper's
best single pin for ``clk`` (``gen_pass[1].u_pass.u_deint.out_byte[1]``) lies 2.3 ps from the slow
corner's mean arrival, 0.11 ps from the typical and 0.12 ps from the fast. A first comparison with
that one file failed at the slow corner for every ``clk`` port group, by 2.2 to 2.4 ps, and passed at
typical (0.31 ps) and fast (0.12 ps). Hence one file per corner.

The comparison (``checks/handoff_sdc.py``) runs two timer sessions per mode and corner on the
release build's hand-off netlist and SPEF, one with the project's SDC and one with the handed-off
file, and compares the worst setup and hold slack of 22 port groups and both clock crossings. The
runs below are on the build of the release 1.0 run (commit 60ecd1d), with every view written again
by ``make handoff`` of release 1.0.1 (plain SDC, and the views' extraction with the LEF's via
resistance, see ``runs/handoff_timing.rst``).

::

    base                                          ECO
    PASS  func slow     worst difference 0.089 ps  PASS  func slow     worst difference 0.204 ps
    PASS  func typical  worst difference 0.489 ps  PASS  func typical  worst difference 0.084 ps
    PASS  func fast     worst difference 0.224 ps  PASS  func fast     worst difference 0.080 ps
    PASS  shift slow    worst difference 0.092 ps  PASS  shift slow    worst difference 0.206 ps
    PASS  shift typical worst difference 0.492 ps  PASS  shift typical worst difference 0.088 ps
    PASS  shift fast    worst difference 0.225 ps  PASS  shift fast    worst difference 0.081 ps
    (44 group checks timed in each, 0 differences over 1 ps or unmatched)

An earlier pass on the release build's own views (before the via resistance fix) gave at most
0.12 ps.

With the maximum input delay of ``sym_valid`` raised by 0.1 ns in a copy of the handed-off SDC,
the comparison failed as it must, on that group alone:

::

    FAIL  func slow port sym_valid max: project 3.440973, hand-off 3.340903, difference -100.070 ps
    FAIL  func fast port sym_valid max: project 3.967639, hand-off 3.867863, difference -99.776 ps
    FAIL 2 differences over 1 ps or unmatched

The ECO revision gave -100.204 and -100.079 ps. The crossing bounds (``set_max_delay 7.0
-ignore_clock_latency`` between ``clk`` and ``pclk``) and the reset bounds are in the plain files and
were compared with the rest. The handed-off SPEF is the layout flow's extraction, scaled as in
sign-off, and not sign-off's own, so these slacks differ from sign-off's by the extraction; both
SDCs were read on the same SPEF, which is what the comparison judges. The reference pins in the
handed-off files therefore differ from those of sign-off's own sessions, though each lies at the
mean arrival of its SPEF.
