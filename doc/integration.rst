Muscari-FEC integration notes
=============================

Muscari-FEC is delivered as one hard block, ``muscari_fec``, for IHP SG13G2. These notes say what the
chip needs to know to place, clock, power and test it. Ports and registers are in the Muscari-FEC
interface specification.

Clocks and budgets
------------------

- ``clk`` runs at 130 MHz and ``pclk`` at 50 MHz, asynchronous to each other. In scan shift both run at
  20 MHz.
- Port budgets count from the mean clock arrival at the block's registers: 3.1 ns for ``sym_*`` in and
  out, 3.5 ns for ``ts_*`` out, 9 ns for ``apb_*`` and ``irq``. Chip-level clock tree synthesis balances
  the block against the demodulator and the demultiplexer on that basis.
- The insertion delay of ``clk`` inside the block is at most 3.0 ns at the slow corner. The measured
  value of each layout stands in the README.
- Every SRAM clock pin inside the block is clocked early on purpose, which the block's own timing
  accounts for. Nothing at the chip level depends on it.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the block through a
synchronizer. Hold each low for at least 4 cycles of its clock. Either may be pulsed alone. A core
reset alone keeps the register values and the core picks them up again on release.

Scan
----

There are 16 chains on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``pclk``
(``scan_in[16]`` to ``scan_out[16]``). Shift mode is ``scan_en`` = 1 and ``test_mode`` = 1, at 20 MHz.
In functional mode both must be 0. ``test_mode`` forces every clock gate on and takes the resets
straight from their pins.

Physical
--------

- The block is a rectangle near 1.5:1. Pins: symbols on the west edge, transport stream on the east,
  APB, ``irq``, ``pclk`` and ``presetn`` on the north, and ``clk``, ``rst_n`` and the scan ports on the
  south.
- Signals use Metal1 to Metal5. The block's grid uses Metal5 and TopMetal1, with supply pins on
  TopMetal1. TopMetal2 is free for the chip.
- The block's static IR drop is part of the 3% per rail that the chip has. The chip's grid must feed
  the TopMetal1 pins so that the drops of both levels add up to no more than 3%.

Hand-off views
--------------

``make handoff`` builds the GDS, LEF, Liberty (slow, typical and fast), the final netlist, SPEF and
SDC of each revision (base and ECO) under ``build/handoff/``. The SRAM shapes used are the kit's
macros named in the specification's memory table.
