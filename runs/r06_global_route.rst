r06: global route on the r05 tree
=================================

Global routing of the r05 database (signals M2 to M7) ran without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          2967873        453740           15.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 341273 um
    [INFO RSZ-0032] Inserted 646 hold buffers.

The flow's repair at this stage added 646 hold buffers. Timing with global-route
parasitics, one corner loaded per session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +4.7
     - -4.0
     - +163.5
     - +1.6
   * - bist
     - +4.7
     - -4.0
     - +160.7
     - -0.3
   * - scan_shift
     - +1,853.6
     - -32.8
     - +2,767.2
     - -26.3

The 60 ps FF hold miss of r05 into the configuration copy is gone after the repair
at this stage. What is left are small SS misses on scan-in pins of neighbouring
flops (their hold check is timed in func too, since the cell's constraint on SI has
no condition on SE), and in scan_shift the scan_en tree into axi_clk flops (about
15 ps) and short shift paths. The flow repairs hold in func mode only, so the next
run repairs in scan_shift as well. Setup at SS has 4.7 ps left, so detailed routing
was not started.
