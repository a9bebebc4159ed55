L19: chain ends at the scan ports
=================================

L19 starts each chain at the flop nearest its ``scan_in`` pin and ends it at
the flop nearest its ``scan_out`` pin. All scan ports lie on the south edge.

.. list-table::
   :header-rows: 1

   * - figure
     - L18
     - L19
   * - setup WNS, sign-off modes before the routed round (ps)
     - +9.9
     - +82.5
   * - setup WNS, flow constraints at SS, final report (ps)
     - +74.4
     - +80.1
   * - hold cells, final
     - 1,951
     - 1,981
   * - global route overflow (tracks)
     - 26
     - 24

A whole sign-off run of the working copy then failed three checks that
passed on L13, and its slack check passed::

    FAIL  structure    fail drivers: 16 nets with drivers that can fight not listed under [[allow]]
                       what = "drivers": scan_out[0], scan_out[10], ...
    FAIL  equiv        fail registers: 261 of 10410 registers' next states differ from the
                       synthesised netlist
    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between:
                       scan_out[0], scan_out[1]
    ERROR power        the workload test=workload fails on the final netlist
    PASS  slack        72 of 72 items passed

The equivalence check passed on the floorplan's DEF and failed on the DEF
after global placement. The scan outputs are tied low in the RTL, and the
port buffering of global placement had put a buffer on each of them. With
the stitch now after global placement, it moved the port onto the chain's
last flop and left that buffer driving a net named like the port, which the
written netlist joined to the port, so the last flop's output was shorted to
the constant. The placed netlist's equivalence job in CI did not see it,
because the netlist for that job is written without the scan output ports.
The run was stopped, and the fix is *L20: scan outputs released and
buffered*.
