Power recovery in the RTL
=========================

Release 1.0 spent 155.0 mW at the workload against a goal of 139.5 mW. Most of it was clock pin
power of flops that load rarely: the Reed-Solomon decoders idle between codewords, the syndrome
and erasure registers load once a byte, the counters once a codeword and the SRAM read registers
once a read. We gated those groups through ``fec_clock_gate`` in the order of
``runs/power_analysis.rst``, with ``test_mode`` on each gate's test pin so that scan shift still
clocks every flop. Every gate opens on a superset of its group's load conditions, so each register
keeps its own enable and behaves on every edge as before, and no port moves by a cycle.

Changes
-------

.. list-table::
   :header-rows: 1

   * - line
     - file
     - group behind the gate
     - enable
     - flops
     - load share
     - estimate (mW)
     - flops saved (mW)
   * - P1
     - ``fec_rs_decoder.sv``
     - the whole decoder, one gate a pass
     - ``load | busy | done | restart``
     - 1815
     - 0.0003 to 0.0016
     - 9.07
     - 10.14
   * - P2
     - ``sram_256x64.sv``, ``sram_512x32.sv``, ``sram_512x64.sv``
     - ``rdata`` of the survivor banks, delay segments, deinterleavers and feedback memories
     - ``read_issued``, or ``read_waiting`` in the 512-word wrappers
     - 1046
     - 0.09 to 0.18
     - 4.61
     - 4.04
   * - P3
     - ``fec_rs.sv``
     - ``u_syndrome`` and ``u_erasures``, one gate a pass
     - ``accumulate | restart``
     - 708
     - 0.05 to 0.10
     - 3.24
     - 3.21
   * - P4
     - ``fec_counters.sv``
     - ``pass_counts`` (one gate a pass) and ``bit_error_count``
     - ``valid[pass] | clear`` and ``(errors != 0) | clear``
     - 416
     - 0.0008 and 0.056
     - 2.07
     - 2.30
   * - P5
     - ``fec_deint.sv``
     - ``pointer`` and ``filled``
     - ``write_due | restart``
     - 330
     - 0.11
     - 1.47
     - 1.34

Each enable comes from flops through at most a few gates, and none depends on the next state of
the register that it gates. The decoder's gate has to include ``done``, because ``done`` falls on
the first clock of IDLE, and ``restart``, because a restart clears ``accepted`` and
``changed_bytes`` while the decoder is idle. The unit bench of ``fec_rs`` now checks that a restart
clears the results, and it fails with either term taken out of the enable. It also runs one phase
with the gates held open by ``test_mode``. Taking ``clear`` out of the counters' gate fails 9 of
the 16 top bench runs.

The first layout stopped at global placement (GPL-0301, 104% in the strip of
``gen_pass[1].u_pass.u_rs.u_buffer``). The floorplan sizes each wrapper's strip from its cells
before the scan swap, and the codeword buffer's strip has two rows, shortened by the macro's
corner relief. Without the enable multiplexers the 16 read flops with their gate and buffer sized
it too small for their scan flops. That wrapper keeps its enable, which costs the 0.23 mW of its 48
flops. Synthesis gives 73,029 cells against 75,021, with 14,662 registers in both and 70 clock
gates against 38.

Layout and power
----------------

We ran ``make gds`` and the sign-off command's power and slack checks on the new layout. Power
falls from 154.97 mW to 123.76 mW at the same workload, so the goal of 139.5 mW is met with
15.7 mW to spare.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (mW)
     - this run (mW)
     - change (mW)
   * - flops
     - 73.56
     - 52.64
     - -20.92
   * - clock tree
     - 33.48
     - 23.22
     - -10.26
   * - SRAM
     - 30.54
     - 30.54
     - 0.00
   * - logic
     - 17.38
     - 17.35
     - -0.03
   * - total
     - 154.97
     - 123.76
     - -31.21

The clock tree class holds the tree's buffers, the clock gates and their buffers and clones.
The tree builder put 1610 leaf buffers on ``clk`` against 1718, and the tree's own buffers fell from
31.12 mW to 20.18 mW. The 32 new gates and their buffers cost 0.69 mW of that class.
``checks/power_classes.py`` gives both tables from the two ``instances.tsv`` files:

.. code-block:: text

   class         reference mW    run mW    change
   flops                73.56     52.64    -20.92
   clock tree           33.48     23.22    -10.26
   SRAM                 30.54     30.54     +0.00
   logic                17.38     17.35     -0.03
   total               154.97    123.76    -31.21

Slack stays positive in both modes at every corner. The gates' enable paths are among the checked
paths and none is the worst.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - release 1.0
     - this run
   * - setup, func, slow
     - +1.154
     - +1.256
   * - hold, func, fast
     - +0.039
     - +0.055
   * - setup, shift, slow
     - +3.590
     - +5.374
   * - hold, shift, fast
     - +0.039
     - +0.055

A timing run of our own on the same layout and parasitics reported the gate pins of every clock
gate in the functional mode. The new gates' worst figures are below, and the older gates of the
Viterbi decoders and feedback memories keep +2.76 ns of setup and +0.72 ns of hold or more.

.. list-table::
   :header-rows: 1

   * - gates
     - setup, slow (ns)
     - hold, fast (ns)
   * - decoder, ``u_decoder.u_clock_gate``
     - +3.855
     - +0.574
   * - syndromes and erasures, ``u_accumulate_gate``
     - +2.668
     - +0.863
   * - SRAM read registers, ``u_read_gate``
     - +5.878
     - +0.259
   * - counters, ``u_count_gate`` and ``u_error_gate``
     - +2.479
     - +0.529
   * - deinterleaver pointers, ``u_pointer_gate``
     - +3.687
     - +0.528

Verification
------------

Every change passed the unit benches (8 of 8) and the top bench on all of its plusarg lines in the
sign-off command's bench check. On the final RTL the sign-off function checks gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Coverage is 98.7% of lines and 98.5% of branches. The mutants caught are 29 of 30 drawn over all
modules and all 20 in control logic. The one survivor is a restart stuck at 0 in the channel
framing of ``fec_pass_framing.sv``, which none of the changes touch, and it has no new test yet.
The four-state runs of the RTL and of the synthesized netlist pass (``XCHECK PASS``, no unknown
output event), the proof of the routed netlist against the RTL ends EQUIVALENT, the pin comparison
passes both runs, and the scan shift flushes all 17 chains of the routed netlist.

Not run: gate-level simulation, the rest of the sign-off run and the ECO revision, whose layout is
built from the release's routed base and still holds the old RTL. The power figures come from a
run without cell delays, so glitch power is left out, as in the release run.
