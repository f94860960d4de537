Run 01: trial synthesis and memory depth
========================================

The first synthesis of the full RTL at ``MEMORY_DEPTH`` 3 (``make synth``,
flow synthesis settings of that run, LVT and RVT at SS) gave 42,362 cells
with module boundaries kept and 41,884 cells flat, against the plan's
estimate of 51,000. The macros are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized cells
     - Flip-flops
   * - Forward path (``dpd_forward``)
     - 25,000
     - 15,558
     - 1,750
   * - Correlation (``dpd_correlator``)
     - 16,500
     - 13,960
     - 1,670
   * - Solver (``dpd_solver``)
     - 4,000
     - 8,150
     - 876
   * - Capture (``dpd_capture``)
     - 2,000
     - 856
     - 268
   * - Control (``dpd_regs``, ``dpd_sequencer``, ``dpd_apb_bridge``)
     - 3,500
     - 2,152
     - 354
   * - SRAM wrappers, synchronizers, top
     - 
     - 1,686
     - 362
   * - Total
     - 51,000
     - 42,362
     - 5,280

The forward path came out smaller than planned because the Booth digits of
the basis terms are formed once, in the tap line, and shared by every product
of a tap, and the rounding constant and sign corrections ride in one constant
row of each tree. The solver came out twice its estimate, mostly in the pivot
row registers, the three CORDIC cells with their shifted copies and the
divider.

``MEMORY_DEPTH`` stays at 3. It is the largest depth that the requirements
allow, and depth 2 would move the count further from the estimate (the forward
path alone measured 11,553 cells at depth 2 against 15,627 at depth 3 in its
own synthesis). The count is still about 17% below the estimate. Nothing was
added to reach it, and no function was cut. Scan replacement, repair buffers
and the clock tree add to the placed count.
