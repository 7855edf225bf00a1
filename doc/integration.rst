Muscari-FEC integration notes
=============================

Muscari-FEC is delivered as one hard block, ``muscari_fec``, in IHP SG13G2. It is flat, holds 22 of
the kit's single-port SRAMs and runs ``clk`` at 130 MHz and ``pclk`` at 50 MHz. Two 130 MHz
revisions ship: the base revision is the routed layout as signed off, and the ECO revision is the same
layout with hold and transition repair for the chip's tighter limits, made on the metal layers alone. A
150 MHz grade of the same design ships beside them (150 MHz grade). Ports and registers are specified in the
Muscari-FEC interface specification.

Release 1.7 changes node sync and the depuncture buffer and lays every configuration out again with
the same outlines, pin sides and layers. The base and the derivative keep their pins' order along
each edge, but the pins' positions moved against release 1.6 (the base's by 6.7 um in the median and
up to 145 um), and the grade's order changed, so the chip routes to release 1.7's abstracts. Software
sees three changes. A lock is also lost after six superframes of uncorrectable pass 1 codewords, as
after ``LOSS_COUNT`` bad superframes. At rate 1/2 and puncture phase 1 ``sym_ready`` no longer
drops on one clock of four. STATUS no longer shows a lock that the dwell overrides, nor a superframe
phase without lock. The figures in the sections below name the run they come from; release 1.7's
own sign-off figures are in the README.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, ``make handoff-base`` and ``make handoff-eco``
one revision each. Every view is derived from the revision's routed database, DEF and GDS and from its
SDC, and each is rebuilt when the content of its inputs changes. The views of a revision go to
``build/handoff/base/`` or ``build/handoff/eco/``, which are never committed. Stamps, logs, the SDC
used for the timing models and the check report go to ``build/handoff/work/REVISION/``.

.. list-table:: Files of one revision
   :header-rows: 1

   * - file
     - content
   * - ``muscari_fec.gds``
     - the final layout, a copy of the revision's GDS
   * - ``muscari_fec.lef``
     - abstract with every pin on its own layer, the supply pins ``VDD`` and ``VSS`` on TopMetal1,
       antenna areas on the signal pins, and obstructions on Metal1 to TopMetal1 over the whole die
   * - ``muscari_fec_slow.lib``, ``muscari_fec_typical.lib``, ``muscari_fec_fast.lib``
     - timing model of the ``func`` mode at one corner each
   * - ``muscari_fec_slow.spef``, ``muscari_fec_typical.spef``, ``muscari_fec_fast.spef``
     - extracted parasitics of the routed layout at the same corners
   * - ``muscari_fec.v``
     - final netlist without the fill cells and decaps, for timing with the SPEF and for simulation
   * - ``muscari_fec.pg.v``
     - final netlist with supply connections and every instance, fill and decaps included, for LVS
   * - ``func_slow.sdc``, ``func_typical.sdc``, ``func_fast.sdc``, and the same for ``shift``
     - the constraints of each mode as the block was signed off, one file per corner in plain SDC
       commands (see Clocks and port budgets)
   * - ``muscari_fec_srams.csv``
     - one row per SRAM: instance, kit macro, width and height as placed (um), orientation, lower-left
       corner (um) and placement status

The make variables ``HANDOFF_BASE`` and ``HANDOFF_ECO`` name the build folders (by default
``build/muscari_fec`` and ``build/muscari_fec_eco``), ``HANDOFF_BASE_LAYOUT`` and
``HANDOFF_ECO_LAYOUT`` the name of the final layout in them (``6_final`` and ``7_eco``), and
``HANDOFF_BASE_SDC`` and ``HANDOFF_ECO_SDC`` the SDC folders (``constraints`` and ``constraints/eco``).
``HANDOFF_DIR`` moves the output.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written in a session of its own with exactly one corner loaded, because a model
written with several corners loaded takes figures of the slow corner into the fast view (we saw its
minimum period). The models come from the ``func`` SDC with its ``set_driving_cell`` line left out,
because the model would otherwise count the block's assumed input driver into every arc from an
input. The chip's own drivers are therefore timed once, at the chip. The block's 5% early and late
derates are inside the arcs, those of the clock-to-output arcs and clock tree tables by a scaling
after the model is written. Clock uncertainty is not. The model leaves out path exceptions with
``-to`` or ``-through`` (the clock-crossing bounds), so it can be tighter than the block's sign-off
on those paths.

Every arc counts from the edge at the ``clk`` or ``pclk`` port, with the block's clock tree inside it.
The ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of each clock pin give the insertion
delay that the chip's tree has to balance against.

.. list-table:: Corners of the views
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times nominal

The kit's extraction rules are nominal only. As in sign-off, the slow and fast SPEF scale the
extracted capacitance by the unit in the file's header and keep the resistance as extracted. The
kit's SRAM fast views exist only at -55 C, so the fast corner pairs them with the cells at -40 C.

Netlists and SRAM list
~~~~~~~~~~~~~~~~~~~~~~

The netlists are written from the final database. Cells without any signal pin are taken as
physical-only, which in this layout are the fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) and
the decaps (``sg13g2_decap_4`` and ``sg13g2_decap_8``). ``muscari_fec.v`` leaves them out and is the
one to read with the SPEF. Antenna diodes and tie cells have
signal pins and stay in both netlists. ``muscari_fec.pg.v`` holds every instance of the DEF.

The SRAM list is read from the DEF. A macro is listed when its LEF class is ``BLOCK``, so no list of
names is involved.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` ends each revision with ``checks/handoff_views.py``, which fails on a missing or
unreadable file. It checks that:

- each Liberty file names the corner's voltage and temperature, has every signal port of the DEF with
  its direction, and has a clock arc on every output,
- clock-to-output arcs, minimum periods and clock insertion tables are shorter at fast than at
  typical, and at typical than at slow,
- the LEF's size equals the DEF's die, and its pins have the DEF's layers, use and direction,
- the SRAM list has 22 rows, each at the DEF's place and orientation and inside the die,
- both netlists are complete, the full one has every instance of the DEF and the other fewer,
- each SPEF is complete, the three have the same nets, and their capacitance units rise from fast to
  slow,
- each handed-off SDC is plain (no ``source``, no Tcl variable or list expansion, every port delay
  on a written reference pin), the SDC of the models differs from the flattened ``func`` SDC only by
  the ``set_driving_cell`` line, and the GDS is a copy of the revision's GDS.

It then compares each handed-off SDC with the project's own (``checks/handoff_sdc.py``). Two timer
sessions per mode and corner read the hand-off netlist and that corner's SPEF, one with each SDC, and
report the worst setup and hold slack of every port group (one per bus) and of both clock crossings.
They must agree within 1 ps, and a group timed under one SDC must be timed under the other. A
second run raises the maximum input delay of ``sym_valid`` by 0.1 ns in a copy of the handed-off SDC
and must fail at the slow and fast corners.

Timing models against sign-off
------------------------------

We time every port of the release build in OpenSTA as sign-off does (one corner, the corner's cell
and SRAM views, sign-off's database and SPEF) with the SDC that the models are written from, so that
the inputs see no driving cell on either side. For an input, the sign-off figure is the data path to
the register plus the library setup or hold and the uncertainty, less the clock path to the register,
with the 5% derates, counted from the edge at the clock port. For an output it is the latest and the
earliest arrival after that edge. The model is read at the same point (0 ns at the input and clock
ports, and on outputs 20 fF plus the output pin's own capacitance, which is the block's net from its
output buffer to the pin and which the tables' load axis includes). A chip timer must add that pin
capacitance to its load, as OpenSTA does, or it reads the clock-to-output arcs up to about 11 ps
early at the slow corner. ``make check-handoff-timing`` runs the comparison, and
``HANDOFF_TIMING_BUILD`` names the build folder that holds the views and the sign-off run.

Each revision and corner is also timed with the views' own SPEF, which splits a difference into its
extraction share and the rest. An arc fails when model minus sign-off is over 10 ps once the causes
below are taken out. The APB decode hold arcs get 35 ps (see the timer cause). CRPR is 0 ps on every
input arc, because the arrival starts at the port, and an output arc has no capture in the block.

.. list-table:: Worst model minus sign-off, release 1.2 views (ps)
   :header-rows: 1

   * - revision, corner
     - setup
     - hold
     - clock to output, late
     - clock to output, early
   * - base, slow
     - -231 (``scan_in[3]``)
     - -41 (``scan_in[2]``)
     - -7 (``apb_rdata[30]``)
     - -7 (``apb_rdata[20]``)
   * - base, typical
     - -231
     - -40
     - -4
     - -4
   * - base, fast
     - -231
     - -40
     - -3
     - -3
   * - ECO, slow
     - -231
     - -61
     - -7
     - -7
   * - ECO, typical
     - -231
     - -60
     - -4
     - -4
   * - ECO, fast
     - -231
     - -60
     - -3
     - -3

The causes, largest first:

- Clock uncertainty. The setup and hold arcs leave out the SDC's uncertainty, 230 ps for setup and
  40 ps (base) or 60 ps (ECO) for hold, which is exactly the difference once extraction is taken out.
  We leave it so, because the chip's own uncertainty applies at the model's checks. The chip must set
  at least these figures on the clocks that drive ``clk`` and ``pclk``.
- Derates on clock-to-output arcs. The model carries the derates in its setup and hold arcs but writes
  its clock-to-output arcs and its ``min_clock_tree_path`` and ``max_clock_tree_path`` tables without
  them. The late arc was therefore 5% short (up to 201 ps at slow, 121 ps at typical, 77 ps at fast)
  and the early arc 5% long. ``flow/handoff.tcl`` now scales those tables by the SDC's late and early
  derates, which is exact because cells and nets share one factor. The chip must not derate the
  block's instance again.
- Extraction. The views were once extracted with the platform's 2 ohm per cut and later with the
  layout tool's own extractor, which gave up to 103 ps and then up to 39 ps of difference. The views
  are now extracted by OpenROAD from the DEF with the LEF's cut resistance (``flow/extract.tcl``), as
  sign-off is, and no arc of release 1.2 differs by extraction.
- Timer. On the hold arcs of ``apb_addr[3:0]`` and ``apb_strb[2:0]`` the model's timer ranks a
  different decode path worst than OpenSTA does on the same SPEF, by up to 26 ps in the base and
  33 ps in the ECO revision (slow corner), which makes the model that much more pessimistic there.

In the release 1.2 build, and again in the release 1.3 build, all 3,120 arcs were within 10 ps of
sign-off once the uncertainty is taken out (35 ps on the APB decode hold arcs, where the timer cause left up to 29 ps).
Clock-to-output came within 7 ps of sign-off, setup within 231 ps, of which 230 ps is uncertainty,
and hold within 61 ps in the ECO revision, of which 60 ps is uncertainty. ``make
check-handoff-timing-bad`` shifts the setup arc of ``sym_valid`` by 50 ps in a copy of the slow model,
and the comparison fails on it.

The input drivers stay out of the models. The chip's driver sets the transition at the port, which
the arcs take as their index (0 to 1.5 ns). We have not compared the models with sign-off's own
``sg13g2_buf_4`` driver at the ports.

What the chip must add
~~~~~~~~~~~~~~~~~~~~~~

The models leave out exceptions with ``-to`` or ``-through``, and they carry no internal path, so the
block's clock-crossing bounds do not reach the chip. No port path crosses between ``clk`` and
``pclk`` (every port's paths end on its own clock), so the block needs nothing more at its ports.
The chip must still constrain its own paths that go from one of these clocks into a port of the
other in the same way as the block, with ``set_max_delay 7.0 -ignore_clock_latency`` in both
directions and ``set_false_path -hold`` between the two.

``rst_n`` and ``presetn`` have no hold arc and a single setup arc each, to ``clk`` and to ``pclk``.
That arc is the recovery check of the first synchronizer flop (-1.438 ns and -0.240 ns at slow in the
release models), so a chip timer will check it only when the chip gives the reset an input delay on
that clock. Otherwise the pin goes unchecked. The block's 7.0 ns bound from each pin is met inside
(0.249 ns and 0.515 ns at slow, 6.5 ns and 6.3 ns of slack) and is not in the model. The chip must
bound its own path to each reset pin with ``set_max_delay`` to its budget, counted from its reset
source, and add ``set_false_path -hold`` to both pins, because the release is taken through the
block's synchronizers.

Clocks and port budgets
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 7.692 ns (130 MHz)
     - 50 ns
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 50 ns

Both SDC files set 230 ps of setup uncertainty. Hold uncertainty is 40 ps in the base revision and
60 ps in the ECO revision.

Port budgets count from the mean arrival of the clock at the block's registers, not from the edge at
the clock port. The project's SDC finds that arrival by the helper ``at_mean_arrival`` of the sign-off
command, which it sources, and refers each delay to the register clock pin nearest the mean. The
handed-off SDC needs neither the helper nor Tcl. It is written by the timer from the project's SDC,
one corner at a time as in sign-off, so each port delay names the reference pin that the helper chose
at that corner (``-reference_pin``), and the driving cell is named without its library. One file per
corner is needed because the registers' arrivals do not scale alike between corners: the single pin
nearest the mean at all three corners together is still 2.3 ps off the slow corner's mean arrival of
``clk`` (release layout), which would move every ``clk`` port budget by that much. An input delay of 3.1 ns on ``clk`` therefore means an arrival 3.1 ns after the edge at
the ``clk`` port plus the block's mean insertion delay (2.142 ns at the slow corner in sign-off run
2). The maximum is the share of the period that the chip takes outside the block, and the minimum of
0.0 ns means that the chip may change an input, or sample an output, right at the mean register
clock.

.. list-table:: Port budgets, ``func`` mode
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay min (ns)
     - delay max (ns)
     - driver
     - load
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - in
     - ``clk``
     - 0.0
     - 3.1
     - ``sg13g2_buf_4``
     -
   * - ``sym_ready``
     - out
     - ``clk``
     - 0.0
     - 3.1
     -
     - 20 fF
   * - ``ts_data``, ``ts_valid``, ``ts_start``, ``ts_error``
     - out
     - ``clk``
     - 0.0
     - 3.5
     -
     - 20 fF
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``, ``apb_strb``,
       ``apb_prot``
     - in
     - ``pclk``
     - 0.0
     - 9.0
     - ``sg13g2_buf_4``
     -
   * - ``apb_ready``, ``apb_rdata``, ``apb_slverr``, ``irq``
     - out
     - ``pclk``
     - 0.0
     - 9.0
     -
     - 20 fF
   * - ``scan_in[15:0]``
     - in
     - ``clk``
     - 0.0
     - 3.1
     - ``sg13g2_buf_4``
     -
   * - ``scan_out[15:0]``
     - out
     - ``clk``
     - 0.0
     - 3.5
     -
     - 20 fF
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``pclk``
     - 0.0
     - 9.0
     - ``sg13g2_buf_4``
     - 20 fF
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``
     - in
     -
     -
     -
     - ``sg13g2_buf_4``
     -

In ``shift`` mode the scan ports take 0.0 and 10.0 ns against their shift clock (``clk`` for chains 0
to 15, ``pclk`` for chain 16). The functional ports keep their ``func`` budgets against the shift
clocks, except that ``sym_ready`` takes 3.5 ns there.

The resets carry no clock. Each keeps a 7.0 ns bound from its pin and no hold check. Budgets, drivers
and loads are the same in both revisions. The drivers and loads are those that sign-off timed the
block with, and the chip's real ones are timed at the chip.

Clock insertion
---------------

The insertion delay is the late arrival of the rising edge, with the 5% late derate, from the clock
port to the clock pin of each register and SRAM. The chip's limit is 3.0 ns at the slow corner.
The figures below come from the layout checks (``make check-layout``) of the release 1.3 run, on the
routed base layout, with the flow's extraction (as sign-off's, 1.12 and 0.88 times the nominal
capacitance at slow and fast). They are the same in ``func`` and ``shift``
mode, and the ECO revision keeps this tree unchanged (its frozen check).

.. list-table:: Insertion delay, layout checks of the release 1.3 run (ns)
   :header-rows: 1

   * - clock and sinks
     - slow min
     - slow mean
     - slow max
     - fast min
     - fast mean
     - fast max
   * - ``clk``, 14,007 registers
     - 2.380
     - 2.474
     - 2.565
     - 1.031
     - 1.079
     - 1.129
   * - ``clk``, 22 SRAMs
     - 1.603
     - 1.725
     - 1.820
     - 0.738
     - 0.770
     - 0.800
   * - ``pclk``, 655 registers
     - 1.223
     - 1.236
     - 1.256
     - 0.528
     - 0.538
     - 0.545

The SRAM clock pins are taken early on purpose, by 0.66 to 0.88 ns against the register mean at the
slow corner, which the block's own timing accounts for. The chip balances against the registers.

The release 1.3 run's sign-off measured the mean arrival at the registers with its own extraction
(1.12 times the nominal capacitance at slow). Its worst register skew was 0.177 ns (the ECO revision keeps the tree) and its worst port
skew 0.071 ns.

.. list-table:: Mean clock arrival at the registers, sign-off of the release 1.3 run (ns)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.357
     - 1.503
     - 1.027
   * - ``pclk``
     - 1.177
     - 0.749
     - 0.513

Power and IR drop
-----------------

The release 1.3 run's sign-off computed power at the typical corner from the testbench workload,
with activity from a simulation without cell delays, so glitch power is left out. The workload is a
clean stream, in which the gated Reed-Solomon decoders stay idle, so a channel with errors draws
more. IR drop is static, with ideal supplies at the 43 ``VDD`` and 42 ``VSS`` pin shapes on
TopMetal1.

.. list-table:: Power and static IR drop, sign-off of the release 1.3 run
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - total power
     - 120.1 mW (155.0 mW in release 1.0, 123.8 mW in release 1.1, 119.2 mW in release 1.1.1,
       120.0 mW in release 1.2)
     - 120.1 mW
   * - internal, switching, leakage
     - 93.5 mW, 26.5 mW, 0.11 mW (of which decaps 0.09 mW)
     - 93.5 mW, 26.5 mW, 0.11 mW
   * - of which clock network
     - 20.9 mW
     - 20.9 mW
   * - of which SRAMs
     - 30.5 mW
     - 30.5 mW
   * - worst drop on ``VDD``
     - 0.12% (1.45 mV)
     - 0.12% (1.45 mV)
   * - worst rise on ``VSS``
     - 0.10% (1.16 mV)
     - 0.10% (1.16 mV)

The chip has 3% per rail for both levels together. Its grid must feed the TopMetal1 pins so that its
own drop and the block's stay within that.

Power at a channel with errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off workload averages over a run in which the later passes decode for only part of the
time. In sustained decode every pass runs, and a receiver near the code's threshold also keeps its
Reed-Solomon decoders busy. The chip's power budget should take the sustained figures below. They
come from sign-off's power and drop checks on each revision's routed layout, with the activity of
the stream ``capacity_r12`` (rate 1/2 at 1.9 dB, pass 1 correcting 5.7 bytes a codeword on average
and leaving 6% uncorrectable) over its steady state, and of the workload's whole run. The activity
comes from a simulation without cell delays, so glitch power is left out. The fast corner (1.32 V,
-40 C) draws the most current. The figures are estimates of the kind that sign-off makes, from the
release 1.5 layouts, which release 1.6 keeps (record: Power, IR drop and decaps at a channel with
errors).

.. list-table:: Power, supply current, static drop and decaps left to the chip
   :header-rows: 1

   * - revision
     - activity
     - typical corner
     - fast corner
     - worst drop, fast (limit 3%)
     - decap left to the chip (e)
   * - base and ECO
     - workload
     - 120.1 mW
     - 152.4 mW, 115.5 mA
     - 0.120%
     - 3.1 nF
   * - base and ECO
     - ``capacity_r12``
     - 141.4 mW
     - 179.3 mW, 135.8 mA
     - 0.136%
     - 3.9 nF
   * - 150 MHz grade
     - workload
     - 137.5 mW
     - 174.5 mW, 132.2 mA
     - 0.180%
     - 5.4 nF
   * - 150 MHz grade
     - ``capacity_r12``
     - 162.2 mW
     - 205.6 mW, 155.8 mA
     - 0.192%
     - 6.6 nF
   * - two-pass derivative
     - workload
     - 81.1 mW
     - 102.6 mW, 77.7 mA
     - 0.168%
     - 0.9 nF
   * - two-pass derivative
     - ``capacity_r12_2pass``
     - 91.7 mW
     - 115.9 mW, 87.8 mA
     - 0.180%
     - 1.1 nF

Every revision draws 0.7 to 1.4% more than its power limit (139.5, 161.0 and 91.0 mW) in sustained
decode with errors. Of the base's 21.3 mW above the workload, 19.1 mW is sustained decode itself (a
clean stream in steady state draws 139.2 mW) and 2.1 mW the errors, mostly in the Reed-Solomon
decoders. The limits stay measured on the workload. The drop leaves more than 2.8% of each rail to
the chip, and the grid's worst current density at the fast corner is 31% (base), 26% (grade) and
39% (derivative) of the LEF's limits. The decap left to the chip is the need that each tile's own
decaps do not meet, summed over the tiles, at the droop budget of each revision (54, 36 and 95 mV).

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The base carries 118,065 decap cells (103,204 ``sg13g2_decap_8`` and 14,861 ``sg13g2_decap_4``,
1.42 mm2, about 3.74 nF at the slow corner by AC runs of the kit's netlists, an estimate) in the
free sites of its rows, placed before detailed routing by the plan of the specification (Power,
Decoupling capacitance). Their leakage is 87.5 uW at the typical corner by the Liberty. They are
FIRM, carry no signal, and are the same in both revisions. The equivalence proofs compare netlists
in which a decap has no pin, so decaps take no part in them, while sign-off's LVS extracts their
devices from the GDS and finds them in the database's netlist. ``muscari_fec.v`` leaves them out and
``muscari_fec.pg.v`` holds them. The LEF abstract already blocks every used layer over the die, and
the Liberty models carry timing and area only, so neither changes with the decaps.

The plan's need is 5.94 nF for a droop of 54 mV at the slow corner, the most that the block's setup
margin absorbs, so about 2.2 nF must come from outside the block by the totals, and 3.1 nF counted
tile by tile, since a tile's surplus does not serve its neighbours (an estimate, which counts no
capacitance inside the SRAM macros). In sustained decode with errors the tiles leave 3.9 nF (Power
at a channel with errors). Pooled over 300 um squares, the ACS arrays in the middle band
of the die would droop by 111 mV at the median and 242 mV at worst on the block's own capacitance.
The chip's grid or package should hold that capacitance next to the TopMetal1 straps over the
middle band (y from 650 to 1400 um). A later change that adds cells may remove decaps in its way,
at 34 fF each.

Grid current density
~~~~~~~~~~~~~~~~~~~~

The project's check reads sign-off's per-segment currents at the workload and judges every supply
segment and via against the technology LEF's average limits (``runs/current_density.rst``).
In the release 1.3 base every layer is well within its limit:

.. list-table:: Worst supply current density, release 1.3 base, at the workload
   :header-rows: 1

   * - layer
     - worst
     - limit
     - share
   * - Metal1 rails (0.44 um)
     - 0.180 mA/um
     - 1 mA/um
     - 18.0%
   * - Metal1 in cell pins
     - 0.284 mA/um
     - 1 mA/um
     - 28.4%
   * - Via1, Via2, Via3, Via4 (5 cuts)
     - 0.0118 mA per cut
     - 0.4 mA per cut
     - 2.9%
   * - Metal4 in SRAM pins
     - 0.021 mA/um
     - 2 mA/um
     - 1.1%
   * - Metal5 straps (2.2 um)
     - 0.035 mA/um
     - 2 mA/um
     - 1.8%
   * - TopVia1 (4 cuts)
     - 0.032 mA per cut
     - 1.4 mA per cut
     - 2.3%
   * - TopMetal1 straps (2.2 um), bound
     - 1.57 mA/um
     - 15 mA/um
     - 10.5%

The chip feeds the block over its 43 ``VDD`` and 42 ``VSS`` TopMetal1 pin straps, about 100 mA in
all at the workload. One strap collects at most 3.45 mA (``VDD``) or 3.38 mA (``VSS``) from its
vias. Sign-off's solver feeds each strap along its whole length, so the straps' own current is not
modelled; if the chip fed a strap from one end only, it would carry 1.57 mA/um, 10.5% of the limit.
The chip's own straps and vias onto these pins carry the same currents. The LEF's limits state no
temperature.

Pins and layers
---------------

The floorplan script places the pins by edge. The die of release 1.2 is 3044.48 x 2038.52 um in
both revisions, as in release 1.0 (release 1.1 was 5.28 um narrower). The SRAM list and the LEF
written by ``make handoff`` give the places and the pin shapes.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``sym_valid``, ``sym_ready``, ``sym_i``, ``sym_q``
     - Metal3
   * - east
     - ``ts_data``, ``ts_valid``, ``ts_start``, ``ts_error``
     - Metal3
   * - north
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - Metal2, Metal4
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal2, Metal4 (``clk`` on Metal4)

West and east pins lie in the band between the two macro rows, beside the pass columns. North pins
lie in the channel of the north macro row and south pins in the channel of the south row. ``clk`` is
placed under the channel between the first two pass columns, where the clock trunk rises.

Signals are routed on Metal2 to Metal5. The grid has Metal1 rails, Metal5 straps over the SRAMs and
vertical TopMetal1 straps, and its ``VDD`` and ``VSS`` pins are those straps on TopMetal1. The LEF
blocks Metal1 to TopMetal1 over the whole die, so the chip routes over the block on TopMetal2 only and
joins the supply pins from TopMetal2.

Resets, APB and scan
--------------------

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the block through a
two-flop synchronizer in their own domain. Each must be held low for at least 4 cycles of its clock,
and either may be pulsed alone. While a reset is active, ``sym_ready`` or ``apb_ready`` is low. The
APB slave has zero wait states. The Muscari-FEC interface specification gives the detail in its
sections Resets and APB.

There are 16 scan chains on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``pclk``
(``scan_in[16]`` to ``scan_out[16]``). Shift mode is ``scan_en`` = 1 and ``test_mode`` = 1 at 20 MHz.
In functional mode both must be 0. ``test_mode`` forces every clock gate on and takes the resets
straight from their pins.

Revisions
---------

The ECO revision changes no function and is metal-only. It connects spare cells that the base
already carries into nets and reroutes those nets, so its base layers (every cell, decap and fill cell in
the same place and size) are the base revision's, and only Metal1 to Metal5 and Via1 to Via4 differ.
TopVia1 and TopMetal1 (the top of the power grid), the ports, logic, clock tree, pins, pin order and
outline are held by its sign-off limits. The SRAM list and the LEF's outline, pins and obstructions
are therefore the same in both revisions. The antenna areas of a pin in the LEF can differ where the
ECO changed the net behind it, and the netlists, SPEF, Liberty and GDS differ.

.. list-table:: What differs between the revisions
   :header-rows: 1

   * - item
     - base
     - ECO
   * - build folder and layout
     - ``build/muscari_fec``, ``6_final``
     - ``build/muscari_fec_eco``, ``7_eco``
   * - SDC folder
     - ``constraints``
     - ``constraints/eco``
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - maximum transition
     - 1.5 ns
     - 1.0 ns
   * - cells
     - as signed off, spare pool included
     - the same cells in the same places, some spare buffers connected
   * - masks
     - all
     - Metal1 to Metal5 and Via1 to Via4 only
   * - sign-off
     - SIGNOFF PASS in the release 1.3 run
     - SIGNOFF PASS in the release 1.3 run, frozen check included

The two SDC pairs differ only in the hold uncertainty and the transition limit. A Liberty view of one
revision must not be mixed with the netlist or SPEF of the other.

150 MHz grade
-------------

The 150 MHz grade, ``muscari_fec_150``, is a third revision of the same design for a chip that runs
``clk`` at 150 MHz. It has the released abstract's outline (3044.48 x 2038.52 um), pin sides, pin
layers and supply pins, and the same 22 SRAMs in the same places, so it takes the same slot in the
chip's floorplan; its cells, decaps, wires and therefore its GDS, netlists, SPEF and Liberty are its
own. Its signal pins are not in the base's order along each edge: the pin placer ordered them for
the grade's own timing, and the release 1.4 notes were wrong to say otherwise. Within each edge's
range the positions differ, so a chip that takes the grade routes to the grade's own LEF abstract. ``make handoff-grade`` writes its views into ``build/handoff/150/`` with the same files as
a 130 MHz revision (Hand-off views), from ``build/muscari_fec_150/6_final`` and the shared SDC with
the grade's settings.

.. list-table:: The grade against the 130 MHz revisions
   :header-rows: 1

   * - item
     - 130 MHz base and ECO
     - 150 MHz grade
   * - ``clk`` period
     - 7.692 ns
     - 6.667 ns
   * - hold uncertainty, maximum transition
     - 40 ps and 1.5 ns (base), 60 ps and 1.0 ns (ECO)
     - 60 ps and 1.0 ns
   * - crossing and reset bounds (``set_max_delay -ignore_clock_latency``)
     - 7.0 ns
     - 6.4 ns
   * - port budgets
     - symbols 3.1 ns, stream 3.5 ns, APB and ``irq`` 9 ns, scan 10 ns
     - the same, in ns
   * - ``pclk`` and scan shift
     - 50 MHz and 20 MHz
     - the same
   * - SDC per mode and corner
     - ``constraints``, ``constraints/eco``
     - ``constraints`` with the grade's settings (written out plainly in ``func_slow.sdc`` and the rest)
   * - Liberty, netlists, SPEF, GDS
     - per revision
     - the grade's own
   * - decap capacitance left to the chip (estimate)
     - 2.2 nF (54 mV budget)
     - 4.8 nF (36 mV budget)

A chip that takes the grade uses its Liberty and SDC with its own netlist and SPEF, never a 130 MHz
revision's. What the chip must add is the same as for the base (What the chip must add), with
``set_max_delay 6.4 -ignore_clock_latency`` in place of 7.0 ns on the chip's own paths between the
two clocks and to the reset pins.

The grade's figures from the release 1.4 run: setup +0.457 ns at the slow corner (func), hold +0.054
ns at the fast corner with 60 ps of uncertainty, every transition within 1.0 ns, the mean register
clock arrival of ``clk`` 2.226, 1.421 and 0.970 ns at the slow, typical and fast corners (2.357 ns at
slow in the 130 MHz base), the register arrivals at slow within 2.097 to 2.376 ns, the port skew of
``clk`` 0.070 ns, power 137.52 mW at the workload (typical corner, 150 MHz) and static IR drop 2.12
mV. The chip balances the grade's tree against its own with these arrivals, since the port budgets
count from the mean arrival. The grade holds 115,315 decap cells (about 3.64 nF, an estimate) against
a need of 8.4 nF for a 36 mV droop, the most that its setup margin absorbs, so about 4.8 nF must come
from the chip's grid or package next to the TopMetal1 straps over the middle band (Decoupling
capacitance). The grid's worst current density is 22.4% of the LEF's limit (Metal1 in cell pins).
The grade's GDS leaves Metal2 to Metal5, TopMetal1 and TopMetal2 under the kit's minimum densities,
for the chip's fill, and exceeds no maximum.


Two-pass derivative
-------------------

The two-pass derivative, ``muscari_fec_2pass``, is the same design with two passes for a chip that
accepts less coding gain for less area and power. It is a block of its own, not a revision of the
base: its outline, SRAM places, grid and views are its own, and it takes a slot of its own in the
chip's floorplan. ``make handoff-derivative`` writes its views into ``build/handoff/2pass/`` with
the same files as a 130 MHz revision (Hand-off views), from ``build/muscari_fec_2pass/6_final`` and
the shared SDC with the derivative's settings, and ``make NUM_PASSES=2 check-handoff-timing``
compares its models with sign-off.

.. list-table:: The derivative against the 130 MHz base
   :header-rows: 1

   * - item
     - 130 MHz base
     - two-pass derivative
   * - outline (die)
     - 3044.48 x 2038.52 um
     - 2360.0 x 1579.5 um (3,727,620 um2)
   * - SRAMs
     - 22
     - 13 (``muscari_fec_srams.csv`` gives their places)
   * - ID register
     - 0x4D460303
     - 0x4D460302
   * - CONFIG reset value, passes field
     - 0x001D3F0E, 3
     - 0x001D3F0A, 2 (a write of 3 is stored as 2)
   * - PASS3 registers (0x060 to 0x06C)
     - pass 3's counters
     - unmapped: a read returns 0 with ``apb_slverr``
   * - latency at one step a clock, two active passes
     - 25,172 to 43,124 clocks (three: 46,740 to 64,692)
     - 25,172 to 43,124 clocks
   * - ``clk`` period, hold uncertainty, maximum transition
     - 7.692 ns, 40 ps and 1.5 ns (base), 60 ps and 1.0 ns (ECO)
     - 7.692 ns, 60 ps and 1.0 ns
   * - port budgets, crossing bounds, ``pclk`` and scan shift
     - as in Clocks and port budgets
     - the same
   * - power at the workload (typical corner)
     - 120.13 mW
     - 81.10 mW
   * - decap capacitance left to the chip (estimate)
     - 2.2 nF (54 mV budget)
     - 0.91 nF (95 mV budget)

The pins keep the base's sides, layers and order along each edge; their positions follow the
smaller outline. Symbols (``sym_*``) sit on the west edge at y = 1089.9 to 1095.8 um on Metal3, the
stream (``ts_*``) on the east edge at y = 522.1 to 530.5 um on Metal3, the APB pins with ``irq``,
``pclk`` and ``presetn`` on the north edge at x = 1046.9 to 1133.3 um on Metal2, and the south pins
on Metal2 in two groups on either side of ``clk`` (Metal4, x = 961.5 um): ``scan_en`` and eight scan
inputs at x = 814.6 to 822.2 um, and ``rst_n``, the scan outputs, the other scan inputs and
``test_mode`` at x = 1082.4 to 1108.3 um. The LEF abstract gives every pin exactly. The supply pins
``VDD`` and ``VSS`` are TopMetal1 straps, 31 whole ones and 2 short ones a net, as in the base.

With two passes the block decodes the same 130 Mbit/s, and its output is the second pass's. The
model gives the second pass about 0.2 dB over one pass at a packet error rate of 0.1 to 0.01 on the
rate 1/2 stream of the locked cases, and the third pass of the base another 0.04 to 0.2 dB
(specification, Two-pass derivative, Coding gain).

The derivative's figures from its sign-off run on the final layout: setup +1.405 ns at the slow
corner (func), hold +0.054 ns at the fast corner with 60 ps of uncertainty, every transition within
1.0 ns, the mean register clock arrival of ``clk`` 2.086, 1.335 and 0.916 ns at the slow, typical and
fast corners, register arrivals at slow within 2.006 to 2.193 ns, the port skew of ``clk`` 0.102 ns,
power 81.10 mW at the workload (typical corner) and static IR drop 2.01 mV (0.17%). The derivative
holds 61,958 decap cells (about 1.95 nF, an estimate) against a need of 2.19 nF for a 95 mV droop, the
most that its slow-corner setup margin absorbs. Its short tiles, in the add-compare-select arrays and
beside the SRAM wrappers, miss 0.91 nF between them, which the chip should add in its grid or
package next to the TopMetal1 straps over the two pass columns. What the chip must add is otherwise
the same as for the base (What the chip must add).

Spare cells
-----------

The base carries a pool of spare cells for changes after its masks (specification, Spare cells). All
spare instances and their tie nets are named ``spare_*``. Every input of a spare is tied low through
its cluster's ``sg13g2_tielo`` cells and every output is open, so the spares draw leakage only.

.. list-table:: Spare pool of release 1.2
   :header-rows: 1

   * - kind
     - cells
     - use
   * - ``sg13g2_dlygate4sd3_1``
     - 494
     - hold pads
   * - ``sg13g2_buf_4``
     - 334
     - hold pads where setup is short, transition splits
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_a21oi_1``
     - 57 of each
     - a later logic fix
   * - ``sg13g2_sdfrbp_1``
     - 29
     - a later logic fix; clock and reset tied, off the scan chains
   * - ``sg13g2_tielo``
     - 500
     - ties of the spares' inputs

A metal-only change may connect any spare into a net and may change Metal1 to Metal5 and Via1 to
Via4. It must not add, remove, move or resize a cell, fill and decaps included, and must leave TopVia1 and
TopMetal1 as they are. A used spare loses its tie on every input. Using a kit gate or a spare flop
changes the logic or the clock tree, which the ECO revision's sign-off holds frozen, so such a
change needs a sign-off set-up of its own (a functional ECO) with the changed netlist as its
reference. The spares' own faults cannot be tested by scan, so a test coverage figure for the chip
should leave them out.
