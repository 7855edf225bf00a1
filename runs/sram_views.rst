SRAM output capacitance limit
=============================

Placement 3 met timing, but electrical repair reported 896 drivers over their capacitance limit, all
of them SRAM outputs:

::

    max capacitance
    gen_pass[1].u_pass.u_viterbi.u_bank_b.u_macro/A_DOUT[24]    0.00    0.12   -0.12 (VIOLATED)

The platform's copies of the 256x64 and 512x64 Liberty give ``A_DOUT`` ``max_capacitance :
"6.4e-14"`` in a library whose unit is the picofarad, so the limit is zero. The kit's own views of the
same macros give 0.064 pF. The LEFs of both folders are equal.

The flow now takes every SRAM view from the kit's SRAM folder before the platform, and the sign-off
configuration names the same files for all four macros.

.. list-table::
   :header-rows: 1

   * - SRAM views
     - capacitance violations after repair
   * - platform
     - 896
   * - kit
     - 0
