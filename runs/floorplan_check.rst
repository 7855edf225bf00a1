Floorplan and scan check
========================

``make check-floorplan`` holds the placed DEF and the flow settings to the floorplan and scan
targets. On placement 6 all seven items pass:

::

    pass starting utilization 57.99%
    pass keep-outs of 10.0 um around 22 macros and at the core edges
    pass 148 signal pins on their sides within Metal1 to Metal5, 2 supply pins on TopMetal1
    pass grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2
    pass orientation of 22 macros: bank A R0 above, bank B MX below, edge rows facing the core
    pass 17 chains ({'clk': 16, 'pclk': 1}), 14619 flops, 649 to 874 a chain
    7 passed, 0 failed

To see it fail, we copied the DEF with ``sym_valid`` moved to the east edge and pass 2's bank B
turned to R0. The check exited 1:

::

    FAIL pin sym_valid is on the east edge, the target is west
    FAIL pass 2 bank B is N, the target is MX (FS)
    5 passed, 2 failed

The first version of the chain trace stopped at inverter pairs that timing repair had put on some
scan nets and failed four chains of a good layout. It now follows buffers and inverters and fails
only on an odd number of inverters.
