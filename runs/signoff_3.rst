Sign-off 3: the 1.5:1 floorplan
===============================

The whole sign-off run (``make signoff`` on a clean checkout of commit 34b2b92, with the kit's
extra DRC rules) judged the routed layout of placement 8: the first 1.5:1 floorplan, with a port
buffer at every port but the clocks, built from the RTL of commit 007c814. It took 84 minutes, 60 of
them in the extra DRC rules on one core. The project's own checks before it passed: clock
insertion and slew in both modes at both corners, the ECO's room, hold-buffer area, the four-state
netlist run, the equivalence proof and the scan shift through all 17 chains.

Every check of the command passed but ``record``, whose file runs/signoff.csv still held the
figures of sign-off 2 (placement 7). The run was made without ``--record``, so the verdict was
SIGNOFF FAIL on that item alone.

::

    PASS  electrical   19 of 19 items passed, 303 s
    PASS  slack        39 of 39 items passed, 359 s
    PASS  lvs          13 of 13 items passed, 1867 s
    PASS  ir           2 of 2 items passed, 2083 s
    PASS  gatesim      24 of 24 items passed, 2298 s
    PASS  mutants      2 of 2 items passed, 2637 s
    PASS  drc          3 of 3 items passed, 5026 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
            fail wire_length_um: 5.402e+06, recorded as 5.7704e+06 (within 1.15e+05)
    SIGNOFF FAIL muscari_fec (not signed off): 28 passed; failed: record

.. list-table:: Figures of sign-off 3 against sign-off 2
   :header-rows: 1

   * - figure
     - sign-off 2 (placement 7)
     - sign-off 3 (placement 8)
   * - die (um), aspect
     - 3310.40 x 1872.20, 1.768
     - 3039.20 x 2038.52, 1.491
   * - die area (um2)
     - 6,197,730
     - 6,195,470
   * - utilization as routed
     - 64%
     - 63.99%
   * - setup, slow corner, func (ns)
     - +0.953
     - +1.000
   * - hold, fast corner, func (ns)
     - +0.053
     - +0.073
   * - port buffers
     - 40 ports without
     - every port but the clocks
   * - wire length (m)
     - 5.77
     - 5.40
   * - static IR drop
     - 0.13%
     - 0.11% (1.37 mV)
   * - power, workload, typical corner (mW)
     - 156.4
     - 155.1
   * - clock latency, skew at registers, slow (ns)
     - not recorded here
     - 2.070, 0.214
   * - DRC markers, main and extra rules
     - 0
     - 0

This run settles the outline, the port buffers and the extra DRC rules on the new floorplan. Its
RTL predates the node test of every rate and the crossing fix, so its function checks do not
speak for the release.
