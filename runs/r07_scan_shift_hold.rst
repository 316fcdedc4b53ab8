r07: hold repair in scan_shift
==============================

r06 left hold misses of up to 33 ps in scan_shift, because the flow repairs hold
under the functional SDC only, where scan_en is held at 0. The tree stage now
repairs hold a second time under the scan_shift SDC, with scan_en free, and then
restores the functional constraints::

    [INFO RSZ-0046] Found 25 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.

Global route again has no overflow (341,292 um of wire). Timing with global-route
parasitics, one corner loaded per session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold SS, r06 (ps)
     - Hold SS, r07 (ps)
     - Hold FF, r06 (ps)
     - Hold FF, r07 (ps)
   * - func
     - -4.0
     - -4.0
     - +1.6
     - +1.6
   * - bist
     - -4.0
     - -4.0
     - -0.3
     - -0.3
   * - scan_shift
     - -32.8
     - -4.0
     - -26.3
     - +1.6

Setup is unchanged at +4.7 ps (SS, func and bist). The remaining -4.0 ps at SS is
on scan-in pins of neighbouring flops in every mode. The repair at global route
works under the functional SDC with both corners loaded and does not see it, so
the next step is a hold pass at global route with one corner per session, ahead of
detailed routing.
