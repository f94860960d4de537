Run 04: routing and the first routed ECO
========================================

``make route`` (12 threads, 21.8 minutes) took the clock-tree database of run
03 through global and detailed routing on M2 to M7. Detailed routing ended
clean::

    Completing 90% with 1 violations.
    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.

Global routing reported setup WNS -28.7 ps at SS on its own estimates. The
ECO stage (``make eco``) extracted the routed parasitics with the platform's
rules and timed both corners::

    eco: before repair
    worst slack max -8.8
    worst slack min 2.6
    tns max -53.9

It resized 11 cells for setup and inserted 13 hold buffers for 17 hold
endpoints. The incremental detailed route then stopped::

    [ERROR DRT-0206] checkConnectivity error.

on a net that a hold buffer had split (``hold8050`` driving ``net8050``).
The stage reroutes the changed nets over their old wires, so the next run must
destroy the wires of every net whose pins changed or moved before the
incremental route, as the sign-off tool's notes on ECOs describe. Until then
the routed database of this run, with 37 setup endpoints short by at most
8.8 ps (TNS -53.9 ps), is the best one, and finishing, GDS and the full
sign-off have not been run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - DRC
   * - After CTS, placement parasitics (run 03)
     - +5.7
     - 0
     - +10.9
     - not run
   * - Global route, estimated parasitics
     - -28.7
     - not read
     - +28.1 (SS)
     - not run
   * - Detailed route, extracted, SS and FF
     - -8.8
     - -0.054
     - +2.6
     - 0
