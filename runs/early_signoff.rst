Early sign-off on the placed layout
===================================

``make early`` runs the sign-off command on the placed DEF (``--early``). The first run failed
``sdc`` and ``constrained``:

::

    fail driver/func: clk, pclk, presetn and 18 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
    fail input_delay/func: 17 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
    fail input_delay/shift: 49 inputs have no set_input_delay: apb_addr[0], apb_addr[10], ...

The scan ports had no budget in the functional mode and the functional ports none in the shift mode.
Each now keeps its neighbours' budget against its clock in the other mode, and the sign-off
configuration gives the driver, load and budget of every port that the specification's entries leave
out.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - now
   * - lock
     - pass
     - pass
   * - sdc
     - 19 of 23
     - 23 of 23
   * - constrained
     - 15 of 19
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3

A run with ``--only crossings`` on the same DEF (``-D layout=build/muscari_fec/3_placed.def``)
first listed 435 unlisted crossings from the status snapshot into the registers. With the snapshot
listed as held data, all 8 items pass. The reset bypass in the shift mode is listed with its reason
and is not verified by the command.

A partial run of the whole configuration on the placed DEF
(``--only size,structure,crossings,placement,macros,grid,routing,antenna,electrical,corners,parasitics,slack,clocks,sdc,constrained,exceptions``)
first failed ``grid`` and ``structure``:

::

    fail pins: 5116 supply pins are on no net of their kind (global_connect ties cells that were added late): _011155__tree_0_0_buffer/VDD, ...
    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": apb_prot[0], apb_prot[1], apb_prot[2], apb_strb[3], apb_wdata[24] and 7 more

Every stage that adds cells now joins their supply pins before it saves, and the unread APB inputs
are listed with their reason (the protection bits are ignored, and no writable field lies in byte 3).
After that ``size``, ``structure``, ``crossings``, ``placement``, ``macros`` and ``grid`` pass on the
placed DEF. The timing checks, ``routing`` and ``antenna`` cannot run before routing (``extraction
found no routed net``) and stand in the pending list. ``gatesim``, ``equiv``, ``rtl``, ``power``,
``ir``, ``drc`` and ``lvs`` were not run.

Still to note: the sign-off command reports that the design's ``flow.sdc`` names the shift SDC too,
while the flow runs on the functional one alone.
