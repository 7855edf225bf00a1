Hold and transition ECO on placement 7
======================================

The ECO revision is judged at 60 ps of hold uncertainty and a 1.0 ns transition limit. We run it as
one stage on the routed and filled base database (``make eco``), which repairs the base in place and
writes a database, DEF, netlist and SPEF of its own. This record covers its run on the frozen routed
build of placement 7, the layout of sign-off 2 in the Runs table, at 4 threads.

The stage
---------

The stage reads the base database and extracts it once for each corner. The platform's extraction
rules hold a single model, so the slow and fast SPEF are the same. It times the ECO constraints in
three modes at both corners: ``func`` and ``shift`` with their case analysis, and ``free``, the func
constraints with scan enable and test mode left open as the flow reads them. Under case analysis the
nets of those two pins carry no transition, while sign-off still judges them, so only the free mode
shows the scan-enable tree to the repair. Before any edit, every clock net, every cell that passes
the clock and every clock sink is set dont_touch.

With the fill removed and an incremental global route open, the stage repairs transition and hold in
each mode in turn, and setup only if the hold cells take it below zero. The margins come from the
base's own figures. Sign-off scales wire capacitance by 1.12 at the slow corner and 0.88 at the fast
one, and it read the worst hold of the base 7 ps under the flow's extraction (+0.053 against +0.060
ns). We therefore repair transition with a 15% margin (0.85 ns) and hold to +20 ps of slack at the
new uncertainty. Endpoints that hold repair leaves short get a delay cell each by ``insert_buffer
-load_pins``.

Only the new and resized cells are placed, with every other instance locked for the legalisation
and given back its former status after it. Each signal net on a cell that was added, resized or
moved loses its wire before the incremental global route closes, and the detailed router routes
those nets again. Antenna repair and a new detailed route follow as long as violations remain (three
rounds at most). The stage then fills the rows, writes ``7_eco.odb``, ``.def``, ``.v`` and ``.views``,
extracts again, counts again and writes ``eco.rpt``. It stops with an error if any scene still shows
a transition or hold violation, a setup slack below zero or an antenna violation.

What it found and changed
-------------------------

Three nets exceeded 1.0 ns at the slow corner in every mode, and no hold endpoint was short at 60 ps.
The stage report (``build/eco-dev/reports/eco.rpt``):

::

    base   func   slow  setup   0.990 ns, hold   0.100 ns, hold endpoints short 0, nets over 1.0 ns 3
    base   func   fast  setup   3.080 ns, hold   0.040 ns, hold endpoints short 0, nets over 1.0 ns 0
    base   shift  slow  setup   2.570 ns, hold   0.100 ns, hold endpoints short 0, nets over 1.0 ns 3
    base   shift  fast  setup   5.150 ns, hold   0.040 ns, hold endpoints short 0, nets over 1.0 ns 0
    base   free   slow  setup   0.990 ns, hold   0.100 ns, hold endpoints short 0, nets over 1.0 ns 3
    base   free   fast  setup   3.080 ns, hold   0.040 ns, hold endpoints short 0, nets over 1.0 ns 0
    leftover hold endpoints buffered: 0
    nets whose pins changed or moved: 199, of which 26 still had wires
    antenna rounds: 0
    cells of the base (no fill): 90032
    cells added 98, resized 11, moved 1, removed 0
    nets rerouted (new or changed wire length): 230
    eco    func   slow  setup   0.990 ns, hold   0.150 ns, hold endpoints short 0, nets over 1.0 ns 0
    eco    func   fast  setup   3.080 ns, hold   0.070 ns, hold endpoints short 0, nets over 1.0 ns 0

The shift and free rows after the ECO read as the func rows, with shift setup at +2.570 and +5.150
ns. Transition repair found 22 nets over the 0.85 ns target, put 17 buffers on them and resized 11
cells. One resized buffer (``rebuffer7748``) was moved one row by the legalisation. Hold repair found
no endpoint under its target. It still put 81 delay cells on endpoints that met hold narrowly, which
raised the worst fast-corner hold from +0.040 to +0.070 ns. Detailed routing ended with no violation,
and no antenna violation was found.

.. list-table:: Base and ECO, flow's extraction at 60 ps hold uncertainty (stage report) and sign-off
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - nets over 1.0 ns, slow corner
     - 3 (worst 1.205 ns)
     - 0
   * - hold endpoints short at 60 ps
     - 0
     - 0
   * - worst hold, func, fast / slow (ns)
     - +0.040 / +0.100
     - +0.070 / +0.150
   * - worst setup, func, slow / fast (ns)
     - +0.990 / +3.080
     - +0.990 / +3.080
   * - worst setup, shift, slow / fast (ns)
     - +2.570 / +5.150
     - +2.570 / +5.150
   * - hold cells and their area
     - 715, 6,418 um2 (0.387%)
     - 796, 7,007 um2 (0.422%)
   * - sign-off setup, func, slow (ns)
     - +0.953 (sign-off 2)
     - +0.950
   * - sign-off hold, fast (ns)
     - +0.053 at 40 ps (sign-off 2)
     - +0.064 at 60 ps
   * - sign-off worst slew, slow (ns)
     - not judged at 1.0 ns
     - 0.950 (limit 1.0)

A first version of the stage timed only the func and shift modes. Its ECO passed sign-off's slew
items with a worst of 0.966 ns on a scan-enable pin (``SCE``) that the stage had never timed, since
case analysis holds that net in both modes. With the free mode the same net is repaired, and the
worst slew at sign-off is 0.950 ns on a logic pin.

ECO targets
-----------

``make check-eco`` compares the ECO's DEF with the base's and reads the worst setup slack in each
mode and corner, one session each:

::

    added 98, moved 1, resized 11, removed 0
    added or moved 0.110% of the base's instances, limit 3.0%
    hold buffers 796, 7007.2 um2, 0.422% of cell area, limit 2.0%
    macros 22 in the base, 22 in the ECO
    clock tree cells 2691 in the base, 2691 in the ECO; sinks 14641 and 14641
    setup 0.995 ns, constraints/eco/func.sdc, corner slow
    setup 3.075 ns, constraints/eco/func.sdc, corner fast
    setup 2.566 ns, constraints/eco/shift.sdc, corner slow
    setup 5.150 ns, constraints/eco/shift.sdc, corner fast
    PASS

``make check-eco-bad`` builds bad copies and expects each to fail. The unchanged layout passed, and
all six bad inputs failed on the expected item:

.. list-table:: Bad inputs of the target check
   :header-rows: 1

   * - copy
     - failure printed
   * - one SRAM moved by 10 sites
     - macro ``gen_delay[1].u_delay.u_segment_1.u_memory.u_macro`` moved
   * - one clock trunk buffer resized
     - clock tree cell ``clk_trunk_buffer_1`` resized from sg13g2_buf_16 to sg13g2_buf_2
   * - 4% of the cells moved by one site
     - 98 added and 3603 moved instances are 4.111% of the base's
   * - logic cells made delay cells
     - hold buffers take 2.893% of cell area
   * - a setup report with -0.012 ns
     - setup slack -0.012 ns
   * - a setup report missing
     - no setup report

Sign-off
--------

We ran the groups of the landing checks' layout run together with frozen and equiv (``make
eco-layout-signoff`` with ``LAYOUT_CHECKS`` extended, ``build/signoff/eco.layout``). Every group but
electrical passed:

::

    PASS  placement    3 of 3 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  frozen       6 of 6 items passed, 211 s
    FAIL  electrical   18 of 19 items passed, 372 s
            fail port_buffers: 39 ports meet logic with no buffer or pad between: apb_addr[0], ...
    PASS  slack        39 of 39 items passed, 372 s
    PASS  routing      6 of 6 items passed, 501 s
    PASS  macros       19 of 19 items passed, 505 s
    PASS  clocks       16 of 16 items passed, 578 s
    PASS  exceptions   3 of 3 items passed, 578 s
    PASS  constrained  19 of 19 items passed, 579 s
    PASS  sdc          23 of 23 items passed, 579 s

The frozen check counted 98 cells added, 11 resized, 1 moved, none removed and 213 nets rerouted.
The port_buffers item fails on the base in the same way. It stands on the pending list under the base
name only, so here it fails as a real miss. Every slew, capacitance and fanout item passed. The sdc
check notes that design.json's flow constraints are the base's files, not the ECO's.

The early run (``make eco-early``, ``build/signoff/eco.early``) passed lock, exceptions, constrained
and sdc. The equivalence check of the ECO's netlist passed in 11 s against the RTL of the last
commit. Run on the working tree, where the synchronizer's RTL had changed since that commit, it
failed at ``sym_ready``, as any layout of the frozen netlist must.

The stage ran three times on this base with the free mode, the last time with the final script,
and wrote the same DEF and netlist each time, so these results hold for the files that it writes now.

Run times at 4 threads
----------------------

.. list-table::
   :header-rows: 1

   * - target
     - wall time
   * - ``eco``
     - 60 s
   * - ``eco-gds``
     - 22 s
   * - ``check-eco``
     - 25 s
   * - ``check-eco-bad``
     - 73 s
   * - ``eco-equivalence``
     - 13 s
   * - ``eco-early``
     - 1 min 56 s
   * - ``eco-layout-signoff`` with frozen and equiv
     - 9 min 45 s

What is open
------------

- The whole sign-off (DRC, LVS, power, IR drop, crossings, rtl and the rest) was not run on the ECO.
- The port_buffers miss needs a pending row of the ECO's own name, or port buffers in the base.
- The leftover delay cells, the setup repair and the antenna rounds had nothing to do on this base.
  The leftover insertion was tried in a scratch session at 150 ps of uncertainty, where it first
  failed at the dont_touch sinks and now lifts that mark for each insertion.
- A base that misses the ECO's limits by more is untried, so the 3% and 2% budgets were only
  measured on this one.
